=============================
Ogma-LLR ports and registers
=============================

The block is the module ``ogma_llr`` with one parameter, ``LANES`` (4 to 8, default 8). Every output except
``scan_out`` is driven straight from a register.
Flit formats, protocol rules, timer defaults and minimum reset lengths are given once, in Ogma-LLR specification.
The port budgets are in Ogma-LLR integration notes.


Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 18 6 14 14 48

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 1.5 GHz
   * - ``core_rst_n``
     - in
     - 1
     - none
     - core reset, active low, asynchronous assertion
   * - ``rx_clk``
     - in
     - ``LANES``
     -
     - bit ``i`` is the receive clock of lane ``i`` from the PHY
   * - ``rx_rst_n``
     - in
     - ``LANES``
     - none
     - bit ``i`` resets receive lane ``i``, active low, asynchronous assertion
   * - ``rx_data``
     - in
     - 32 x ``LANES``
     - ``rx_clk[i]``
     - lane ``i`` on bits ``32i+31:32i``, one word per ``rx_clk[i]`` cycle
   * - ``tx_data``
     - out
     - 32 x ``LANES``
     - ``core_clk``
     - lane ``i`` on bits ``32i+31:32i``, one word per core cycle
   * - ``link_in_data``
     - in
     - 224
     - ``core_clk``
     - flit payload from the protocol layer
   * - ``link_in_valid``
     - in
     - 1
     - ``core_clk``
     - high for one cycle per flit
   * - ``link_in_credit``
     - out
     - 1
     - ``core_clk``
     - one pulse per credit to the protocol layer
   * - ``link_out_data``
     - out
     - 224
     - ``core_clk``
     - delivered flit payload
   * - ``link_out_valid``
     - out
     - 1
     - ``core_clk``
     - high for one cycle per delivered flit
   * - ``link_out_credit``
     - in
     - 1
     - ``core_clk``
     - one pulse per credit from the protocol layer
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 100 MHz
   * - ``presetn``
     - in
     - 1
     - none
     - APB reset, active low, asynchronous assertion
   * - ``paddr``
     - in
     - 12
     - ``pclk``
     - byte address, bits 1:0 ignored
   * - ``psel``, ``penable``, ``pwrite``
     - in
     - 1 each
     - ``pclk``
     - APB control
   * - ``pwdata``
     - in
     - 32
     - ``pclk``
     - write data
   * - ``prdata``
     - out
     - 32
     - ``pclk``
     - read data, valid with ``pready``
   * - ``pready``
     - out
     - 1
     - ``pclk``
     - high for one cycle when a transfer completes
   * - ``pslverr``
     - out
     - 1
     - ``pclk``
     - error response, valid with ``pready``
   * - ``scan_clk``
     - in
     - 1
     -
     - shift clock, 100 MHz, used in shift mode only
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 selects ``scan_clk`` in every domain and holds the reset synchronizers inactive
   * - ``scan_en``
     - in
     - 1
     - static
     - 1 opens every clock gate and shifts the chains
   * - ``scan_in``
     - in
     - 17 + ``LANES``
     - ``scan_clk``
     - bit ``c`` feeds scan chain ``c``
   * - ``scan_out``
     - out
     - 17 + ``LANES``
     - ``scan_clk``
     - bit ``c`` ends scan chain ``c``, tied to 0 in the RTL and connected when the chains are stitched


PHY lanes
=========

Lane ``i`` receives one word from ``rx_data[32i+31:32i]`` at every rising edge of ``rx_clk[i]`` and sends one word
on ``tx_data[32i+31:32i]`` at every rising edge of ``core_clk``. The words follow the flit and lane format of the
specification. An idle lane sends skip words. A lane whose ``lane_confirmed`` bit is clear sends INIT flits and
carries no DATA or REPLAY.

The receive side absorbs an ``rx_clk[i]`` up to 100 ppm faster or slower than ``core_clk`` by dropping skip words.
A word that finds the lane's elastic buffer full is dropped and counted in LANE_OVERFLOWS. The reorder buffer absorbs
up to 64 core cycles of skew between lanes at full rate.


Flit links
==========

Both links carry the 224-bit payload of a flit. Flow control is by credits, and one credit stands for one flit.

Link in
-------

