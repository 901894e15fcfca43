==========================
Ogma-LLR integration notes
==========================

These notes cover what the chip must provide around one Ogma-LLR engine. The ports and registers are specified in
Ogma-LLR ports and registers, and the design in Ogma-LLR specification. The ``LANES`` value of a delivered block can
be read from the ID register.


Resets
======

- ``core_rst_n`` must also reset the protocol layer's side of both flit links, in the same assertion. Both credit
  counts then start at 0 on both sides, and the engine issues the first 16 link_in credits once the reset ends.
- ``pclk`` and every ``rx_clk[i]`` must run while ``core_rst_n`` is asserted, because the core reset reaches the
  APB slave and the receive lanes through synchronizers on those clocks. If the PHY stops a lane clock, that lane's
  ``rx_rst_n[i]`` must be asserted with the core reset and held for its minimum length after the clock restarts.
- Each reset may be asserted and released on its own, in any order. The minimum lengths are given in the
  specification, section Resets, and a shorter pulse may leave the crossings inconsistent.
- A core reset of one engine makes both engines start a new session. The reset engine loses the flits it held,
  and the other engine drops its unacknowledged flits and counts them in its INIT_DROPS. Some of those may already
  have been delivered, so the protocol layers must treat them as possibly lost.


Flit links and credits
======================

The credit rules are in Ogma-LLR ports and registers, section Flit links. At integration:

- The link-in buffer holds 16 flits. Full rate needs the loop from a freed slot, through the credit pulse and the
  protocol layer, back to a flit in that slot to close within 16 core cycles. The engine's own share of the loop is
  3 cycles, one from numbering to the credit pulse and two from ``link_in_valid`` to the earliest numbering. That
  leaves 13 for the protocol layer and the wires.
- The protocol layer must never have more than 63 link_out credits outstanding at the engine (credits given less
  flits received). A 64th sets ERROR_STATUS bit 0 and is lost. For full rate it must give enough credits to cover
  its own loop.
- The flit links run on ``core_clk`` at full rate, one flit per cycle in each direction at ``LANES`` = 8.


Clocks
======

- ``core_clk`` and ``pclk`` come from the chip's balanced trees. ``rx_clk[i]`` comes from the PHY's clock recovery of
  lane ``i`` with its data. ``scan_clk`` comes from the tester and is used in shift mode only.
- Each clock passes a clock mux inside the block, next to its port, so the chip need not mux them for test.
- The periods and relations are given in the specification, section Clocks.


Port budgets
============

The ``core_clk`` and ``pclk`` budgets count from the mean clock arrival at the block's registers, because the chip
balances those trees across blocks. The block's insertion delay is therefore not taken out of them. In exchange every
port register of the block sits within 30 ps of that mean arrival, at every corner, and the timing model states the
port timing from the mean. The RX budget counts from the ``rx_clk[i]`` pin, since the PHY sends data and clock
together.

.. list-table::
   :header-rows: 1
   :widths: 44 16 22 18

   * - Ports
     - Clock
     - Budget outside the block
     - Counted from
   * - ``rx_data`` of lane ``i``
     - ``rx_clk[i]``
     - input, 0.06 ns min, 0.26 ns max
     - the ``rx_clk[i]`` pin
   * - ``tx_data``
     - ``core_clk``
     - output, 0.27 ns
     - mean arrival
   * - ``link_in_data``, ``link_in_valid``, ``link_out_credit``
     - ``core_clk``
     - input, 0.33 ns
     - mean arrival
   * - ``link_out_data``, ``link_out_valid``, ``link_in_credit``
     - ``core_clk``
     - output, 0.33 ns
     - mean arrival
   * - ``paddr``, ``psel``, ``penable``, ``pwrite``, ``pwdata``
     - ``pclk``
     - input, 4.0 ns
     - mean arrival
   * - ``prdata``, ``pready``, ``pslverr``
     - ``pclk``
     - output, 4.0 ns
     - mean arrival

