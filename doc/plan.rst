======================
Ogma-LLR specification
======================

Ogma-LLR is the link-layer retry engine for one fiber of our optical I/O chiplet. In the transmit direction it
takes 224-bit flits from the memory protocol layer, numbers them, adds a CRC-16 and sends each flit whole on one
PHY lane. It keeps every flit until the far end acknowledges it. In the receive direction it aligns and checks the
flits of each lane, puts them back in sequence order and hands them to the protocol layer. A lost or corrupted flit
is recovered by selective repeat. The receiver names it in a NAK bitmap, and the sender replays that flit alone on
its original lane.

We implement the block flat, as one level named ``ogma_llr``, in ASAP7 at 1.5 GHz. At ``LANES`` = 8 the first
synthesis (run 001) gave 93,060 cells, the 24 SRAM macros included (see Measured figures).

The ports and registers are specified in Ogma-LLR ports and registers. Ogma-LLR integration notes cover the
port budgets, resets and views seen by the chip.


Sizing parameter
================

``LANES`` sets the number of PHY lanes. It takes 4 to 8, and the default is 8. Sequence numbers are 12 bits (0 to
4095), and the window is 2048 flits for every ``LANES``. A flit with sequence number ``s`` travels on lane
``s mod LANES`` and is held in bank ``s mod 8`` at address ``s[10:3]`` of both buffers. There are always eight banks,
so both windows fill 24 macros whatever the lane count. At ``LANES`` = 8 the lane and the bank are the same and the
lane-to-bank select reduces to wiring.

We build the block at ``LANES`` = 8. The reasons, against the rule that would have set ``LANES`` from the cell
estimate, are in Ogma-LLR design review, case R12.

Throughput is ``LANES``/8 flits per core cycle in each direction, less the overhead derived in Throughput.


Flit and lane format
====================

Flit words
----------

A flit is eight 32-bit words. Word 0 is sent first.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Word
     - Contents
   * - 0
     - type in bits 31:28, seq in bits 27:16, payload[15:0] in bits 15:0
   * - k = 1 to 6
     - payload[32k+15:32k-16], so word 1 holds payload[47:16] and word 6 holds payload[207:176]
   * - 7
     - payload[223:208] in bits 31:16, CRC in bits 15:0

CRC
---

The CRC-16 uses the polynomial 0x1021 (x^16 + x^12 + x^5 + 1) with an initial value of 0xFFFF, no reflection and
no final XOR. It covers the 240 other bits of the flit, fed most significant bit first, from word 0 bit 31 down to
word 6 bit 0 and then word 7 bits 31 to 16. The 16-bit result is placed in word 7 bits 15:0.

Flit types
----------

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Code
     - Type
     - Contents
   * - 4'h1
     - DATA
     - a numbered flit from the protocol layer
   * - 4'h2
     - REPLAY
     - a DATA flit sent again, with its original seq and payload
   * - 4'h3
     - CONTROL
     - acknowledge, NAK bitmap and link state (table below), seq 0
   * - 4'h4
     - INIT
     - incarnation in payload[3:0], echo in payload[7:4], echo valid in payload[8] (see Link start and
       sessions), other payload bits and seq 0
   * - 4'h0, 4'h5 to 4'hE
     - invalid
     - the flit is bad
   * - 4'hF
     - never used
     - so word 0 of a flit never starts with F

A flit is bad when its CRC does not match or its type is invalid.

.. list-table:: CONTROL payload
   :header-rows: 1
   :widths: 20 20 60

   * - Bits
     - Field
     - Meaning
   * - 11:0
     - cum_ack
     - last number delivered by the sender of the CONTROL (its drain pointer less one)
   * - 23:12
     - highest
     - highest number it has received
   * - 35:24
     - nak_base
     - first number of the bitmap, a multiple of 64 (bits 5:0 are 0)
   * - 99:36
     - NAK bitmap
     - payload bit 36 + k stands for number (nak_base + k) mod 4096
   * - 107:100
     - lane_open
     - bit i set when its receive lane i is open, bits at and above ``LANES`` are 0
   * - 111:108
     - incarnation
     - its own incarnation
   * - 112
     - drain_missing
     - set when the entry at its drain pointer is neither received nor pending, so that its drain waits for a
       flit that has not arrived
   * - 116:113
     - echo
     - the receiver's incarnation as its sender has recorded it
   * - 223:117
     -
     - 0

Lane framing
------------

The skip word is exactly 32'hFFFF_FFFF. A lane sends flits back to back and sends skip words between them. It
sends a skip whenever it has nothing to send. It also counts the flits sent since its last skip, and after 127 flits
(1016 words) it sends one skip before the next flit. A lane therefore never sends more than 1016 words without a
skip.

Each receive lane has two states in its ``rx_clk``, HUNT and ALIGNED. A lane reset puts it in HUNT.

- In HUNT, a skip word aligns the lane only when the next word that is not a skip carries a valid type (1 to 4) in
  bits 31:28. That word is word 0 of a flit. A skip followed by any other word leaves the lane in HUNT. A payload
  word of all ones inside a flit therefore aligns the lane only if the word after it also starts with a valid type.
- In ALIGNED, a skip word at a word 0 position is dropped and the position stays at word 0. Any other word at a
  word 0 position starts a flit, and the seven words after it pass as words 1 to 7 without any check for skips.
  Payload and CRC can take any value, the skip word's included.
- Skip words are never written to the elastic buffer. Each buffered word carries a tag that marks word 0.

Four bad flits in a row on a lane put it back in HUNT, and a good flit clears the count. The count starts again at
the hunt request. It is kept in ``core_clk`` and the request reaches the lane's ``rx_clk`` side as a toggle through
a synchronizer. The lane enters HUNT at its next word 0 position, so the flit in progress is completed first.

The core side assembles the flit from the tagged words. A word 0 that arrives before word 7 of the flit in progress
means that words were lost at a full elastic buffer. The cut flit is then reported as bad, and the new word 0
starts the next flit.


Protocol
========

Each engine is a sender and a receiver. Numbers are compared modulo 4096. We write ``before(a, b)`` when
``(b - a) mod 4096`` lies in 1 to 2047. A number ``n`` lies in ``[x, y)`` when ``(n - x) mod 4096`` is less than
``(y - x) mod 4096``, and in ``[x, y]`` when it is at most that.

Sender
------

The sender keeps ``tx_next``, the next DATA number, and ``base``, the oldest unacknowledged number.

- A DATA flit may be numbered while ``(tx_next - base) mod 4096`` is below 2048 and the link is running (see Link
  start and sessions). Numbering clears the replay flag of the number.
- A numbered flit is written to retry bank ``s mod 8`` at address ``s[10:3]`` in the cycle in which it enters the
  DATA queue of lane ``s mod LANES``. Each lane queues up to two DATA flits.
- INIT and CONTROL flits are served one per cycle. When several lanes deliver one in the same cycle, the
  lowest-numbered lane is served at once and each of the others is held, one per lane, and served in turn.
- A CONTROL flit is used when it is good, arrives on an open lane and belongs to our session (see Link start and
  sessions). Its cum_ack moves ``base`` to cum_ack + 1 if that number lies in ``[base, tx_next]``.
- Its highest field replaces ``peer_highest`` only when it lies 1 to 2047 ahead of it, and its lane_open field is
  ORed into ``lane_confirmed``. An older CONTROL can arrive last on a slow lane, so within a session both only move
  forward. Its drain_missing bit replaces ``peer_drain_missing`` in every case.
- Its bitmap is masked to ``[b, tx_next)``, where ``b`` is the base after this CONTROL's own cum_ack has been applied.
  Each bit left sets its number's replay flag, and the other bits are ignored.
- The replay picker searches from ``base`` and takes the oldest flagged number. It reads retry bank ``s mod 8`` at
  address ``s[10:3]``, and the flit goes with type REPLAY to the replay holding register of lane ``s mod LANES``. The
  flag clears when the read is issued. A flag whose number has been acknowledged in the meantime is cleared without
  a read. A number NAKed again after its read was issued is flagged again and replayed again.
- A NAK that arrives while no replay flag is set anywhere goes straight to the retry read for its first bit, if that
  number's lane can take it, without waiting for the search. Its other bits set flags.
- The picker issues at most one read every four cycles, and at most one every eight cycles for any one lane. It
  waits while the target lane's replay holding register is full.