- After a core reset the link-in buffer is empty and the protocol layer holds no credit.
- Once the reset has ended the engine sends 16 pulses on ``link_in_credit`` in 16 consecutive cycles, one for each
  buffer slot. After that it sends one pulse each time a slot frees, which happens when the slot's flit is numbered.
  The pulse is on ``link_in_credit`` in the cycle after the numbering.
- The buffer is 15 entries and a head register. A flit can be numbered at the earliest 2 cycles after its
  ``link_in_valid``.
- The protocol layer sends a flit by holding ``link_in_valid`` high for one cycle with ``link_in_data``, and it may
  send only while it holds a credit. Each flit uses one credit. The engine does not check for a flit sent without a
  credit.
- ``link_in_valid`` is ignored while the core reset is active.
- Flits are numbered in the order of arrival. No flit is numbered while the link is not running or the send window
  is full, and no credit returns meanwhile. Flits in the link-in buffer survive a new session and are numbered in it.

Link out
--------

- After a core reset the engine holds no credit. Each cycle with ``link_out_credit`` high adds one credit.
  ``link_out_credit`` is ignored while the core reset is active.
- The engine sends a flit by holding ``link_out_valid`` high for one cycle with ``link_out_data``. The number of flits
  sent since the core reset never exceeds the number of credits received.
- The credit count saturates at 63. While no flit drains, the 64th outstanding credit is lost and sets ERROR_STATUS
  bit 0. A protocol layer that keeps at most 63 credits outstanding never sets it.
- A session lasts from the link start after a core reset of either engine to the next core reset of either, or to
  the next restart (specification, section Link start and sessions). Within
  a session every flit given to the far end's link in is delivered once, in order and with its payload intact. At
  a new session the far end drops its unacknowledged flits and counts them in its INIT_DROPS. Some of
  them may have been delivered before the session changed. No flit is delivered twice, and no flit of an earlier
  session is delivered after a new one starts.

A credit pulse and a flit in the same cycle are independent on both links. On link out the pulse is counted and the
flit had already used an earlier credit. On link in the flit uses a credit that the protocol layer held before the
cycle, and the pulse adds one for later.


Registers
=========

The registers are 32 bits wide at byte addresses, and ``paddr[1:0]`` is ignored. Bits not listed read 0 and ignore
writes. The registers and counters live in ``core_clk`` and are reset by ``core_rst_n`` only, except the incarnation
in LINK_STATUS, which a core reset steps and only a full reset clears.

.. list-table::
   :header-rows: 1
   :widths: 12 18 10 16 44

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - constant
     - [7:0] ``LANES``, [31:8] 24'h4F474D
   * - 0x004
     - ACK_STEP
     - RW
     - timer default
     - [11:0] ack step in drained flits
   * - 0x008
     - REPLAY_TIMEOUT
     - RW
     - timer default
     - [15:0] replay timeout in core cycles
   * - 0x00C
     - CONTROL_PERIOD
     - RW
     - timer default
     - [15:0] control period in core cycles
   * - 0x010
     - LINK_STATUS
     - RO
     - see fields
     - [3:0] incarnation (0 after a full reset, one more after each core reset and each restart), [4] running, [15:8] lane_open,
       [23:16] lane_confirmed, [27:24] peer_incarnation, [28] peer_known (the last three reset 0)
   * - 0x014
     - TX_POINTERS
     - RO
     - 0
     - [11:0] tx_next, [27:16] base
   * - 0x018
     - RX_POINTERS
     - RO
     - see fields
     - [11:0] drain (reset 0), [27:16] highest (reset 4095)
   * - 0x01C
     - INIT_DROPS
     - WC
     - 0
     - [31:0] unacknowledged flits dropped when a reset of the far end empties the windows
   * - 0x020
     - ERROR_STATUS
     - W1C
     - 0
     - [0] link_out credit overflow, sticky
   * - 0x024
     - REPLAY_COUNT
     - WC
     - 0
     - [31:0] replay reads issued
   * - 0x028
     - NAK_COUNT
     - WC
     - 0
     - [31:0] CONTROL flits sent with a nonzero NAK bitmap
   * - 0x02C
     - DUP_COUNT
     - WC
     - 0
     - [31:0] good DATA or REPLAY flits on open lanes dropped as duplicates, by the rules of the specification,
       section Receiver
   * - 0x100 + 16i
     - LANE_CRC_ERRORS[i]
     - WC
     - 0
     - [31:0] bad flits on lane ``i``, open or closed
   * - 0x104 + 16i
     - LANE_REALIGNS[i]
     - WC
     - 0
     - [31:0] HUNT entries of lane ``i``
   * - 0x108 + 16i
     - LANE_OVERFLOWS[i]
     - WC
     - 0
     - [31:0] words dropped at lane ``i``'s full elastic buffer

