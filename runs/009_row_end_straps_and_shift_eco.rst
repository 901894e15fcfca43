Row end straps and the shift-mode ECO at their causes
=====================================================

This run keeps run 008's RTL, netlist, placement and clock trees, and changes the two stages that missed in run
008's sign-off: the power grid at the row ends and the routed ECO in shift mode. The same session ran the first
whole ``make signoff`` from a clean checkout, on commit 9851138, which rebuilt run 008's layout exactly (its tree
stage database is byte for byte run 008's). That run is the starting point of the figures below.

Whole sign-off of run 008's layout
----------------------------------

``make signoff`` at commit 9851138, with ``build/`` linked to an empty cache folder, took synthesis to GDS in
42 minutes and started the whole ``signoff run`` (six cores). After 8,601 s the machine ran out of memory and
stopped the command (the kernel's out-of-memory killer took its 11 GB process). Three ``--only`` runs of this
run's layout had been started beside it, so the whole run had less room than the machine has. No figures were
recorded, and the own checks did not run.

Before it stopped, 20 checks passed: lock, design, size, structure, bench (21 of 21), equiv, coverage, grid,
placement, gatesim (16 of 16), mutants, rtl, crossings, lvs, macros, drc (227 of 1,134 windows), power (302.6 mW),
electrical, parasitics and corners (11 of 11, the first time on this layout). Two were open on their pending rows:

::

    fail hold/shift/SS: -0.005355 ns (at least 0), scan_in[24] to u_csr_apb.u_core_reset_in_pclk.stage1$_DFF_P_/SI
    fail hold/shift/FF: -0.003215 ns (at least 0), g_lane[3].u_rx_lane.g_entry[7].data[24]$_DFF_P_/QN to
      g_lane[3].u_rx_lane.word_data[24]$_DFFE_PP_/D
    fail drop/VSS: 2.8951 % (at most 2.5), 20.3 mV at clkbuf_leaf_13__062964_ (36.504, 200.88)

Clocks, routing, antenna and the checks that come after them did not finish. The times give the patience that a
whole run needs: lvs ended at 4,461 s, drc at 6,797 s and ir at 8,601 s, with clocks and routing still running.

Row end straps
--------------

The worst drop of runs 007 and 008 sat at a row that ends at a macro halo or the keep-out, up to 5.4 um past the
last M5 strap of its net, with clock leaf buffers at its end. A survey of the grid (``flow/trials/ir_row_ends.tcl``)
found 29 of 56 such columns more than half a pitch past their last strap, up to 5.31 um.

The grid now draws the in-between M5 straps of a 2.7 um grid and keeps each only over the rows that end beyond it
with no other strap of its net in between (31 pieces, 2,510 um of M5, against 36,984 um for the full 2.7 um grid).
Drawn before placement, the straps changed the placement enough that the tree stage's hold repair padded the channel
between reorder banks 0 and 1 with three times run 008's hold cells, and detailed routing left 596 markers there.
Run 008's grid on that placement left 517, so the placement was the cause. The straps are therefore drawn in a grid
stage of their own after the clock trees (``flow/grid_ends.tcl``), which rips up the supply wires and draws the
whole grid again with the same script (``flow/power_grid.tcl``). The first grid stage gives the same DEF as before.

Shift-mode ECO
--------------

The port budgets count from the register nearest the mean clock arrival, which the SDC picks when it is read. The
routed ECO read its SDC before extraction, so in shift mode it took another register (439.1 ps early arrival at SS,
against sign-off's 415.5) and read the scan_in[24] path at +13.3 ps where sign-off read -5.4. The ECO now extracts
first and then reads the SDC, and run 009 kept 3 ps of hold in hand in both modes.

The elastic-buffer read of lane 3 failed at FF because the lane trees ended 78 to 91 ps ahead of the core tree on
scan_clk once routed, while the tree stage had balanced them on estimates. Padding at the data pin broke functional
setup on the same stretch. In shift mode the ECO now measures each tree on extracted wires and adds BUFx4 stages
ahead of the clock mux's scan_clk pin of every tree more than 15 ps ahead of the core tree. It also locks registers
and clock gates during its repair, so that the repair can no longer stretch leaf clock nets. The eleven-buffer line
of the pclk mux stays: without it 63 shift-mode ends miss hold by up to 218 ps (``flow/trials/shift_hold.rst``).

Run 009
-------

Flow at commit 2b653c9. The placement and tree stage databases are those of the whole run above (run 008's); the
new grid stage, routing, the ECO, finish and the GDS merge ran in ``/var/cache/ogma-r009``. Sign-off ran in three
``--only`` groups.

Sign-off's groups on run 009 (``/var/cache/ogma-r009/so-a`` to ``so-c``): routing (6 of 6, 2,736 s), lvs,
drc (3 of 3), grid, placement, macros, power, electrical (13 of 13, worst slew 0.279 ns at SS) and parasitics pass.
The ir group's only miss is its pending row, under which nothing fails any more, and the slack check passed 41 of
43 items:

::

    fail pending/hold/shift/SS: nothing fails under the pending row ogma_llr:slack:hold/shift/SS: remove the row
    fail hold/shift/FF: -0.000826 ns (at least 0), u_csr_apb.hold_write$_DFFE_PP_/QN to
      u_csr_apb.access_write$_DFFE_PP_/D; 1 of 68898 endpoints miss, by 0.000826 ns in all
    figures: period_ns=0.66667 setup_slack_ns=0.014287 hold_slack_ns=-0.000826

::

    drop/VDD: 1.7014 % (at most 2.5), 11.9 mV at clkbuf_leaf_4__036638_ (189.81, 250.83)
    drop/VSS: 1.7729 % (at most 2.5), 12.4 mV at clkbuf_6_1__f__062964_ (129.06, 188.46)
    pending/drop/VSS: nothing fails under the pending row ogma_llr:ir:drop/VSS: remove the row

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 008
     - Run 009
   * - static drop, VDD and VSS
     - 2.24%, 2.90%
     - 1.70%, 1.77%
   * - setup, func SS
     - +1.5 ps
     - +14.3 ps
   * - hold, func, worst corner
     - +6.2 ps (FF)
     - +0.0 ps (FF, reorder bank 4's SRAM write data)
   * - hold, shift SS
     - -5.4 ps (scan_in[24] to the pclk chain)
     - +11.5 ps
   * - hold, shift FF
     - -3.2 ps (lane 3's word read)
     - -0.8 ps (u_csr_apb.hold_write to access_write)
   * - cells added by the shift and functional ECO rounds
     - 4,217 and 18
     - 669 and 20
   * - hold cells in the final layout (``make hold-cells``)
     - 16,840
     - 8,925
   * - cells, fillers and taps aside
     - 134,239
     - 126,854
   * - detailed-route markers, final
     - 0
     - 0
   * - power at the workload
     - 302.6 mW
     - 301.4 mW
   * - core_clk insertion and skew at SS (own clock check)
     - 463.4 ps, 157.2 ps
     - 461.6 ps, 155.3 ps

The own checks on run 009 with sign-off's extraction: equivalence of the final netlist to the RTL (exit 0), the
floorplan and scan targets, scan shift through 25 chains, the four-state reset run on RTL and netlist, latency
(11 and 13 cycles on RTL and netlist), SLVT 10.57%, the Gray buses (at most 334.5 ps and 100.2 ps) and every
rx_clk and pclk tree pass. The core_clk tree fails as in run 008, and the view check fails on psel and penable
(``signoff/pending``).

The ECO's timer read the shift-mode crossing at FF as met with 3 ps in hand, where sign-off reads -0.8 ps, and the
SRAM write data pins end at 0.0 ps. Run 009b repeats the ECO with 6 ps in hand on run 009's routed database (flow
of commit e599f8a, in ``/var/cache/ogma-r009b``): 1,234 and 24 cells added, 0 markers. Its slack group had not
finished when this record was written, so the flow keeps 3 ps and gives run 009's layout.