The ``core_clk`` and ``pclk`` ports have no minimum outside delay (0 ns), so their hold is checked against the
mean arrival as well. The PHY retimes ``tx_data``.


Test
====

- The block has two modes, func and shift, set by ``test_mode`` and ``scan_en`` as the specification gives in
  section Modes. Both inputs are static in each mode. There is no capture mode.
- In shift mode every domain runs on ``scan_clk`` (10 ns), the reset synchronizers hold their outputs inactive and
  every clock gate is open.
- ``scan_in`` and ``scan_out`` carry ``17 + LANES`` chains, each within one clock domain. The chain numbering is in
  the specification, section Scan. Chain lengths go with the hand-off.


Constraints
===========

There is one SDC per mode, ``constraints/func.sdc`` and ``constraints/shift.sdc``, and both read the common part in
``constraints/ogma_llr.sdc``.

- func creates ``core_clk``, one clock per lane (``rx_clk0`` upwards) on the ``rx_clk[i]`` ports and ``pclk``,
  holds ``test_mode`` and ``scan_en`` at 0, and sets the port budgets above.
- shift creates only ``scan_clk``, holds ``test_mode`` and ``scan_en`` at 1, and times every port against
  ``scan_clk`` with 4.0 ns outside the block.
- Every crossing between clocks is bounded by a maximum delay without the clock latency, and its hold check is
  removed. There are no clock groups and no blanket false paths. Every exception carries its reason in the file.


Power and keep-out
==================

- The supply pins are on M9. The block's own static IR drop is at most 2.5% per rail from those pins. The chip's
  grid above them adds its own drop, so the chip's budget must allow for both levels.
- The TSV keep-out takes no cells, macros or wires on any layer, the power grid included. The abstract carries it as
  an obstruction on every layer, and chip-level wiring must stay out of it too.
- Signals use M1 to M7, and M8 and M9 carry power.


Views handed off
================

``make views`` writes every view from the final routed database into ``build/views``. The views that an integrator
reads are also committed under ``views/``, and sign-off's rebuilt check compares each of them with the one just
built. The GDS, the netlists and the SPEF files are built only. The Gray-bus report and the latency measurements
come from the own checks (``make checks``).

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
     - The routed netlist without fillers and taps. The layout has no decap cells.
   * - Physical netlist
     - ``build/views/ogma_llr_physical.v``
     - Every cell, fillers and taps included, with the supply connections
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

On run 008's final layout sign-off's rebuilt check passed on the six committed views (``--only lock,rebuilt``),
every pin of the abstract matches the DEF, and the models match flat timing at every port but two. In the table a positive figure means that the model reads a slack better than flat timing.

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
     - +0.38 ps
     - -3.32 ps
     - -21.6 ps
   * - TT
     - 2,154 at 1,095 ports
     - +0.31 ps
     - -2.48 ps
     - -15.3 ps
   * - FF
     - 2,154 at 1,095 ports
     - +0.21 ps
     - -2.35 ps
     - -11.5 ps

The 36 slacks not compared belong to the unread inputs (``paddr[1:0]``, ``pwdata[31:16]``), which reach no timed
end in either view. Clock, reset and mode inputs carry no budget and are not compared.

Every register-to-port setup slack reads 1.8 to 3.3 ps worse through the model, and every other input's hold
slack 0.5 to 2.9 ps worse. Both fit a clock that arrives later in the model. The place-and-route tool's
timer, which writes the model, puts the clock pin of ``u_tx_striper.link_in_credit`` 2.3 ps later than OpenROAD
at SS (371.6 against 369.4 ps), with the same data path delays.

The hold slack of ``psel`` and ``penable`` reads worse through the model than the 5 ps allowed, so ``make
check-views`` fails and the miss stands in ``signoff/pending``. The model's writer times the AO32x1 in front of
``u_csr_apb.busy``, whose two B inputs share one net, at 26.6 ps at SS, where OpenROAD takes 45.0 ps. The model is
pessimistic there, so it hides no hold miss.