The access types are:

- RO. A read returns the field. A write completes with ``pslverr`` and has no effect.
- RW. A read returns the last value written, 0 included. A write takes effect from the next core cycle.
- WC. A read returns the count. A write of any value clears it.
- W1C. A write of 1 to a bit clears it, and a write of 0 leaves it.

The timer defaults are given in Ogma-LLR specification, section Timers and limits.

Counters
--------

- Every counter is 32 bits and saturates at 2^32 - 1.
- INIT_DROPS adds ``(tx_next - base) mod 4096`` each time an INIT that shows a reset of the far end empties the
  windows (rules 1, 3, 6 and 8 of the specification, section Link start and sessions). The first INIT after our own
  core reset empties nothing and adds nothing.
- REPLAY_COUNT counts each replay read as it is issued. A replay dropped when the windows are emptied is counted
  although it is never sent.
- DUP_COUNT adds, in each cycle, the number of lanes that dropped a flit in that cycle.
- LANE_REALIGNS[i] counts each run of four bad flits, when the hunt request is issued, and the start of each
  assertion of ``rx_rst_n[i]`` seen by the core side while the core is out of reset.
- LANE_OVERFLOWS[i] counts every word dropped at the full buffer exactly once. The count crosses into ``core_clk`` in
  Gray code and can reach the register a few core cycles after the drop.

Other addresses
---------------

- Lane registers of lanes at and above ``LANES`` read 0 and complete with ``pslverr``. A write to them has no effect.
- Every other address, 0x10C + 16i included, reads 0 and completes with ``pslverr``. A write has no effect.

APB transfers
-------------

The slave follows APB with wait states. A transfer starts with ``psel`` high and ``penable`` low, and stays in its
access phase with ``psel`` and ``penable`` high until ``pready`` is high. The slave holds ``pready`` low until the
core side has answered, which takes a round trip through the synchronizers. A transfer therefore takes seven
``pclk`` cycles, the setup cycle and six access cycles with ``pready`` high in the last. ``pready`` is high for
exactly one ``pclk`` cycle, with ``prdata`` and ``pslverr``. ``prdata`` is 0 on writes and errors.

A read returns the register's value in the ``core_clk`` cycle in which the synchronized request arrives. A write is
applied in that cycle.


Concurrent requests
===================

Where two requests meet on one address or resource, the outcome is as follows.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Requests
     - Outcome
   * - A replay read from a NAK and a numbering write at one retry bank in the same cycle
     - The write goes first and the read waits one cycle in the bank's read request register, so the REPLAY leaves
       one cycle later. The two never address one entry, because the read's number lies in ``[base, tx_next)`` and
       the write's number is ``tx_next``, fewer than 2048 apart. The next write to that bank is eight numbers later,
       so a read never waits twice.
   * - A NAK for a number whose DATA flit still waits in its lane's DATA queue
     - The REPLAY leaves first, since the replay holding register ranks above the DATA queue. The DATA
       flit follows and the far end drops it as a duplicate, so the number is delivered once.
   * - A drain read and a lane write at one reorder bank in the same cycle
     - The drain read goes first and the write waits one cycle in its lane's latch. The written entry counts as
       received only once its write has landed, so the drain never reads its slot early. The two never address one
       entry, because the written number lies in the receive window and differs from the drained one.
   * - Writes from two lanes to one reorder bank in the same cycle (``LANES`` below 8)
     - Each waits in its lane's latch, and the bank writes them one per cycle, round robin among the lanes that share
       it. Their numbers differ by a multiple of 8 below 2048, so they address different entries. Each entry counts
       as received once its own write lands, and no accepted flit is lost. A flit that reaches a lane while that
       lane's write still waits is dropped as a duplicate. At ``LANES`` = 8 each bank has one lane.
   * - A DATA or REPLAY flit whose entry is occupied, or whose lane still has a write pending
     - The flit is dropped and counted in DUP_COUNT.
   * - A CONTROL and a REPLAY waiting for one lane's flit boundary
     - If the lane has not sent a CONTROL in the current round, the CONTROL goes first and the REPLAY goes at the
       lane's next boundary, 8 words later, or 9 when a skip is due. Otherwise the REPLAY goes and the CONTROL waits
       for a lane of the round. The full order at a boundary is skip if due, CONTROL if the lane is in the round,
       INIT if owed, REPLAY, DATA, idle skip.
   * - One CONTROL and several lanes at a flit boundary in the same cycle
     - The lowest-numbered lane that has not sent a CONTROL in the current round takes it. A round ends when every
       lane has sent one (Ogma-LLR specification, section Lane arbitration).
   * - An APB write to a counter and an increment in the same core cycle
     - The increment is kept. The counter becomes 1, and INIT_DROPS becomes the amount added.
   * - An APB read of a counter and an increment in the same core cycle
     - The read returns the value before the increment, and the increment is kept.
   * - An APB write of 1 to ERROR_STATUS bit 0 and a new credit overflow in the same core cycle
     - The bit stays set.
   * - A ``link_out_credit`` pulse and ``link_out_valid`` in the same cycle
     - Both count. The flit had used an earlier credit and the pulse adds one.
   * - A ``link_in_credit`` pulse and ``link_in_valid`` in the same cycle
     - Both count. The flit uses a credit held before the cycle and the pulse adds one.