- The replay timer counts while ``tx_next`` differs from ``peer_highest + 1``, which means that some flit above the far
  end's highest received number is outstanding. It also counts while ``peer_drain_missing`` is set and ``base``
  differs from ``tx_next``. This covers a flit lost on a lane that carries nothing after it, which no NAK can name
  because the far end has no later flit on that lane. The timer restarts whenever ``base`` moves, whenever
  ``peer_highest`` moves forward and whenever neither condition holds. A far end that stalls its drain still sends
  a CONTROL every CONTROL_PERIOD cycles, and each one that reports new arrivals restarts the timer, so the period
  must stay below REPLAY_TIMEOUT by more than the lane skew and the CONTROL's own latency (768 against 1024 by
  default). At the timeout it starts again. Two cycles later it sets the replay flag of ``peer_highest + 1`` if that
  number lies in ``[base, tx_next)``, and otherwise the flag of ``base`` if ``peer_drain_missing`` is set and ``base``
  differs from ``tx_next``.
- During a credit stall at the far end every sent flit has arrived. Then ``peer_highest`` equals ``tx_next - 1``, the
  entry at the far end's drain pointer is received, its drain_missing bit is 0 and nothing is replayed.

Receiver
--------

The receiver keeps ``drain``, the next number to deliver. Its cum_ack is ``drain - 1`` and its receive window is
``drain`` to ``drain + 2047``. Since the sender's window starts at cum_ack + 1, the sender can never overrun a slot
that has not been drained.

- Every entry of the window has an occupied flag, set when a flit is accepted and cleared when the drain reads it.
  Each lane has one pending slot, which holds its last accepted flit until that flit's bank write has landed. An
  entry is received when it is occupied and no lane's write to it is still pending.
- A good DATA or REPLAY flit ``s`` on open lane ``i`` is accepted when ``s mod LANES`` equals ``i``, ``s`` lies in the
  window, its entry is not occupied and lane ``i`` has no write pending. It is written to reorder bank ``s mod 8`` at
  address ``s[10:3]``.
- Every other good DATA or REPLAY flit on an open lane is dropped and counted as a duplicate. This includes a flit
  on the wrong lane and a flit that arrives before its lane's previous write has landed. Bad flits, and DATA or
  REPLAY flits on a closed lane, are ignored and not counted.
- The reorder buffer lands a write one cycle after its accept, or two when the drain takes the bank in that cycle.
  At ``LANES`` of 5 to 7, where lanes share banks, the writes of one bank are served in turn and a write can take up
  to 8 cycles to land.
- Each lane keeps ``next_new[i]``, the next DATA number it expects, which is ``i`` after reset and at a new session,
  and a flag ``next_behind[i]``. A REPLAY does not move ``next_new``, so when a lane's last numbers came as REPLAY
  flits, ``next_new[i]`` can fall behind the drain pointer, by any distance. The flag is set when
  ``(next_new[i] - drain) mod 4096`` is ``2048 + LANES`` or more, which happens as soon as the drain pointer passes
  ``next_new[i]``, since the pointer moves by one number at a time and a DATA flit at the top of the window leaves
  ``next_new[i]`` up to ``LANES`` past the window. The flag then holds until a DATA flit steps ``next_new[i]``, and
  the lane is behind while it is set or while that test holds.
- A good DATA flit ``s`` on open lane ``i``, with ``s mod LANES`` equal to ``i`` and ``s`` in the window, steps
  ``next_new[i]`` when the lane is behind or ``(s - next_new[i]) mod 4096`` is below 2048. It sets ``next_new[i]``
  to ``s + LANES``, or to ``i`` where ``s + LANES`` passes 4095, and clears ``bad_mark[i]`` and ``next_behind[i]``.
  It does so whether the flit is accepted or dropped as a duplicate. The numbers of lane ``i`` from
  ``next_new[i]``, or from the drain pointer if the lane was behind, up to ``s`` are then skipped.
- A bad flit on open lane ``i`` sets ``bad_mark[i]`` and leaves ``next_new[i]`` alone, because the flit may have been
  a REPLAY or a CONTROL.
- A number ``s`` in the window, with ``i = s mod LANES``, is lost when it is neither received nor pending, lane ``i``
  is not behind, and ``s`` either lies in ``[drain, next_new[i])`` or equals ``next_new[i]`` with ``bad_mark[i]``
  set. A lane that is behind has no lost numbers.
- A new NAK event is a good DATA flit that skipped numbers inside the window, or a bad flit that set ``bad_mark``
  from 0 to 1 while ``next_new`` lies in the window and the lane is not behind. It marks as NAK-pending the
  64-number blocks that hold the numbers it skipped inside the window, or for a bad flit the block of next_new. A
  mark names its block by ``s[11:6]``, so there are 64 marks over the 4096-number ring, and the mark of a block that
  the drain pointer has left is dropped.
- ``highest`` starts at ``drain - 1`` (4095). A good accepted DATA or REPLAY flit in the window beyond ``highest``
  raises it. ``highest`` is merged from the newest accepted number of each lane, one lane every three cycles, so it
  can lag an accept by up to ``3 x LANES + 3`` cycles. A CONTROL never carries it below its own cum_ack, and a value
  that has fallen behind the drain pointer is sent as ``drain - 1``.
- The drain reads bank ``drain mod 8`` at address ``drain[10:3]`` while ``drain`` is received and a link_out credit
  is available. It clears the flag, advances ``drain`` by one and sends the payload on link_out. It drains at most
  one flit a cycle.

CONTROL flits
-------------

A CONTROL is requested by each new NAK event, when the drain pointer has moved by ACK_STEP or more since the last
CONTROL, when ``lane_open`` changes, and CONTROL_PERIOD cycles after the last CONTROL was built while the far end's
incarnation is recorded. No CONTROL is built without that record. A CONTROL is also requested while any
NAK-pending block remains, so that the pending blocks go out one per CONTROL, back to back. A request holds until a
CONTROL is built, and requests merge.

At the build, nak_base is the first NAK-pending block of the window at or after the drain pointer's block, and that
block's mark is cleared. While the drain pointer is inside a block, the window touches 33 blocks, and the drain
pointer's block and the block 2048 numbers ahead of it each have a mark of their own. With no block pending, nak_base
is the drain pointer's block, so the periodic CONTROL repeats the lost bitmap from the drain pointer. Bitmap bit k is
``lost(nak_base + k)``. The other fields are ``drain - 1``, ``highest``, ``lane_open``, ``incarnation``,
``peer_incarnation`` as the echo, and drain_missing, which is set when the entry at ``drain`` is neither received
nor pending. nak_base and these fields are taken from the same value of ``drain``.

A change of drain_missing requests no CONTROL of its own. The far end learns it from the next CONTROL, at the latest
the periodic one, so a flit lost behind the last traffic on its lane is replayed within about CONTROL_PERIOD plus
REPLAY_TIMEOUT cycles. A REPLAY does not move ``next_new``, so when several flits of one lane are lost with no DATA
after them on that lane, they come back one per timeout. A lane left in HUNT by a corrupted skip under full load
lost about 85 flits this way in the testbench run lostlast (design review, case M1).

Lane arbitration
----------------

At each of its flit boundaries a lane sends the first of the following that applies:

1. a skip, if one is due,
2. a pending CONTROL, if the lane has not sent one in the current round (when several such lanes are at a boundary in
   the same cycle, the lowest-numbered lane takes it),
3. an INIT, if the lane still owes one,
4. the flit in its replay holding register,
5. the oldest flit in its DATA queue,
6. an idle skip.

The lanes take CONTROL flits in rounds. A lane that has sent a CONTROL passes the pending ones over until every lane
has sent one, and the next round then starts with all lanes. A CONTROL therefore waits for a lane of the round, at
most 7 cycles, or 8 when that lane has a skip due. On an idle link every lane is at a boundary, so the CONTROL leaves
in the cycle it is offered. The rounds keep the CONTROLs from putting any lane more than one flit slot behind
another (section Throughput).

Each lane has its own DATA queue and replay holding register, so a CONTROL or a REPLAY costs the lane that carries
it one flit slot and the other lanes keep running.


Link start and sessions
=======================

After a core reset an engine sends only INIT flits, and DATA starts once both ends have exchanged INIT. Each end
keeps an incarnation number that steps at every core reset, and a session is one pair of incarnations, ours and the
far end's. An INIT carries the sender's incarnation and echoes the receiver's as the sender has recorded it. A lane
opens only on an INIT that echoes our present incarnation, so it opens only once the far end has heard of our last
reset. A reset of one end therefore cannot leave the two windows apart, and flits still travelling on a slow lane
from before the reset cannot enter the new session.

An incarnation number alone cannot tell a new far end from an old one, since a full reset returns it to 0 and 16
core resets bring it round. After a full reset an engine even restarts from 0 to 1 by the same steps as in its
earlier life, and 16 steps bring any incarnation round, so each engine also keeps a life mark that no reset clears
and that steps at the start of each of its lives: at every core reset, every full reset and every restart. An INIT
carries the sender's mark and echoes the receiver's, and the record holds the far end's mark beside its
incarnation, so neither end takes an INIT of an earlier life of the other for one of its present life. Time tells
the rest. A flit that the far end sent before another one reaches us at most the lane
skew (64 cycles) plus the spread of our receive path (the elastic buffer and the held INIT and CONTROL slots, under
32 cycles) after it. So once SETTLE = 256 cycles have passed since we recorded the far end's incarnation, or since
it last showed us that it moved on, nothing that it sent before can still arrive, and an INIT that its present
session would never send means that it has been reset.

