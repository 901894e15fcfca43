==========================
Ogma-LLR integration notes
==========================

One Ogma-LLR engine sits between the PHY lanes on its south edge and the memory protocol layer on its north edge,
with its APB registers, clocks and scan ports on the west edge. These notes give what the chip must provide around
it and what the delivered block does at its pins, beyond what the views state. The ports and registers are
specified in Ogma-LLR ports and registers, and the design in Ogma-LLR specification. The ``LANES`` value of a
delivered block can be read from the ID register.

Every figure below comes from run 008 unless another run is named. Run 020 is the present layout: the RTL whose
life mark steps at every core reset, full reset and restart, taken through the whole flow from synthesis, whose ECO
stage repairs the Gray pointer buses. The
RTL changes since run 008 (the incarnation handshake, the session rules and the life mark, NAK marks, the APB read
hold, the transmit CONTROL rounds) change no port and no port constraint, and the figures of these notes have not
been measured again on the present layout unless a later run is named. The block is not signed off on run 020;
what stays open is listed at the end (Open items).


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 12 14 60

   * - Clock
     - Pins
     - Period
     - Source and use
   * - ``core_clk``
     - west
     - 0.66667 ns
     - the chip's balanced tree, all logic but the receive lanes' front ends and the APB slave
   * - ``rx_clk[i]``
     - south, lane ``i``
     - 0.6666 ns
     - the PHY's clock recovery of lane ``i``, within 100 ppm, sent with the lane's data
   * - ``pclk``
     - west
     - 10 ns
     - the chip's balanced tree, APB slave
   * - ``scan_clk``
     - west
     - 10 ns
     - the tester, shift mode only

The clocks are asynchronous to each other. Each passes a clock mux inside the block next to its pin, so the chip
need not mux them for test. The crossings are the block's own concern, and the Gray-coded pointer buses between each
``rx_clk[i]`` and ``core_clk`` are reported in Gray pointer buses of run 020 (at most 238.8 ps of delay and 87.7 ps
of spread against limits of 600 and 120 ps).

The insertion delays below come from the own clock check on sign-off's extraction of run 020, functional mode.
They are from the clock pin to the latest register or SRAM clock pin.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Clock
     - Insertion, SS
     - Insertion, FF
     - Note
   * - ``core_clk``
     - 379.5 ps
     - 269.7 ps
     - skew 60.6 ps at SS, over the 60 ps of the specification (Open items), and 51.7 ps at FF, with the SRAM
       clock pins
   * - ``rx_clk[i]``
     - 222.1 to 361.9 ps
     - 135.3 to 233.0 ps
     - skew at most 25.2 ps at SS and 22.9 ps at FF
   * - ``pclk``
     - 135.3 ps
     - 78.5 ps
     - skew 1.4 ps at SS


Resets
======

``core_rst_n``, ``presetn`` and ``rx_rst_n[i]`` are active low, assert asynchronously at the pin and are released
through a synchronizer in each domain that they reach. Each may be asserted and released on its own, in any order,
as long as it is held for its minimum length with the clocks below running.

.. list-table::
   :header-rows: 1
   :widths: 16 22 62

   * - Reset
     - Minimum length
     - Clocks that must run meanwhile
   * - ``core_rst_n``
     - 64 ``core_clk`` cycles
     - ``core_clk``, ``pclk`` and every ``rx_clk[i]``, because the core reset reaches the APB slave and the receive
       lanes through synchronizers on those clocks
   * - ``rx_rst_n[i]``
     - 16 ``rx_clk[i]`` cycles
     - ``rx_clk[i]`` and ``core_clk``, with the 16 cycles counted from the restart of a stopped lane clock
   * - ``presetn``
     - 4 ``pclk`` cycles
     - ``pclk`` and ``core_clk``

The derivations are in Ogma-LLR specification, section Resets. A shorter pulse may leave a crossing with stale
state on one side.

At power-up we expect the chip to do the following:

- Start ``core_clk``, ``pclk`` and every lane clock, with all three resets asserted.
- Hold each reset for its minimum length once its clocks run. If the PHY cannot yet give a lane clock, keep that
  lane's ``rx_rst_n[i]`` asserted and release it 16 cycles after the clock starts.
- Release the resets in any order. An engine numbers DATA only once the far end has opened every lane of its
  receive direction, so a receive lane held in reset holds up the far end's DATA.

The same rule holds for a lane clock that stops later: its ``rx_rst_n[i]`` must be asserted with any core reset and
held for 16 cycles after the clock restarts.

