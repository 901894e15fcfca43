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

- GDS of the routed block.
- LEF abstract with pins, obstructions and the keep-out.
- Liberty timing model at the slow, typical and fast corners, each written in a session of its own.
- Netlist and SPEF of the routed block.
- The SDC of each mode, as above.
- The Gray-bus report (datapath delay and bit-to-bit spread of every pointer bus) and the latency measurements.

All are built by the project's make flow from the routed database. Sign-off compares each with that database.