Link control keeps these registers:

.. list-table::
   :header-rows: 1
   :widths: 24 8 68

   * - Register
     - Bits
     - Behaviour
   * - ``incarnation``
     - 4
     - Steps by one, modulo 16, at every core reset and holds its new value from the start of the reset. It also
       steps at a restart (rules 1, 3 and 6 below). It clears to 0 while ``presetn`` and ``core_rst_n`` are both
       asserted (a full reset, section Resets), and only then. ``presetn`` alone leaves it. It is 0 after power-up.
   * - ``unheard``
     - 5
     - Counts our incarnations since the last one that the far end is known to have recorded, up to 16. A core
       reset adds one, a restart sets it to 1 and a rise of ``peer_stage`` from 0 clears it. A full reset sets it to
       16, since the far end may then hold any earlier incarnation of ours, 0 included. It keeps its value through
       a core reset, like ``incarnation``.
   * - ``life_mark``
     - 32
     - Steps by one, modulo 2^32, in the first core cycle of every core reset, in the first core cycle of every
       full reset (once where that cycle is also its core reset's first), and at every restart, with
       ``incarnation``. No reset clears it, so it keeps its value through every reset, and after power-up it holds
       whatever its flip-flops take.
   * - ``peer_incarnation``, ``peer_mark``, ``peer_known``
     - 4 + 32 + 1
     - The record of the far end's incarnation and life mark, and its valid bit. A core reset clears all three.
   * - ``peer_stage``
     - 2
     - What the far end has shown in this session. 1: it has recorded our incarnation, since a heard INIT or a
       CONTROL of our session was taken. 2: its link runs, since a good DATA or REPLAY flit arrived on an open
       lane. It only rises. A core reset and every load of the record clear it to 0.
   * - ``settle``
     - 9
     - Counts cycles from 0 to 256 and stops there. It restarts at every load of the record and whenever
       ``peer_stage`` rises. A core reset clears it. We call the link control settled when it stands at 256.
   * - ``lane_open[i]``
     - ``LANES``
     - Receive lane ``i`` takes flits other than INIT. A core reset closes every lane.
   * - ``lane_confirmed[i]``
     - ``LANES``
     - The far end's last CONTROL of our session reported our lane ``i`` open. A core reset clears it.

The INIT payload is:

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - Bits
     - Field
     - Value
   * - 3:0
     - incarnation
     - the sender's ``incarnation``
   * - 7:4
     - echo
     - the sender's ``peer_incarnation``, 0 while ``peer_known`` is 0
   * - 8
     - echo valid
     - the sender's ``peer_known``
   * - 40:9
     - mark
     - the sender's ``life_mark``
   * - 72:41
     - echo mark
     - the sender's ``peer_mark``, 0 while ``peer_known`` is 0
   * - 223:73
     -
     - 0

While lane ``i`` is not confirmed it sends INIT at every flit boundary where no CONTROL is due, and it carries no
DATA or REPLAY. A good INIT with incarnation x received on lane ``i`` is "heard" when its echo valid bit is 1, its
echo equals our ``incarnation`` and its echo mark equals our ``life_mark``. The record "is x" when ``peer_incarnation``
equals x and ``peer_mark`` equals the INIT's mark. The INIT is handled by the first rule that matches:

.. list-table::
   :header-rows: 1
   :widths: 6 10 34 50

   * - Rule
     - Lane ``i``
     - Condition
     - Action
   * - 1
     - any
     - heard, ``unheard`` is 16
     - restart, since our incarnation may equal one that the far end recorded in an earlier life of ours, and the
       echo then proves nothing
   * - 2
     - any
     - ``peer_known`` is 0
     - record x, then open lane ``i`` if heard (the windows are empty since the core reset)
   * - 3
     - any
     - the record is x, heard, ``peer_stage`` is 2, settled
     - restart, since the far end's link ran and every one of its lanes was confirmed, so its present session
       sends no INIT
   * - 4
     - closed
     - the record is x, heard
     - open lane ``i``
   * - 5
     - open
     - the record is x, heard
     - ignored as a repeat
   * - 6
     - any
     - the record is x, not heard, ``peer_stage`` is 1 or 2, settled
     - restart, since the far end had recorded our incarnation and has lost that record
   * - 7
     - any
     - the record is x, not heard
     - ignored, since the far end has not yet heard our incarnation
   * - 8
     - any
     - the record is not x, settled
     - empty the windows, close every lane and record x, then open lane ``i`` if heard, since the far end was
       reset
   * - 9
     - any
     - the record is not x
     - ignored as stale, since it may have been sent before the incarnation that we recorded

Recording x sets ``peer_incarnation`` to x, ``peer_mark`` to the INIT's mark and ``peer_known`` to 1, clears
``peer_stage`` and restarts ``settle``. An INIT that loads the record (rules 1, 2, 3, 6 and 8) leaves ``peer_stage``
at 0, even when it is heard: ``peer_stage`` first rises with the next heard INIT or CONTROL of the session. A
restart empties the windows, closes every lane, records x, steps our own ``incarnation`` and ``life_mark`` and sets
``unheard`` to 1, since the far end has recorded the incarnation before the step. The INIT that caused it opens no
lane, because it echoes our incarnation from before the step. Every flit that the far end sent before its reset
echoes that old incarnation too, so none of its CONTROL flits can be used in the new session, and our next INIT is
taken by the far end's rule 1, or by its rule 7 if it has recorded us since. Emptying the windows means:

- The unacknowledged flits, ``(tx_next - base) mod 4096`` of them, are dropped and added to INIT_DROPS.
- Both windows restart at number 0. ``tx_next``, ``base`` and ``drain`` become 0, ``peer_highest`` and ``highest``
  become 4095, ``peer_drain_missing`` clears, every received, pending and replay flag and every NAK-pending block
  clears, ``next_new[i]`` becomes ``i`` and ``bad_mark`` and ``next_behind`` clear.
- Pending reorder writes and replay reads are dropped, and so are the flits in the lanes' DATA queues and replay
  holding registers, which were numbered and so are among the dropped flits. Flits in the link-in buffer have no
  number yet and are kept. Drain reads already issued complete, and their flits are delivered.
- ``lane_confirmed`` clears.

Emptying is decided in the cycle in which the INIT is served. A CONTROL that is built but not yet taken by a lane is
withdrawn in that cycle. The flush follows one cycle later. No flit is numbered in the flush cycle, INIT_DROPS takes
``(tx_next - base) mod 4096`` as it stands in that cycle, and all window state clears at its end.

Flits other than INIT are taken only on open lanes. A CONTROL belongs to our session, and is used, only if
``peer_known`` is 1, its incarnation field equals ``peer_incarnation`` and its echo field equals our
``incarnation``. It carries no mark, since a lane opens only on a heard INIT, and every flit that the far end sent
on that lane before that INIT has already arrived. A lane closes only at a core reset and by rules 1, 3, 6 and 8. A
receive lane reset or a HUNT leaves it open. The link runs, and DATA may be numbered, while ``peer_known`` is 1 and
every lane is confirmed. A change of ``lane_open`` requests a CONTROL, so that the far end learns of it soon.

A new far end sends INIT until we have recorded it, because none of its lanes is confirmed before that. Rules 7
and 9 make it wait up to SETTLE cycles after the last load of our record or rise of ``peer_stage``, and that rise
can come from one of its flits from before its reset, so the wait is up to SETTLE plus the lane skew and our
receive path's spread, about 350 cycles, and twice that where one end restarts by rule 1. A full reset of one end
while the other runs is caught by rule 6, or by rule 8 where the record is not 0. Core resets that we do not hear,
however many, are caught by rule 8 once our lanes hear again, or by rule 6 where the incarnation has come round to
the record. After a full reset, or 16 core resets of ours that the far end may not have heard, a heard INIT may
echo an earlier life of ours, and rule 1 restarts instead of opening a lane. Power-up is a full reset of both
ends, so link start takes one restart and one settle window, about 300 cycles longer than without rule 1.

After a full reset an engine restarts from incarnation 0 to 1 as its earlier life did, and when that life was still
starting, INIT and CONTROL flits of both lives can be in flight at once, on fibers of any length. Core resets and
restarts that the far end does not hear bring the incarnation round too. The life mark tells the lives apart, since
every core reset, full reset and restart begins a life with a mark of its own. The new life's INIT flits carry
another mark, so the far end drops an INIT of the earlier life by rule 9, or renews on it by rule 8 once settled,
and an INIT that answered the earlier life echoes the earlier mark and is not heard. Two lives of one engine share a
mark only after 2^32 lives within one power-up. A power cycle of one engine alone, while the far engine runs, starts
its mark from the flip-flops' power-up value, which can equal the mark of the life before. That matters only where
flits of the life before are still in flight when the new one starts sending, and the chance is 2^-32 only if the 32
flip-flops power up at random, which the kit does not state.


Timers and limits
=================

.. list-table::
   :header-rows: 1
   :widths: 18 14 12 56

   * - Timer or limit
     - Register
     - Default
     - Behaviour
   * - ack step
     - ACK_STEP
     - 256 flits
     - requests a CONTROL when the drain pointer has moved this far since the last CONTROL, 0 acts as 1
   * - control period
     - CONTROL_PERIOD
     - 768 cycles
     - requests a CONTROL this many cycles after the last one was built, while the far end's incarnation is
       recorded. An idle link sends one every CONTROL_PERIOD + 1 cycles, and at most one every 3 cycles
   * - replay timeout
     - REPLAY_TIMEOUT
     - 1024 cycles
     - replays ``peer_highest + 1`` after this many cycles without ``base`` moving while a flit above
       ``peer_highest`` is outstanding, or else ``base`` while the far end reports its drain entry missing
   * - skip spacing
     - fixed
     - 127 flits
     - a skip is sent before the next flit once this many flits (1016 words) have gone since the last skip
   * - settle
     - fixed
     - 256 cycles
     - after the record is loaded or ``peer_stage`` rises, INIT flits that only a reset far end sends are taken
       (section Link start and sessions)
   * - hunt
     - fixed
     - 4 bad flits
     - consecutive bad flits on a lane that send it to HUNT
   * - link-in buffer
     - fixed
     - 16 flits
     - credits issued to the protocol layer
   * - link_out credits
     - fixed
     - 63
     - the credit count saturates here, and a further credit sets ERROR_STATUS bit 0

A value of 0 in ACK_STEP, CONTROL_PERIOD or REPLAY_TIMEOUT acts as 1. The registers read back the value written.


Units and pipeline
==================

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 18 18 40 12 12

   * - Unit
     - Modules
     - Contents
     - Cells (estimate)
     - Cells (run 001)
   * - Receive lanes, ``LANES`` copies
     - ``rx_lane``
     - input register, framing and skip removal in ``rx_clk[i]``, 8-entry elastic buffer with Gray pointers, CRC
       check and flit assembly in ``core_clk``
     - 16,000
     - 13,438
   * - Transmit striper
     - ``tx_striper``, ``tx_lane`` per lane
     - link-in buffer of 15 entries and a head register, numbering, retry write, a two-flit DATA queue and a replay
       holding register per lane, serializer with word-serial CRC and skip insertion
     - 12,000
     - 24,601
   * - Retry buffer
     - ``retry_buffer``
     - 8 banks of two ``sram_256x128`` holding {seq, payload}, read request registers, read registers
     - 6,000
     - 4,030
   * - Reorder buffer
     - ``reorder_buffer``
     - 8 banks of one ``sram_256x256``, a latch per lane that holds its flit until the bank write is issued, a
       round-robin lane select per bank at ``LANES`` of 5 to 7, pipelined drain to link_out
     - 10,000
     - 7,744
   * - Window manager
     - ``window_manager``, ``window_bank`` per bank
     - occupied and replay flags in eight bank slices, pending slots, NAK and ack generation, CONTROL build, replay
       picker and timer, INIT rules and records, link_out credits
     - 30,000
     - 39,005
   * - Configuration and counters
     - ``csr_apb``
     - APB slave in ``pclk``, request and acknowledge toggles with held data, registers and counters in ``core_clk``
     - 4,000
     - 5,993

The unit counts come from a synthesis run of run 001 that keeps the unit borders, at ``LANES`` = 8. They add up to
94,870, about 1,800 more than the flat netlist.

Every SRAM, clock gate, clock mux and synchronizer sits behind a wrapper: ``sram_256x128`` (``fakeram_256x128``),
``sram_256x256`` (``fakeram7_256x256``), ``clock_gate`` (the kit's ICG with test enable), ``clock_mux``, ``sync_bit``
(two plain flops) and ``reset_sync``.

Transmit path
-------------

- The protocol layer's flit is written to the link-in buffer, 15 entries behind a head register that drives the
  lanes and the retry banks.
- The striper takes ``tx_next`` when the window is open and the link running, a flit is in the head register and
  the DATA queue of lane ``tx_next mod LANES`` has room. In that cycle it writes the retry bank and loads the queue.
- The striper keeps one bit per lane for the CONTROL round and offers a pending CONTROL only to the lanes whose bit
  is clear. The lowest of them at a boundary takes it.
- At a flit boundary the lane loads word 0 into its ``tx_data`` port register, then the other seven words one per
  cycle. The CRC is built word by word and placed in word 7. An idle lane is at a boundary in every cycle, so on an
  idle link word 0 of a CONTROL is on ``tx_data`` one cycle after the window manager offers it, and word 0 of a
  REPLAY two cycles after the retry read data reach the lane.

Receive path
------------

In this section and the next, cycle T is the ``core_clk`` cycle in which ``flit_valid`` is high.

- The input register, then framing and the buffer write with the word 0 tag, run in ``rx_clk[i]``.
- The write pointer synchronizer (two flops) and the read register run in ``core_clk``. The CRC runs over the words
  as they are read, and the compare after word 7 gives ``flit_valid`` with the flit's status. From the ``rx_clk[i]``
  edge that samples the last word to ``flit_valid`` takes at most one ``rx_clk`` cycle and four core cycles, which
  came to 5.00 core cycles at worst in a simulated sweep of the clock phase.
- The window manager decides in cycle T whether the flit is accepted and raises ``rx_accept`` in T+1. Each lane's
  bookkeeping registers its loss marks in T+1, and the CONTROL build registers the merged marks of a new NAK event
  in T+2.
- The CONTROL build chooses the block in T+3 and registers with it the drain pointer and drain_missing bit from
  which every field is taken. It assembles the bitmap from the lost ranges and the occupied flags in T+4, and
  offers the CONTROL (``control_valid``) in T+5.
- The drain_missing bit is taken from the registered head flag of the drain pointer's bank and a registered
  compare of each lane's pending write with the next entry of its bank, so it shows the flags of up to two cycles
  before. A flit accepted in those cycles is reported missing until the next CONTROL, which at worst costs the far
  end one needless replay.
- An accepted flit waits in its lane's latch in the reorder buffer until its bank write is issued. The landing
  times are given in section Receiver.

Replay path
-----------

- A CONTROL or INIT flit is taken into the link control's service register in T+1 when no other lane's is waiting.
  A CONTROL's ack and masked NAK bitmap are decoded in T+2, and an INIT that empties the windows gives the flush in
  T+2.
- On the direct path the retry read request (``replay_valid``) follows in T+3. Otherwise the bits set replay flags
  and the picker's search issues the read later.
- The retry bank registers the request, reads the SRAM and registers the data, so the data reach the lane 3 cycles
  after the request, or 4 when a numbering write takes the bank in the request cycle. The flit then waits in the
  lane's replay holding register for a flit boundary.

Drain path
----------

- The drain reads the bank, and the data pass the SRAM input register, a read register at the bank, a bank select
  register and the ``link_out_data`` port register. The drain has no latency target and is pipelined to cross the
  die. ``link_out_valid`` rises 5 cycles after the drain's read request to the reorder buffer.

Bank conflicts
--------------

- When a numbering write and a replay read meet at a retry bank in one cycle, the write goes first and the read
  waits one cycle in the bank's read request register.
- When a drain read and a lane write meet at a reorder bank in one cycle, the drain read goes first and the write
  waits in its lane's latch. At ``LANES`` of 5 to 7 the lanes that share a bank are served round robin.

The outcomes seen at the ports are listed in Ogma-LLR ports and registers, section Concurrent requests.


Latency
=======

Both budgets are counted in core cycles at the pins, without contention. A measurement starts at the ``rx_clk[i]``
edge that samples the last word of the flit at ``rx_data`` and ends at the ``core_clk`` edge after which the first
word of the answer is on ``tx_data``, rounded up to whole core cycles. Without contention means that every lane
is idle apart from the flit measured, no other CONTROL or REPLAY is waiting and link_out has credits.

- NAK turnaround runs from the last word of a bad flit to the first word of the CONTROL carrying its NAK. The limit
  is 14 cycles.
- Replay start runs from the last word of a received CONTROL with a NAK to the first word of the replayed flit. The
  limit is 18 cycles.

.. list-table::
   :header-rows: 1
   :widths: 52 12 12 24

   * - Step
     - NAK
     - Replay
     - Unit
   * - buffer write with the word 0 tag
     - 1
     - 1
     - ``rx_lane`` (``rx_clk``)
   * - phase of ``rx_clk`` against ``core_clk``, up to the first synchronizer flop
     - 1
     - 1
     -
   * - second synchronizer flop, buffer read register
     - 2
     - 2
     - ``rx_lane``
   * - CRC compare, ``flit_valid`` (T)
     - 1
     - 1
     - ``rx_lane``
   * - loss mark registered in the lane's own bookkeeping, T+1 (NAK only; the NAK steps below each come a cycle
       later than their label)
     - 1
     -
     - ``window_manager``
   * - loss marks registered (NAK), CONTROL in the service register (replay), T+1
     - 1
     - 1
     - ``window_manager``
   * - NAK block chosen and fields registered (NAK), ack and NAK decode (replay), T+2
     - 1
     - 1
     - ``window_manager``
   * - bitmap assembled (NAK), retry read request on the direct path (replay), T+3
     - 1
     - 1
     - ``window_manager``
   * - ``control_valid``, T+4
     - 1
     -
     - ``window_manager``
   * - SRAM input register, SRAM read, read register
     -
     - 3
     - ``retry_buffer``
   * - replay holding register
     -
     - 1
     - ``tx_lane``
   * - lane takes the flit, word 0 into the ``tx_data`` register
     - 1
     - 1
     - ``tx_lane``
   * - total planned (limit)
     - 11 (14)
     - 13 (18)
     -

The three and five cycles of margin are kept for timing fixes in the window manager and the lanes. One cycle of the
NAK margin went to the lane's loss-mark register, which took a 10-level compare out of the receive path. A numbering
write at the retry bank in the request cycle adds one cycle to the replay start. The measured figures go in Measured
figures.


Throughput
==========

Every lane carries one word per core cycle, so it moves exactly 1/8 flit per cycle and the block moves ``LANES``/8.
Three things take slots from DATA.

- Skip words. Under load a lane sends 127 flits (1016 words) and then one skip, which leaves 1016/1017 = 0.99902 of
  its words for flits.
- CONTROL flits. With both directions at full rate each engine sends one CONTROL for every ACK_STEP (256) flits it
  drains, and it drains as many as it sends. That is one slot in 257, leaving 0.99611. The CONTROLs go round the
  lanes (section Lane arbitration), so each costs one flit slot of one lane. The periodic CONTROL adds nothing under
  load, since the ack step fires every 256 x 8/``LANES`` cycles, well within 768. No REPLAY is sent without errors.
- The wrap at ``LANES`` of 5 to 7. 4096 is not a multiple of the lane count, so at each wrap some lanes carry one
  number fewer. The striper numbers flits in order, so the lanes move in step, and 4096 numbers take
  ``ceil(4096/LANES)`` flit times of the busiest lane. That is a share of 4096 / (``LANES`` x ``ceil(4096/LANES)``).

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - ``LANES``
     - skips
     - CONTROL
     - wrap
     - DATA share of ``LANES``/8
   * - 4 and 8
     - 0.99902
     - 0.99611
     - 1
     - 0.9951
   * - 5
     - 0.99902
     - 0.99611
     - 0.99902
     - 0.9942
   * - 6
     - 0.99902
     - 0.99611
     - 0.99951
     - 0.9946
   * - 7
     - 0.99902
     - 0.99611
     - 0.99854
     - 0.9937

The goal is 0.99 x ``LANES``/8 DATA flits per cycle, counted in the lower direction of the sustained workload. A
clock offset of 100 ppm between the two ends costs 0.01% of it.

The count above takes each CONTROL and each skip once. The striper numbers flits in order, so a lane held up by a
CONTROL or a skip also holds up the striper when that lane's number comes, and at ``LANES`` = 8 the striper has no
spare rate to catch up. Each lane therefore queues two DATA flits. The CONTROL rounds keep every lane within one
flit slot of the others, and the second entry absorbs that slot. Ack requests come at a fixed spacing, so without
the rounds they would meet the same lane at its boundary each time, and that lane would stop the striper after every
CONTROL while the other lanes ran dry.

We measured the workload run with the testbench top built at each ``LANES``, over 6,144 cycles after 500 of warm-up.

.. list-table::
   :header-rows: 1
   :widths: 20 40

   * - ``LANES``
     - DATA share of ``LANES``/8, seeds 1 to 3
   * - 4
     - 0.9948 to 0.9954
   * - 5
     - 0.9926 to 0.9954
   * - 6
     - 0.9944 to 0.9948
   * - 7
     - 0.9947 to 0.9959
   * - 8
     - 0.9940 to 0.9951

The margin over the goal is thus 0.26% at worst.


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 16 18 16 50

   * - Clock
     - Port
     - Period
     - Domain
   * - ``core_clk``
     - west
     - 0.66667 ns
     - all logic but the receive lanes' front ends and the APB slave
   * - ``rx_clk[i]``
     - south, at lane ``i``
     - 0.6666 ns
     - lane ``i``'s input register, framing and buffer write side. From the PHY's clock recovery, within 100 ppm
       of 1.5 GHz and asynchronous to ``core_clk`` and to the other lanes
   * - ``pclk``
     - west
     - 10 ns
     - APB slave, asynchronous
   * - ``scan_clk``
     - west
     - 10 ns
     - every scan flop, in shift mode only

Each clock passes its own ``clock_mux`` next to its port, before anything else. The mux selects ``scan_clk`` when
``test_mode`` is 1.

Crossings:

- the Gray write pointer of each lane into ``core_clk`` and the Gray read pointer into ``rx_clk[i]``, through
  ``sync_bit`` on every bit, with at most 600 ps of datapath delay and 120 ps of bit-to-bit arrival spread per bus,
- the buffered words, read only after the write pointer has crossed,
- the hunt request toggle into ``rx_clk[i]``, and the dropped-word count of each lane into ``core_clk`` in Gray code,
- the APB request and acknowledge toggles with held address, write data and read data,
- the resets, as described next.


Resets
======

There are three resets, ``core_rst_n``, ``presetn`` and ``rx_rst_n[i]``. Each is active low and asynchronous at its
pin.

- Each domain's own reset passes through ``reset_sync`` in that domain. It asserts asynchronously and releases after
  two flops on the domain's clock. ``test_mode`` holds its output inactive, and its flops are not scanned.
- All other flops are reset synchronously, so they can all be scan flops.
- Where a reset enters another domain's running logic, it is synchronized for assertion and release by ``sync_bit``.
  This applies to ``rx_rst_n[i]`` into ``core_clk`` (the core side of lane ``i``), ``core_rst_n`` into each
  ``rx_clk[i]`` (the receive side of lane ``i``), ``presetn`` into ``core_clk`` (the core side of the APB crossing
  and ``incarnation``) and ``core_rst_n`` into ``pclk`` (the ``pclk`` side of the APB crossing).
- Lane ``i``'s elastic buffer keeps both pointers cleared while either side is in reset, its own or the other
  side's as synchronized. The APB crossing keeps both toggles and the held address and write data cleared, with
  ``pready`` low, while ``presetn`` or the synchronized core reset is active. The held read data and error are
  cleared by ``presetn`` alone and keep their values through a core reset, because the ``pclk`` side can still
  complete a transfer on an acknowledge given before the reset reaches it.

A port never accepts a transfer while the logic behind it is in reset. Every output port shows its reset value
within 4 cycles of its own clock after the assertion of any reset that reaches it. The values are listed in
Ogma-LLR ports and registers, section Reset behaviour.

Core reset alone
----------------

``core_rst_n`` returns the whole ``core_clk`` domain to its reset state, except ``incarnation`` and ``life_mark``,
which step by one in its first cycle. The record of the far end's incarnation clears, every lane is closed, both
windows are at number 0, the link-in buffer is empty, both credit counts are 0, the registers take their defaults
and the counters clear. Every lane sends skip words during the reset and INIT with the new incarnation after it, and
the engine then issues 16 link_in credits. The far end then starts a new session with us by the rules of Link start
and sessions.

The receive side of each lane holds its buffer empty and drops its words once the reset has crossed into its
``rx_clk``. The ``pclk`` side of the APB crossing holds ``pready`` low. An access that completes within 4 ``pclk``
cycles of the assertion may carry the result of before the reset, and a write is then undone by it. The ``pclk`` side
sees the reset only through its synchronizer, so an access whose acknowledge had already crossed completes there.
Any other access that is waiting when the reset arrives, or that starts during it, waits and is then carried out once
on the reset register values, whether or not the core side had seen it before the reset.

Receive lane reset alone
------------------------

``rx_rst_n[i]`` sends lane ``i`` to HUNT and empties its elastic buffer. Words arriving during the reset are dropped
without being counted as overflows. Once the reset has crossed into ``core_clk``, the core side of the lane drops
any flit it was assembling, without a ``flit_valid``, and LANE_REALIGNS[i] counts one. The lane stays open. A flit
lost this way is recovered by NAK or by the replay timer. The transmit side of lane ``i`` and every other lane are not
affected.

APB reset alone
---------------

``presetn`` returns the APB slave to idle, with ``pready``, ``pslverr`` and ``prdata`` at 0, and clears the core side
of the crossing. The registers and counters live in ``core_clk`` and keep their values. An access cut by
``presetn`` is either carried out once, if its request reached the core side before the reset, or not at all. It is
never carried out twice. ``incarnation`` keeps its value.

Full reset
----------

A full reset is ``presetn`` and ``core_rst_n`` asserted together. It acts as both resets, ``incarnation`` clears to
0 while both are asserted as seen in ``core_clk``, and ``life_mark`` steps by one in the first such cycle, as well
as in the core reset's first cycle where that is an earlier one. ``presetn`` reaches ``core_clk`` through its
synchronizer, so the two must overlap by at least 4 ``core_clk`` cycles, which both minimum lengths give when the
resets are asserted together. A core reset during which ``presetn`` is not asserted steps ``incarnation`` once,
however long it lasts. Power-up is a full reset. The far end takes a full reset of ours as a new session by rule 6
or rule 8 of Link start and sessions.

Minimum lengths
---------------

A synchronized reset reaches the receiving domain in at most 3 edges of its clock (two flops and one edge lost to
metastability), and the logic behind it clears at the next edge, 4 cycles in all. The side that is reset must stay
in reset until the other side has cleared and its cleared state has crossed back, or else the side that leaves
reset first sees stale state from the other.

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - Reset
     - Minimum
     - Derivation
   * - ``core_rst_n``
     - 64 ``core_clk`` cycles
     - The longest chain is the ``pclk`` side of the APB crossing. Its request toggle is cleared within 4 ``pclk``
       periods (40 ns, 60 core cycles), and the cleared toggle reaches the core side within 3 core cycles. The core
       side leaves reset 2 core cycles after the pin is released, so 61 cycles would do. The receive sides need 4
       ``rx_clk`` cycles and the core pipeline clears in one edge.
   * - ``rx_rst_n[i]``
     - 16 ``rx_clk[i]`` cycles
     - The core side of the lane clears within 4 core cycles, which is 4 ``rx_clk`` cycles within 200 ppm. Its
       cleared read pointer returns within 3 ``rx_clk`` cycles, and the receive side leaves reset 2 cycles after the
       release. With one cycle for the phase of the two clocks that makes 6, and we require 16. If ``rx_clk[i]`` is
       stopped during the reset, the 16 cycles count from its restart.
   * - ``presetn``
     - 4 ``pclk`` cycles
     - The core side of the crossing clears within 4 core cycles (2.7 ns), and its cleared acknowledge toggle reaches
       the ``pclk`` side within 3 ``pclk`` edges. The ``pclk`` side leaves reset 2 edges after the release, so
       2 ``pclk`` cycles would do.

A core reset clears the receive side of lane ``i`` and the ``pclk`` side of the APB crossing only through
synchronizers clocked by ``rx_clk[i]`` and ``pclk``. Both clocks must therefore run during a core reset. A lane
whose ``rx_clk`` is stopped must have its ``rx_rst_n`` asserted with the core reset and held for the lane's own
minimum after its clock restarts.


Modes
=====

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 58

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Behaviour
   * - func
     - 0
     - 0
     - every domain on its own clock, clock gates follow their enables
   * - shift
     - 1
     - 1
     - every ``clock_mux`` selects ``scan_clk``, every clock gate is open, the reset synchronizers hold their
       outputs inactive and the chains shift

No capture mode is timed or signed off. With ``test_mode`` = 1 and ``scan_en`` = 0 the logic still runs its
functional behaviour on ``scan_clk`` with the resets held inactive, as a tester's capture cycle would, and the
testbench checks that (run testmode).


Floorplan
=========

The 24 macros take 71% of the placed area, so they set the floorplan. The plan sized it from the estimated cell
area. The floorplan stage derives the same figures from the synthesized netlist, and the tables give both. The
as-built values are those of the floorplan and macro stages in run 002, on the netlist of run 001.

Outline
-------

The die is a 1.6:1 rectangle. The core sits 1.08 um (four rows) inside it on every side, which keeps the rows and
rails clear of the pins. Utilization is counted as cells and macros over the core less the TSV keep-out, with the
flops at their scan size. The keep-out is W/5 by H/3 of the die, so the free area is ``(W - 2.16)(H - 2.16) - WH/15``.

The outline was fixed at RTL freeze and is now a limit of the specification: at most 108,850 um2. The die is
417.312 x 260.820 um (108,843 um2), which is 63% utilization on the frozen netlist. The floorplan stage takes these
figures from the settings and no longer sizes the die from the netlist, so it reports the utilization that each
netlist gives at the frozen outline. The floorplan check holds the die to these figures, the area to the limit, the
width over height to 1.6 and the keep-out to the die's shares.

.. list-table::
   :header-rows: 1
   :widths: 22 34 22 22

   * - Quantity
     - Derivation
     - Planned (estimate)
     - As built (run 002)
   * - ``fakeram_256x128``
     - 16.72 x 84.0 um, 16 macros
     - 22,472 um2
     - 22,472 um2
   * - ``fakeram7_256x256``
     - 33.25 x 84.0 um, 8 macros
     - 22,344 um2
     - 22,344 um2
   * - cells
     - planned: 80,000 cells after scan swap with hold buffers, as built: 31,981 flops at scan size, no hold
       buffers yet
     - 12,700 um2
     - 17,923 um2
   * - free area
     - (macros + cells) / 0.63
     - 91,295 um2
     - 99,701 um2 (utilization 62.9%)
   * - die
     - W = 1.6 H with the free area above
     - 398.6 x 249.1 um
     - 416.5 x 260.3 um
   * - keep-out
     - centred 0.4 W from the west edge and 0.55 H from the south edge
     - x 119.6 to 199.3 um, y 95.5 to 178.5 um
     - x 124.9 to 208.3 um, y 99.6 to 186.6 um

Tiers and channels
------------------

The macros stand in two tiers. Their pins are all on one long side, on M4, which is the west side in orientation N.
A macro stays N or FN (mirrored, pins to the east) and is never rotated. The two macros of a pair face each other,
FN on the west and N on the east, across a channel that holds their registers and hold buffers.

- South band. The pin-side registers of every lane sit in a band along the south edge, in lane order. They are
  the RX input register, framing and elastic buffer in ``rx_clk[i]``, and the TX output register.
- Lower tier. Retry bank ``i`` stands over lane ``i``'s eighth of the south edge, wholly below the keep-out. Its two
  macros face each other across the bank channel, and the backs of neighbouring banks abut. The channel holds the
  bank's registers, the lane's elastic buffer read side, CRC check and flit assembly, and the bank's slice of the
  window manager. The tier sits on top of the south band, which is at most 10.8 um deep from the core edge, or lower
  if the keep-out demands it.
- Upper tier. The reorder banks stand against the north edge beside the keep-out, banks 0 to 2 to the west and 3 to 7
  to the east. Banks 0 and 1 form a pair, and to the east banks 4 and 5, and 6 and 7, form pairs. Bank 2 and bank 3
  are the lone banks of their sides and face the keep-out.
- Pair channels are 12.0 um, and each lone bank takes the rest of its side. Its pins below the keep-out's top are
  reached only through that channel, and its registers share the column above the keep-out, so it needs the room
  (run 002).
- The registers on the write and read pins of every bank are held in a strip along the bank's pins, sized at 50%
  density for those registers alone. Without the strips the placer drew them towards the far ends of their buses,
  and their pin wires filled M6, the only horizontal signal layer over the macros (run 002).
- Band between the tiers, west and east of the keep-out. The striper, the reorder write paths and the central part
  of the window manager (CONTROL build, ack and NAK decode, timers) sit here, the window manager next to the
  keep-out's east side. ``csr_apb`` sits at the west edge near the APB pins.
- Column above the keep-out. The link-in buffer sits here, and the bank select and link-out registers are held
  under the link-out pins.

.. list-table::
   :header-rows: 1
   :widths: 24 36 20 20

   * - Quantity
     - Derivation
     - Planned (estimate)
     - As built (run 002)
   * - lane pitch
     - core width / 8
     - 49.56 um
     - 51.79 um
   * - lower tier channel
     - lane pitch - 2 x 16.72
     - 16.1 um
     - 18.35 um
   * - lower tier top
     - planned: keep-out bottom less a 1.08 um halo, as built: south band top + 84.0
     - 94.4 um
     - 94.8 um, 4.8 um below the keep-out
   * - south band
     - lower tier bottom - core margin
     - 9.3 um
     - 9.72 um
   * - upper tier bottom
     - H - core margin - 84.0, on the 2.16 um grid
     - 164.1 um
     - 174.96 um
   * - band between the tiers
     - upper tier bottom - lower tier top
     - 69.6 um high
     - 80.2 um high
   * - west channels
     - keep-out west edge - core west edge - 3 x 33.25, planned split 2:1, as built pair 12.0 and lone the rest
     - 12.5 and 6.3 um
     - pair 11.99, lone 12.08 um
   * - east channels
     - core east edge - keep-out east edge - 5 x 33.25, planned split 2:2:1, as built pairs 12.0 and lone the rest
     - 12.8, 12.8 and 6.4 um
     - pairs 11.99 and 11.99, lone 16.90 um
   * - column above the keep-out
     - keep-out width by the space up to the core edge
     - 79.7 x 69.5 um
     - 83.4 x 72.6 um

The lower tier must fit under the keep-out with a south band below it. A lane's band holds about 150 um2 of cells
(about 380 flops with the TX output register and the RX hold buffers, estimate), which takes 4.3 um of the lane's
width at 70% density. We require at least 4.32 um (16 rows). The keep-out's bottom lies at 0.3833 H, so this needs
``H >= (1.08 + 4.32 + 84.0 + 1.08) / 0.3833``, about 236 um, and the die as built is 260.3 um high. The macro
origins are put on a 2.16 um grid in y, which can take up to 2.16 um from the band.

The areas left for cells add up to the free area less the macros, 54,885 um2 as built, of which the cells fill about
33%. The binding limit is therefore wiring at the channel mouths rather than area.

.. code-block:: text

       north pins: link_in over the west half and link_out over the east half of the column
   +----------------------------------------------------------------------------------------------------+
   |  RO0  |   |  RO1  |  RO2  |  |                  |  |  RO3  |  RO4  |   |  RO5  |  RO6  |   |  RO7  |
   |   FN  |   |   N   |   FN  |  |  link-in buffer  |  |   N   |   FN  |   |   N   |   FN  |   |   N   |
   |       |   |       |       |  |   drain output   |  |       |       |   |       |       |   |       |
   |---------------------------+------------------------+-----------------------------------------------|
   | west band: csr_apb,       |                        | east band: window manager centre,             |
   | striper, reorder          |      TSV keep-out      | striper, reorder write paths                  |
   | write paths               |                        |                                               |
   |---------------------------+------------------------+-----------------------------------------------|
   |    RE0     |    RE1     |    RE2     |    RE3     |    RE4     |    RE5    |    RE6    |    RE7    |
   |  FN ch N   |  FN ch N   |  FN ch N   |  FN ch N   |  FN ch N   |  FN ch N  |  FN ch N  |  FN ch N  |
   |----------------------------------------------------------------------------------------------------|
   | south band: pin-side registers of lanes 0 to 7 in lane order                                       |
   +----------------------------------------------------------------------------------------------------+
       south pins: lane 0 at the west to lane 7 at the east

       RE: retry bank of two fakeram_256x128, RO: reorder bank of one fakeram7_256x256, not to scale

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 12 50 38

   * - Edge
     - Ports
     - Placement
   * - south
     - ``rx_clk[i]``, ``rx_rst_n[i]``, ``rx_data`` and ``tx_data`` bits of lane ``i``
     - middle 80% of lane ``i``'s eighth, lane 0 at the west, M5
   * - north
     - ``link_in_*`` and ``link_out_*``
     - over the keep-out column, link_in to the west half, M5 and M7
   * - west
     - ``core_clk``, ``core_rst_n``, ``pclk``, ``presetn``, APB, ``scan_clk``, ``test_mode``, ``scan_en``,
       ``scan_in``, ``scan_out``
     - between the tiers, M4 and M6

Signals route on M1 to M7 and cross the macros on M5 to M7. The keep-out is a placement and routing blockage on
every layer, the power grid included.


Power grid
==========

- M1 and M2 rails follow the rows.
- M5 straps run north-south over the whole core, a VDD and a VSS strap every 5.4 um. Over a macro they reach its M4
  supply pins, so no M6 straps are needed. A row that ends at a macro or the keep-out can end up to 5.4 um past the
  last strap of a net, and is fed from one side only. Clock buffers packed at such a row end 4.3 um past the last
  strap saw 19 mV of drop (run 007), most of it in the single-cut M2 to M5 via stack and the 18 nm rails. Straps
  every 2.7 um cut that to 8.8 mV on the same placement, but in the first layout of run 008 they left 42 routing
  markers in the channels between the upper tier's macros, so the grid keeps 5.4 um. Run 008 then dropped 2.24% on
  VDD and 2.90% on VSS, again at clock leaf buffers at a row end.
- Row end straps. An in-between M5 strap pair, at half the pitch, stands over every row that ends more than half a
  pitch past the last strap of its net, and only there (31 pieces, 2,510 um of M5 on run 009). They are drawn in a
  grid stage after the clock trees, which draws the whole grid again, because drawn before placement they changed
  the placement and the tree stage's hold padding enough to crowd the channel between reorder banks 0 and 1. Run
  009 drops 1.70% on VDD and 1.77% on VSS.
- M8 straps (east-west) and M9 straps (north-south), 1.6 um wide with a strap of each net every 10.8 um, carry
  the supply across the block. M8 joins M5 by via stacks through M6 and M7 of two cut rows, which leave the M6
  tracks under the M8 straps open. The block's supply pins are the M9 straps.
- The grid stops at the keep-out on every layer. The straps on either side of it carry the current round it.

Static IR drop is at most 2.5% per rail, which is 17.5 mV at 0.7 V. For the analysis each ``fakeram_256x128`` draws 4
mW (5.7 mA) and each ``fakeram7_256x256`` 7 mW (10.0 mA), 171 mA for the 24 macros. The cells' share comes from the
activity of the sustained workload.


Clock trees
===========

``core_clk``
------------

The clock enters on the west edge between the tiers and passes its ``clock_mux`` next to the pin. A root beside the
mux drives a line of its own to each far region: the bank channels, the upper-tier channels, the column over the
keep-out and the parts of the east band, each with a tap in it. A feed runs east to a second root west of the
keep-out, which drives the regions near it. The lines run along the keep-out's edges and cross the macros on M6 and
M7. No buffer or wire enters the keep-out, and buffers stand only in channels and bands.

- Insertion delay is at most 380 ps, planned 330 ps at the farthest lane.
- Skew is at most 60 ps, planned 40 ps.
- The SRAM clock pins hang on the register tree beside their bank registers, not on a tree of their own. Clocking
  them slightly early is the first answer to the macros' 50 ps input hold.
- The port registers of ``tx_data`` and of the flit links must sit within 30 ps of the mean arrival, since the port
  budgets count from it (see Ogma-LLR integration notes, section Port budgets).

``rx_clk[i]``
-------------

Each lane has a small local tree in its eighth of the south band, about 350 flops (estimate). The whole lane tree,
the RX input registers included, is built to one arrival window of 45 to 95 ps at the slow corner. That keeps the
skew within 50 ps and the insertion far below 380 ps.

The RX data arrives 60 to 260 ps after the ``rx_clk[i]`` edge at the pin, so the input registers need hold padding.
The padding is sized for the latest input register arrival. At 95 ps with 5% derate, 8 ps of hold uncertainty and
about 10 ps of register hold time it needs about 58 ps at the slow corner (estimate). The setup side leaves about
400 ps for it (666.6 + 0.95 x 45 - 260 - 20 - about 20 ps setup time), so the padding cannot cost setup.

``pclk`` and ``scan_clk``
-------------------------

``pclk`` has a small tree at the west edge for the APB slave. ``scan_clk`` reaches every tree through the clock
muxes and uses the functional trees in shift mode.

In shift mode the trees meet on the crossings, which are then timed as ``scan_clk`` paths, and on the scan
outputs. The lane and APB trees are much shorter than the core tree, and the ``scan_clk`` wire reaches the muxes
at different times, so without balancing the crossings miss hold by up to 190 ps (run 005). Each mux's
``scan_clk`` input therefore gets a delay line of buffers next to the mux, sized so that the mean flop arrival of
every tree lies within 15 ps of the latest tree at the slow corner. The functional clocks do not pass the lines.
Whatever hold is left in shift mode is padded on the routed design.

Each clock port drives one buffer next to its pin, ahead of the clock mux. ``scan_en`` has its own buffer tree,
which is built after the clock tree and kept out of later timing repairs.

Gray pointer flops and their synchronizers are placed together to meet the 600 ps and 120 ps limits of each bus.


Scan
====

Flops are swapped for scan flops after the floorplan and chained by location after global placement. Every chain
stays in one clock domain. There are 16 chains on ``core_clk``, one on ``pclk`` and one on each ``rx_clk[i]``, so
``C = 17 + LANES`` (25 at ``LANES`` = 8).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Chain
     - Domain
   * - 0 to 15
     - ``core_clk``, balanced by length
   * - 16 + i
     - ``rx_clk[i]``
   * - 16 + ``LANES``
     - ``pclk``

``scan_in[c]`` feeds chain ``c`` and ``scan_out[c]`` ends it. The RTL ties ``scan_out`` to 0, and the chains are
stitched in layout. The ``reset_sync`` flops are not scanned. No chain ends on the first stage of a synchronizer.


Protocol models
===============

The link protocol is model-checked in Murphi at the smallest size at which requests collide, in two models.

- The message model has two engines, two lanes each way, a small sequence ring with a window of half the ring, loss
  and corruption on every lane, skew between lanes, a credit-stalled drain, the replay timer, the periodic CONTROL,
  and INIT after a reset of one end. It checks ownership, data, order and deadlock.
- The cycle model follows the window manager pipeline with its flag tables, the lane latches and the drain meeting
  a lane write at one bank. It checks that the drain never reads a slot before its write has landed, that a
  duplicate never lands in a drained slot and that every number marked lost stays NAK-pending until a CONTROL names
  it.

.. list-table:: Model results (``make model``, 4 threads)
   :header-rows: 1
   :widths: 28 16 16 10 30

   * - Run
     - States
     - Rules fired
     - Time
     - Result
   * - messages_loss_specified
     - 13,661
     - 37,019
     - 0.2 s
     - deadlock (M1), listed miss
   * - messages_loss, M1's fix
     - 1,193,404
     - 6,158,786
     - 58 s
     - no error
   * - messages_window, M1's fix
     - 2,044,882
     - 9,260,296
     - 102 s
     - no error
   * - messages_reset_specified
     - 2,102,248
     - 14,897,223
     - 29 s
     - acknowledged a number never sent (M2), listed miss
   * - messages_reset_newer
     - 9,835,574
     - 77,995,278
     - 176 s
     - no error with one reset (safety only, lane depth 1)
   * - messages_incarnation, M2's fix
     - 2,259,833
     - 13,710,541
     - 101 s
     - no error
   * - messages_incarnation_burst, M2's fix
     - 787,719
     - 4,136,117
     - 42 s
     - no error (the reset sequence of M2 at the pins)
   * - messages_power_up, M2's fix
     - 1,461,072
     - 6,964,236
     - 62 s
     - no error (a full reset of either end)
   * - messages_settle_burst, M4's fix
     - 6,801,574
     - 40,377,342
     - 90 s
     - no error (the M2 sequence, without the delivery check)
   * - messages_power_up_running, M4's fix
     - 185,787
     - 968,975
     - 9 s
     - no error (a full reset of one end while the other runs)
   * - messages_deaf, M4's fix
     - 5,480,218
     - 27,810,364
     - 290 s
     - no error (up to 9 core resets that the far end does not hear)
   * - messages_power_up_alone
     - 2,622,928
     - 13,331,062
     - 109 s
     - no error (finding 12)
   * - messages_power_up_alone_acks
     - 4,085,926
     - 22,089,109
     - 40 s
     - no error (finding 12)
   * - messages_power_up_alone_unmarked
     - 245,461
     - 932,227
     - 2 s
     - opened a lane of another life of the far end (finding 11), listed miss
   * - messages_power_up_alone_acks_unmarked
     - 1,525,148
     - 6,689,761
     - 12 s
     - acknowledged a number never sent (finding 11), listed miss
   * - cycle_receive
     - 269,569
     - 1,999,914
     - 33 s
     - no error
   * - cycle_nak
     - 177,613
     - 1,761,711
     - 28 s
     - no error

The message model found two faults in the protocol as first specified, M1 and M2 in the design review table, and a
NAK that is named late (M3). The runs of the protocol as first specified are kept as listed misses, and ``make
model`` ends with five: those two, the two runs of finding 11 without the life mark and messages_restart_same, a
broken variant (a restart that leaves our incarnation as it was) that does not fail. M1 is fixed by the CONTROL's
drain_missing bit and the replay timer's fallback to ``base`` (sections Flit types and Sender), and the runs
messages_loss and messages_window check that fix. M2 is fixed by the incarnation handshake (section Link start and
sessions). The runs messages_incarnation to messages_power_up_two check it with one and two core resets and a full
reset of either end, and messages_incarnation_burst with the reset sequence at the pins that first showed it. M4 is
fixed by the settle window, ``peer_stage``, the restart and rule 1 (section Link start and sessions). The runs
messages_settle to messages_deaf_wrap check it with a full reset of one end while the other runs, with up to 9 core
resets that the far end does not hear and with the M2 sequence. Two runs of a full reset while the reset end was
still starting, without the life mark (messages_power_up_alone_unmarked and messages_power_up_alone_acks_unmarked),
fail and stand as listed misses; with the mark (section Link start and sessions) messages_power_up_alone and
messages_power_up_alone_acks pass. M3 is fixed by NAK-pending marks that name their block (section Receiver), which
run cycle_nak checks. What each model leaves out is listed in ``model/README.rst``.


RTL freeze
==========

The RTL is frozen at commit 1429267, with the bench's line and branch coverage at 99.83% and 99.59%. From here on
an RTL change needs a reason from a report, a review or a failing test. The open protocol faults M1 and M2 of the
design review table are such reasons. At this netlist, 63% utilization by the plan's definition gives a die of
417.3 x 260.8 um (108,842 um2) at 1.6:1.


Measured figures
================

The figures below are filled in from the runs recorded in ``runs/``, and each names its run. A planned value marked
as an estimate stands until its run is made.

.. list-table::
   :header-rows: 1
   :widths: 30 14 26 30

   * - Figure
     - Limit
     - Planned
     - Measured
   * - synthesized cells, macros included, ``LANES`` = 8
     -
     - 93,060 (80,000 estimated before run 001)
     - 93,060 (run 001), 97,285 at the frozen RTL (run 004)
   * - synthesized cells at ``LANES`` = 4, 5, 6, 7
     -
     -
     - 74,111, 93,742, 94,939, 116,543 (run 001)
   * - registers
     -
     -
     - 32,001 (run 001), 32,389 (run 004)
   * - cells by unit
     -
     - see Units
     - see Units (run 001)
   * - cell area
     -
     - 12,700 um2 (estimate)
     - 14,805 um2 at synthesis (run 001), 17,923 um2 with the flops at scan size (run 002)
   * - ``LANES``
     - 4 to 8
     - 8
     - 8 (run 001)
   * - die
     - 1.6:1
     - 398.6 x 249.1 um (estimate)
     - 416.5 x 260.3 um (run 002), 417.3 x 260.8 um at the frozen RTL (run 004)
   * - utilization at the floorplan
     - 63%
     - 63%
     - 62.9% (run 002)
   * - south band
     - at least 4.32 um
     - 9.3 um (estimate)
     - 9.72 um (run 002)
   * - DATA flits per cycle x 8 / ``LANES``
     - at least 0.99
     - 0.9937 to 0.9951 (Throughput)
     - 0.9938 at worst over ``LANES`` 4 to 8 (``make throughput``, seeds 1 to 3) and 0.9938 on the sign-off bench
       at 8 (run 010)
   * - NAK turnaround
     - 14 cycles
     - 11 cycles
     - 11 cycles, RTL and final netlist (run 007)
   * - replay start
     - 18 cycles
     - 13 cycles
     - 13 cycles, RTL and final netlist (run 007)
   * - drain latency, drain read request to ``link_out_valid``
     -
     - 5 cycles
     - not yet measured
   * - ``core_clk`` insertion, skew
     - 380 ps, 60 ps
     - 330 ps, 40 ps
     - 480 ps and 127 ps at SS, 315 ps and 70 ps at FF, SRAM pins included, on sign-off's extraction (run 007);
       missed
   * - ``rx_clk`` insertion, skew
     - 380 ps, 60 ps
     - 95 ps, 50 ps
     - 223 to 256 ps and 4 to 14 ps at SS on sign-off's extraction (run 007)
   * - Gray bus delay, spread
     - 600 ps, 120 ps
     -
     - at most 297.4 ps and 34.4 ps at SS on sign-off's extraction (run 007)
   * - hold buffers
     -
     - 4,500 on SRAM inputs, 800 on RX inputs (estimate)
     - 449 on SRAM inputs, 1,790 on RX inputs and 7,437 elsewhere at the tree, 714 more in shift mode
       (run 006)
   * - SLVT share
     - 28%
     -
     - 6.0% at synthesis (run 001), 10.48% of instances after routing (run 007)
   * - static IR drop
     - 2.5%
     -
     - not yet measured
   * - scan chain lengths
     -
     -
     - 1,854 or 1,855 on core_clk, 329 on each rx_clk, 68 on pclk (run 004; shift checked on run 007's netlist)
