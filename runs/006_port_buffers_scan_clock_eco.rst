Port buffers, one lane tree window, scan clock balancing and the routed ECO
==========================================================================

This run takes the frozen RTL (1429267, synthesis of run 004) through the flow of commit f3e935b and one whole
``signoff run`` on the final layout. It answers the misses of run 005 that the layout can mend: ports without a
buffer, the RX input registers on an early tap (review case S5), hold on the crossings in shift mode, the last
hold misses at FF and the scan enable slews.

What changed
------------

- Placement puts a buffer on every data port. After the tree, each clock port drives one strong buffer ahead of
  its clock mux, in place of the three that the tree builder had put there.
- The RX input registers stay on their lane tree, so each lane is built to one arrival window.
- A new stage after the tree balances the trees for ``scan_clk``: each mux's ``scan_clk`` input gets a line of
  buffers, sized by measured arrivals over up to six rounds, so that every tree's mean flop arrival lies within
  15 ps of the latest tree at SS in shift mode.
- The scan enable tree is buffered again after hold repair and kept from later repairs.
- Two ECO runs on the routed design, shift mode first and functional mode last, repair on extracted wires and
  route only the touched nets.

Results
-------

Figures are the place-and-route tool's, on placement estimates for the tree and on its own extraction after
routing, unless a line names sign-off.

=====================================  ===========================  ===========================
figure                                 run 005                      run 006
=====================================  ===========================  ===========================
rx_clk skew per lane, SS (estimate)    132 to 164 ps                44 to 52 ps
rx_clk flops, SS (estimate)            64 to 319 ps                 187 to 267 ps
core_clk leaf buffers, median, SS      409 ps                       411 ps
SRAM clock pins, SS (estimate)         328 to 422 ps                324 to 431 ps
shift mode, flop arrival per tree      not balanced                 482 to 509 ps (was 159 to 512)
hold cells at the tree (SRAM, RX)      1,006, 692                   449, 1,790
hold cells in the shift ECO            none                         714
router violations                      0                            0
setup and hold after routing, SS/FF    -3.6 ps, -3.2 ps             met at both
std cells, fillers and taps aside      139,518                      130,790
=====================================  ===========================  ===========================

The lane trees now meet the 60 ps skew limit on placement estimates, but at 187 to 267 ps they are far later than
the 45 to 95 ps window that the specification plans. The RX input hold is padded instead (1,790 hold cells). The
core tree is unchanged: 13 to 15 buffer levels put its registers near 410 ps and the gated branches up to 475 ps,
against 380 ps. That needs the own trunk of the specification.

In shift mode the ``scan_clk`` wire to the lane muxes on the south edge is long, so the trees' mean flop
arrivals first spread from 159 ps (APB) to 512 ps (lane 6). The lines took 0 to 10 stages: 10 on ``pclk``, up to
4 on a lane and 1 on ``core_clk``. Shift hold after the stage was -57.5 ps at SS on 120 ends and -87.2 ps at FF
on 449. The shift ECO padded them with 714 hold buffers and left setup and hold met. The functional ECO found
nothing to repair.

A trial with the scan enable tree rebuilt by location in three levels (12, 48 and 144 um bins, 1,288 cells) did
not route. Detailed routing ended with 1,749 violations after 20 iterations, 1,460 of them in one 40 um window at
the channel between reorder banks 4 and 5, and the ECO's route did not mend them. That trial was withdrawn. The
held-input repair leaves nets of 20 to 30 SE pins over up to 200 um behind single small cells, and the slew on
them is still the largest electrical miss.

Sign-off
--------

``signoff run signoff/ogma_llr.toml`` on a clean checkout of f3e935b with this layout (both modes, SS, TT and
FF), as far as it had printed when this record was written:

::

  PASS  size, design, structure, bench, coverage, equiv, placement, grid, gatesim, lvs, crossings, drc, rtl,
        macros, power, parasitics, corners
  OPEN  mutants      1 of 2 items passed (testbench of f3e935b: 23 of 30)
  OPEN  electrical   7 of 13 items passed
          fail slew/func/SS: 669 pins over; worst u_csr_apb.crc_error_q[6]$_DFF_P_/SE 1.187 ns (at most 0.32)
          fail slew/func/TT: 177 pins over;  fail slew/func/FF: 107 pins over (the same in shift)
  FAIL  slack        42 of 43 items passed
          fail pending/*: nothing fails under the pending row ogma_llr:slack: remove the row
  N/A   antenna      the kit has no antenna rules

The remaining checks of the whole run (clocks, sdc, constrained, exceptions, ir, routing and goals) had not
printed when this record was written.

Every setup and hold item passes, in both modes at every corner. The worst paths of the reports:

================  ==============  ==============  ==============  ==============
mode and corner   setup run 005   hold run 005    setup run 006   hold run 006
================  ==============  ==============  ==============  ==============
func SS           +0.5 ps         +6.3 ps         +8.5 ps         +10.9 ps
func FF           +163.3 ps       -10.9 ps        +159.0 ps       +2.1 ps
shift SS          +280.2 ps       -188.0 ps       +266.5 ps       +9.3 ps
shift FF          not read        not read        +415.0 ps       +1.4 ps
================  ==============  ==============  ==============  ==============

The slack check fails only because its pending row, written for run 005, now has nothing under it; the row is
gone from ``signoff/pending``. Every port now has a buffer, so the electrical check fails on slew alone: 600 SE
pins and the buffers of the scan enable tree, five logic pins and one repair buffer at up to 0.332 ns. The
worst slew is higher than in run 005 (1.187 against 0.598 ns), since the tree is now kept from the later repairs
that had strengthened parts of it.

The functional checks were also run on the testbench of commit 7d4843a with ``--only
lock,design,bench,coverage,mutants`` (build/signoff-function006): bench 21 of 21 items, coverage 99.83% of lines
and 99.80% of branches, mutants 30 of 30 over all modules and 18 of 20 in control logic. The two survivors (103
and 109) are, by reasoning from the RTL, unable to change any pin; that is not a proof.

Sign-off's routing check, run alone on the same layout (``--only routing``), passed 6 of 6 items in 35 minutes.

Own checks
----------

On the final netlist and DEF, with sign-off's extraction (SS.spef, FF.spef) where parasitics are needed:

- equivalence of the layout netlist to the RTL (scan_en = 0, scan outputs removed): EQUIVALENT;
- scan shift: SCAN PASS, 25 chains, 1,955 shift cycles;
- latency: NAK turnaround 11 and replay start 13 cycles on the RTL and on the final netlist;
- SLVT share: 13,680 of 130,790 standard cells, 10.46%;
- Gray buses: all 24 pass at SS and FF, worst delay 297.4 ps and worst spread 34.4 ps (SS);
- clocks, func: every rx_clk passes (insertion 223 to 256 ps, skew 4.4 to 14.0 ps at SS; 146 to 180 ps and 6.8
  to 15.4 ps at FF), pclk passes, core_clk fails (insertion 478.2 ps and skew 125.1 ps at SS, 313.2 ps and 68.6
  ps at FF, SRAM pins included);
- clocks, shift: the check gets no arrival at registers behind clock gates (19,944 on core_clk, 264 a lane), so
  it fails there as in run 005; the figures it does give are within 60 ps of skew for every tree.

Not run or not judged
---------------------

- The own routing rule check was stopped during its second pass, because memory ran short beside the whole
  sign-off. Its first pass found 269 raw markers against 252 on run 005, before the tile-edge filter. Sign-off's
  own routing check passed on this layout.
- The functional checks of the whole sign-off used the testbench of commit f3e935b.