A core reset of one engine makes both engines start a new session. The reset engine loses the flits it held, and the
other engine drops its unacknowledged flits and counts them in its INIT_DROPS. Some of those may already have been
delivered, so the protocol layers must treat them as possibly lost. An APB access that completes within 4 ``pclk``
cycles of the core reset's assertion may carry the result of before the reset, and a write is then undone by it. Any
other access that is waiting when the reset arrives, or that starts during it, waits and is then carried out once on
the reset register values.


Flit links after a core reset
=============================

``core_rst_n`` must also reset the protocol layer's side of both flit links, in the same assertion. Both credit
counts then start at 0 on both sides.

As the RTL is built, the core side leaves reset on the third ``core_clk`` rising edge after ``core_rst_n`` is
released: two synchronizer stages and the register that fans the reset out to the units. The first
``link_in_credit`` pulse is launched on the fourth edge, or on the fifth when the release falls so close to an edge
that the first stage misses it. Sixteen pulses follow in consecutive cycles, one for each slot of the link-in
buffer, and after that one pulse for each slot that frees.

``link_out_credit`` is counted from that same fourth edge on. A pulse sampled on an earlier edge is lost, so the
protocol layer should give its first link_out credits no earlier than it sees the first ``link_in_credit`` pulse.
Flits leave on ``link_out_valid`` only once a session runs with the far end.

At full rate:

- The link-in buffer holds 16 flits. The loop from a freed slot, through the credit pulse and the protocol layer,
  back to a flit in that slot must close within 16 core cycles. The engine's own share is 3 cycles, one from
  numbering to the credit pulse and two from ``link_in_valid`` to the earliest numbering, which leaves 13 for the
  protocol layer and the wires.
- The protocol layer must never have more than 63 link_out credits outstanding at the engine (credits given less
  flits received). A 64th sets ERROR_STATUS bit 0 and is lost. For full rate it must give enough credits to cover
  its own loop.
- Both links run on ``core_clk``, one flit per cycle in each direction at ``LANES`` = 8.

The credit rules are in Ogma-LLR ports and registers, section Flit links.


Port budgets
============

The ``core_clk`` and ``pclk`` budgets count from the mean clock arrival at the block's registers, because the chip
balances those trees across blocks. Sign-off takes it as the arrival at one register clock pin near the mean (for
``core_clk`` in run 008, ``u_tx_striper.g_entry[10].payload[127]``), so the block's insertion delay is not taken out
of the budgets. The RX budget counts from the ``rx_clk[i]`` pin, since the PHY sends data and clock together. Every
switching port has a buffer (sign-off's electrical check). Each input's buffer stands within 20 um of its pin,
except 56 ``rx_data`` inputs at 20 to 27 um, where each lane's input registers fill the rows near the pins (run
017, port-wire stage).

The slacks are sign-off's slack check on run 008, functional mode, over every port of the group. Setup is at SS.
Hold is the worst of SS, TT and FF, which was FF for every group.

.. list-table::
   :header-rows: 1
   :widths: 34 12 24 15 15

   * - Ports
     - Clock
     - Budget outside the block
     - Setup slack
     - Hold slack
   * - ``rx_data`` of lane ``i``
     - ``rx_clk[i]``
     - input, 0.06 ns min, 0.26 ns max, from the pin
     - 121.0 ps
     - 31.0 ps
   * - ``tx_data``
     - ``core_clk``
     - output, 0.27 ns
     - 158.5 ps
     - 52.6 ps
   * - ``link_in_data``, ``link_in_valid``, ``link_out_credit``
     - ``core_clk``
     - input, 0.33 ns
     - 1.5 ps
     - 26.8 ps
   * - ``link_out_data``, ``link_out_valid``, ``link_in_credit``
     - ``core_clk``
     - output, 0.33 ns
     - 63.0 ps
     - 53.2 ps
   * - ``paddr``, ``psel``, ``penable``, ``pwrite``, ``pwdata``
     - ``pclk``
     - input, 4.0 ns
     - 5.57 ns
     - 28.8 ps
   * - ``prdata``, ``pready``, ``pslverr``
     - ``pclk``
     - output, 4.0 ns
     - 5.69 ns
     - 99.0 ps
   * - ``scan_in``, ``scan_out`` in functional mode
     - chain's clock
     - 66 ps, not used outside
     - 178.1 ps
     - 14.2 ps

The ``core_clk`` and ``pclk`` ports have no minimum outside delay (0 ns), so their hold is checked against the
mean arrival as well. The worst setup path of the whole block is the input ``link_in_data[184]``, so the link-in
budget of 0.33 ns has no margin left at SS. The PHY retimes ``tx_data``.