Reset behaviour
===============

Each reset's effect on the logic and its minimum length are given in Ogma-LLR specification, section Resets. The
table gives what each port shows. An output takes its reset value within 4 cycles of its own clock after the reset
is asserted, and an input is ignored from then until the logic behind it has left reset.

.. list-table::
   :header-rows: 1
   :widths: 18 28 18 18 18

   * - Port
     - ``core_rst_n``
     - ``rx_rst_n[i]``
     - ``presetn``
     - After the reset
   * - ``tx_data``
     - skip word 32'hFFFF_FFFF on every lane
     - unaffected
     - unaffected
     - skips, then INIT flits on every lane, carrying the incarnation as stepped or cleared and the life mark
   * - ``link_in_credit``
     - 0
     - unaffected
     - unaffected
     - 16 pulses, then one per freed slot
   * - ``link_in_valid``, ``link_in_data``
     - ignored
     - unaffected
     - unaffected
     - a flit may follow the first credit
   * - ``link_out_valid``
     - 0
     - unaffected
     - unaffected
     - flits once a session runs and credits are given
   * - ``link_out_data``
     - 0
     - unaffected
     - unaffected
     -
   * - ``link_out_credit``
     - ignored
     - unaffected
     - unaffected
     - counted from the first ``link_in_credit`` pulse on; a pulse sampled earlier is lost
   * - ``rx_data`` of lane ``i``
     - ignored, the lane's buffer held empty
     - ignored, lane ``i`` in HUNT
     - unaffected
     - after a lane reset the lane aligns on the first skip word sampled once its reset synchronizer releases,
       and after a core reset it resumes with the next whole flit
   * - ``prdata``, ``pready``, ``pslverr``
     - 0, transfers wait, except one that completes within 4 ``pclk`` cycles of the assertion
     - unaffected
     - 0, transfers dropped
     - an access in the first cycle after the reset completes normally

The registers keep their values through a ``presetn`` or ``rx_rst_n[i]`` reset. A core reset steps the incarnation by
one, and ``presetn`` asserted with ``core_rst_n`` for at least 4 ``core_clk`` cycles clears it to 0 (a full reset,
specification, section Resets), so power-up leaves it at 0. The engine also steps it when an INIT shows that the far
engine has been reset since it recorded our incarnation (a restart, specification, section Link start and
sessions). The life mark that INIT carries is in no register. No reset clears it, and it steps by one at every
core reset, every full reset and every restart, so that each life of the engine has a mark of its own
(specification, section Link start and sessions). An APB access that completes within 4
``pclk`` cycles of a core reset's assertion may carry the result of before the reset, and a write is then undone by it.
Any other access waiting at a core reset, or starting during it, is carried out once after it, on the reset register
values. An access cut by ``presetn`` is carried out once or not at all.