The resets are asynchronous at their pins. Inside the block each reaches its synchronizers within 600 ps, with
176.4 ps to spare at SS.

In shift mode every port is timed against ``scan_clk`` with 4.0 ns outside the block. In run 013 sign-off's slack
check met setup and hold in shift mode at every corner; the worst hold slack of the block, +3.1 ps, is in shift
mode at FF.

The specification asks that the port registers of ``tx_data`` and of the flit links sit within 30 ps of the mean
arrival. Run 008's clock check did not measure that window for the port registers alone, so the slacks above are
the figures to rely on.


Power and IR drop
=================

Sign-off's power check gives 302.6 mW at TT in functional mode, with the activity of the testbench's sustained
workload run (6.7 us of traffic).

.. list-table::
   :header-rows: 1
   :widths: 40 20

   * - Part
     - Power
   * - SRAM macros (24)
     - 220.5 mW
   * - registers
     - 32.9 mW
   * - combinational cells
     - 31.8 mW
   * - clock tree
     - 17.4 mW
   * - total, leakage included
     - 302.6 mW

The SRAM figure is an estimate, since the macros have a single typical view. The activity comes from a run without
cell delays, so glitch power is left out.

The supply pins are on the M9 straps, 46 pin shapes for VDD and 47 for VSS. Sign-off's static IR drop from those
pins, with ideal supplies there, is as follows:

- VDD: 1.70% (11.9 mV) at a clock leaf buffer at (189.8, 250.8) um, within the specification's 2.5%.
- VSS: 1.77% (12.4 mV) at a clock buffer at (129.1, 188.5) um, within 2.5%.

These are run 009's figures, with the row end straps of the grid. Run 008 dropped 2.24% on VDD and 2.90% on VSS.
Run 009's power at the workload is 301.4 mW; the table gives run 008's breakdown.

The chip's grid above the M9 pins adds its own drop, so the chip's budget must allow for both levels.


Keep-out and layers
===================

- The TSV keep-out takes no cells, macros or wires on any layer, the power grid included. The abstract carries it as
  an obstruction on every layer, and chip-level wiring must stay out of it too.
- Signals use M1 to M7, and M8 and M9 carry power.
- The pins are on M4 to M7: lanes on the south edge (M5), flit links on the north edge over the column above the
  keep-out (M5, M7), and APB, clocks, resets and scan on the west edge (M4, M6).


Test
====

- The block has two modes, func and shift, set by ``test_mode`` and ``scan_en`` as the specification gives in
  section Modes. Both inputs are static in each mode. There is no capture mode.
- In shift mode every domain runs on ``scan_clk`` (10 ns), the reset synchronizers hold their outputs inactive and
  every clock gate is open.
- ``scan_in`` and ``scan_out`` carry ``17 + LANES`` chains, each within one clock domain. Run 008 has 32,388 scan
  flops in 25 chains: 16 on ``core_clk``, one on each ``rx_clk[i]`` and one on ``pclk``. The chain numbering is in
  the specification, section Scan.


Constraints
===========

There is one SDC per mode, func and shift, each on a common part.

- func creates ``core_clk``, one clock per lane (``rx_clk0`` upwards) on the ``rx_clk[i]`` ports and ``pclk``,
  holds ``test_mode`` and ``scan_en`` at 0, and sets the port budgets above.
- shift creates only ``scan_clk``, holds ``test_mode`` and ``scan_en`` at 1, and times every port against
  ``scan_clk`` with 4.0 ns outside the block.
- Every crossing between clocks is bounded by a maximum delay without the clock latency, and its hold check is
  removed. There are no clock groups and no blanket false paths. Every exception carries its reason in the file.

The SDC handed off stands alone, with the budgets written as numbers and the clocks propagated as built.


Views
=====

``make views`` writes every view from the final routed database into ``build/views``. The views that an integrator
reads are also committed under ``views/``, and sign-off's rebuilt check compares each of them with the one just
built. The GDS, the netlists and the SPEF files are built only. The Gray-bus report and the latency measurements go
with the views, as Gray pointer buses of run 020 and NAK turnaround and replay start of run 020 in the runs folder
(``make gray-report`` and ``make latency-report``). NAK turnaround is 11 cycles and replay start 13 on every lane,
against limits of 14 and 18, on the RTL and on the final netlist alike.

.. list-table::
   :header-rows: 1
   :widths: 18 34 48

   * - View
     - File
     - Contents
   * - Layout
     - ``build/views/ogma_llr.gds``
     - The merged GDS of the finish stage, fill included
   * - Netlist
     - ``build/views/ogma_llr.v``
     - The routed netlist without fillers, decap cells and taps
   * - Physical netlist
     - ``build/views/ogma_llr_physical.v``
     - Every cell, fillers, decap cells and taps included, with the supply connections
   * - Parasitics
     - ``build/views/ogma_llr_SS.spef``, ``_TT``, ``_FF``
     - Extracted by the place-and-route tool with the kit's rules (``rcx_patterns.rules``). The kit has a single
       set of rules, so the three files hold the same extraction.
   * - Constraints
     - ``views/ogma_llr_func.sdc``, ``views/ogma_llr_shift.sdc``
     - The mode's SDC with the common part in one file. It sources nothing, names the register whose clock pin
       the ``core_clk``, ``pclk`` and ``scan_clk`` budgets count from, and propagates the clocks.
   * - Abstract
     - ``views/ogma_llr.lef``
     - 417.312 by 260.82 um. 1,118 signal pins on the die edge (M4 to M7) and VDD and VSS on the M9 straps. M1 to
       M8 are obstructed over the whole block, and the TSV keep-out on M1 to M9 and the bump layer.
   * - Timing model
     - ``views/ogma_llr_SS.lib``, ``_TT``, ``_FF``
     - Functional mode: setup and hold of every input against its clock, clock-to-output delays over the load,
       clock tree delays, pulse width and period

The SDC's reference register is the one whose clock arrival lies nearest the mean of its clock at SS, TT and FF
together. Its pin name and the three means stand at the head of the file, so a chip-level run can check that
its own tree keeps that register near the mean. On run 008's final layout at SS, OpenROAD read the same worst
hold slack (20.7 ps) through the functional view SDC as through ``constraints/func.sdc``, and a worst setup slack
0.8 ps better (1.8 against 1.0 ps), because the mode's own file takes the register nearest the mean at SS alone.

Each timing model is written in a session that loads its corner alone, because with several corners loaded every
model takes the slow clock-to-output. It is written from the functional SDC without a driving cell on the clock
ports, which the model would count into every arc, and without the block's OCV derates and clock uncertainty, since
the chip applies its own to the model's arcs. The model leaves out exceptions with ``-to`` or ``-through``. On this
block those bound only paths between clocks inside the block, so no port arc depends on them. The reset inputs
have maximum-delay bounds in the SDC and no clock, and there is no model of shift mode. Each clock-to-output arc
comes as two timing groups. The one with ``sdf_cond : "1'b1"`` holds the early delays and the other the late ones,
so a timer that reads both takes the early delays for hold and the late ones for setup.

Checks of the views
-------------------

``make check-views`` holds the committed views to the final layout:

- For each corner, the worst setup and hold slack at every port is taken twice in OpenROAD, on the flat layout
  with the corner's SPEF and on a wrapper that holds the model alone. Both runs take the clocks and case analysis
  of the functional view SDC, give each budgeted port its clock with no delay outside, and leave out derates,
  uncertainty and exceptions, as the model does. This covers the port-to-register and register-to-port arcs, and
  a path from port to port wherever it sets a port's worst slack. The model holds no port-to-port arc.
- Through the model a slack may read at most 2 ps better than flat and at most 5 ps worse. A model that reads
  better can hide a miss at the chip, so that side is held to what the two timers' interpolation leaves (at
  most 0.4 ps on run 008). One that reads worse only costs margin, and 5 ps is under 1% of the core period.
- The abstract's size, every pin's layer, side and position against the final DEF, the supplies on M9 alone, and
  the obstruction of M1 to M7 and of the keep-out.

``make check-views-bad`` gives the check an SS model whose ``core_clk`` arrives 25 ps late, as a driving cell on
the clock port would make it, and an abstract with one pin moved to M7, one to the north edge and one 0.144 um
along its edge. Both must fail.

Each data input meets one buffer, and the layout keeps that buffer near its pin (port-wire stage), because the
model holds the port's wire as a lumped load on the pin, which a long wire turns into optimism for hold. On run 016
the ``link_in_data`` buffers stood 29 to 61 um from their pins, and the models read their hold slack up to 3.36 ps
better than flat timing. The table gives run 020's figures, with run 019's in brackets. A positive figure means
that the model reads a slack better than flat timing. On run 020, 34 slacks at SS read worse than the tolerance,
all in the ``rx_clk[7]`` domain: the hold slack of ``rx_data[224]`` to ``rx_data[255]`` and ``scan_in[23]`` by
5.24 to 5.42 ps and the setup slack of ``scan_out[23]`` by 6.09 ps. The check fails there, and the miss is listed
under Open items.

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 22 22

   * - Corner
     - Slacks compared
     - Model better, at most
     - Model worse, at most
     - ``psel``, ``penable`` hold
   * - SS
     - 2,154 at 1,095 ports
     - +1.27 ps (+1.17)
     - -6.09 ps (-4.51), 34 beyond -5 ps
     - -3.41 ps (-3.56)
   * - TT
     - 2,154 at 1,095 ports
     - +0.56 ps (+0.53)
     - -4.90 ps (-3.17)
     - -2.22 ps (-2.33)
   * - FF
     - 2,154 at 1,095 ports
     - +0.49 ps (+0.39)
     - -4.26 ps (-2.62)
     - -1.64 ps (-1.75)

The 36 slacks not compared belong to the unread inputs (``paddr[1:0]``, ``pwdata[31:16]``), which reach no timed
end in either view. Clock, reset and mode inputs carry no budget and are not compared.

On run 008's layout every register-to-port setup slack read 1.8 to 3.3 ps worse through the model, and every
other input's hold slack 0.5 to 2.9 ps worse. Both fit a clock that arrives later in the model. The
place-and-route tool's timer, which writes the model, put the clock pin of ``u_tx_striper.link_in_credit`` 2.3 ps
later than OpenROAD at SS (371.6 against 369.4 ps), with the same data path delays.

Up to run 011 the hold slack of ``psel`` and ``penable`` read 11 to 22 ps worse through the model than flat, more
than the 5 ps allowed: the model's writer timed the AO32x1 in front of ``u_csr_apb.busy``, whose two B inputs
shared one net, at 26.6 ps at SS, where OpenROAD took 45.0 ps. On run 013 (run 012's netlist) they read within
2.6 ps, and the check passes at every corner. The cause of the change was not traced.


Full resets and the far end
===========================

Each engine keeps an incarnation number that a core reset steps and only a full reset (``presetn`` with
``core_rst_n``) clears. An engine that sees INIT flits which only a reset far engine sends, more than 256 core
cycles after it recorded that engine or last heard from it, starts a new session (Ogma-LLR specification, section
Link start and sessions). A full reset of one engine while the other runs therefore brings the link up again
without a reset of the other engine, in a new session, and so do core resets that the other engine did not hear.
After a full reset, power-up included, an engine cannot trust an INIT that echoes its incarnation and starts one
more session first, so link start takes about 300 core cycles longer than after a core reset.

A full reset returns the incarnation to 0, and 16 core resets or restarts bring it round, so each engine also
keeps a 32-bit life mark that no reset clears and that steps by one at every core reset, full reset and restart.
INIT carries it, so flits of an engine's earlier life cannot enter a session of its present one, however long the
fibers and whatever that life was doing. A full reset needs no care from the chip, at any point of link start. Two
lives of one engine share a mark only after 2^32 lives within one power-up.

No reset clears the life mark, so a four-state simulation of the chip starts it unknown, and the mark bits and CRC
of every INIT on ``tx_data`` stay unknown. Give the mark's 32 registers (``u_csr_apb.life_mark``) a value at time 0,
as for any register without a reset, or the far engine in such a simulation will take no INIT. The latency
report's runs force it to a value from time 0 until eight core cycles into the first core reset
(``scripts/mark_init.py``).


Open items
==========

``make signoff`` ran whole on run 020 at commit 752e8ee and ended with exit 2 (run 020 record). The sign-off command
gave SIGNOFF PASS, and two own checks failed. Both misses stand in ``signoff/pending``:

- The clock check gives ``core_clk`` 60.6 ps of skew at SS on sign-off's extraction, over the specification's
  60 ps, from the clock pin of reorder bank 4's SRAM to a receive-lane register, with 379.5 ps of insertion against
  380 ps (Clocks).
- The view check at SS finds 34 port slacks of the ``rx_clk[7]`` domain that read 5.24 to 6.09 ps worse through the
  timing model than in flat timing, beyond the 5 ps allowed (Checks of the views). Through the model those slacks
  read worse, not better, so the model costs the chip margin there and hides no miss.

Run 019 (commit 089f240) is the last layout on which ``make signoff`` ended with exit 0. The sign-off bench's run
time, 61 s against the 40 s target, stays a miss.
