Session rules, a full global route and the scan clock walk
===========================================================

Run 012 carries the RTL of the session rules (commit 7b516b7) from synthesis to GDS: staleness of an INIT judged
by a 256-cycle settle window as well as by its incarnation, ``peer_stage``, the restart that steps our own
incarnation, rule 1 with the ``unheard`` count, and the sticky ``next_behind`` flag of each receive lane. The flow
gained three changes on the way, each found by a stage of this run, and a fourth that serves sign-off.

Synthesis
---------

Synthesis gave 100,339 cells (run 010's netlist: 100,545), 6.1% SLVT, with the clock estimated 108 ps short
(run 010: 68 ps) on a path into the APB counters. Placement repair met it: +12.7 ps at SS after placement
(run 011: +15.5 ps).

Detailed routing that did not converge
---------------------------------------

The first pass ended detailed routing at 1,248 markers after 20 iterations, 86% of them at the foot of the
12 um channel between reorder banks 4 and 5 (x 292.5 to 304.5 um, y 175 to 190 um), and the ECO's routing did
not bring them down (1,511 at its fourth iteration), so the run was stopped there.

The route stage's global route after the repairs is incremental. It reroutes only the nets of cells that
legalization moved and the nets around their overflow::

    [INFO GRT-0752] Incremental routing of 2 nets left an overflow of 2512. Rerouting them with the nets around the congestion, in up to 50 passes.
    [WARNING GRT-9014] 1 gcell edges have more wires than free tracks. Detailed routing has to find their way.
    [INFO GRT-9011] Tightest area (304.4, 176.7) ... 150%

Run 011 had passed the same step only because its update happened to reroute every net. The new netlist had also
moved the payload registers of receive lanes 6 and 7 west (mean x 363 to 318 um), and about 92 of their nets now
crossed the mouth of that channel, against 3 in run 011. The route stage now routes the repaired design once
more in full (``flow/route.tcl``). On the same database that left no overflow and put the tightest spot at 124%,
in the bank 6 and 7 channel, for 8.5 s more. Detailed routing then ended at 0 markers in 605 s.

Shift hold cells on a functional path
--------------------------------------

The second pass routed clean, but the finish stage read -231.5 ps of setup at SS on 126 ends, all in lane 0's
elastic buffer read (``rd_index`` to ``word_data``), behind a chain of eight BUFx4 hold cells that the shift ECO
had added. The tree stage's setup repair had put five INVx4 cells (``rebuffer36676`` to ``rebuffer36680``) on
the ``scan_clk`` net ahead of seven of the ten clock muxes. The scan clock stage and the ECO found the muxes by
walking through buffers only, so both took the first inverter for a mux. They balanced three trees instead of ten
(shift hold at SS -213 ps after the stage), and the shift ECO's hold repair then padded paths that functional
mode shares. Both walks now pass buffers and inverters, stop on a mux that would take ``scan_clk`` inverted, and
stop unless they find one mux for each of ``LANES`` + 2 clocks. The third pass, from the scan clock stage on,
balanced all ten trees and met setup and hold in both modes.

Finish
------

The finish stage now fills the gaps with decap cells first and plain fillers only for the rest (185,036
spacers in place of about a million on run 011). The final database shrank enough for sign-off to run several
layout sessions side by side.

=========================================  =====================  =====================
stage                                      run 011                run 012
=========================================  =====================  =====================
setup after placement, SS                  +15.5 ps               +12.7 ps
hold cells of the tree stage               9,067 (cap)            9,254
setup after the tree stage, SS             -8.4 ps, 3 ends        -56.9 ps, 14 ends
setup after repair on global routes, SS    -29.9 ps, 61 ends      -16.4 ps, 4 ends
detailed route markers                     0                      0
ECO cells, shift then func                 488 and 22             872 and 26
ends missed after the ECO, SS and FF       0                      0
=========================================  =====================  =====================

The third pass took 10 minutes from the scan clock stage to the routed database (detailed routing 605 s) and 3
more for the ECO, the finish stage and the GDS, at eight threads.

Verification of the mends
-------------------------

Each new testbench run failed on the RTL before the session rules (commit 8559bc7) on its own check, and passes
on run 012's RTL (seed 1, builds at ``-O0``):

====================================  =============================================================  ==========
run                                   before the mend                                                 run 012
====================================  =============================================================  ==========
farfull, ``LANES`` 8                  far end not running 6,000 cycles after its full reset           pass
farcores                              far end not running after 1 core reset and a full reset         pass
blockfull                             no RESTART of the block after its full reset; with the far      pass
                                      end on the old rules, block not running (LINK_STATUS 0)
lanesheld                             far end not running 8,000 cycles after the lanes' release       pass
lanebehind, ``LANES`` 8               a CONTROL names 3861, which no DATA flit of lane 5 skipped      pass
lanebehind, ``LANES`` 7               a CONTROL names 3581, which no DATA flit of lane 4 skipped      pass
latency ``+closed_lane_error``        no REPLAY of 0 after the far end's NAK (old loss marking)       pass
====================================  =============================================================  ==========

``make lanes-sessions`` passes farfull, farcores, blockfull and lanesheld at every ``LANES`` from 4 to 8 and
lanebehind at 7 (21 of 21, ``-O0`` builds), ``make review-cases`` passes 10 of 10, ``make lanes6`` and ``make
bench-model`` pass. The sign-off bench's twelve runs take 53 s, against 44 s before and the 40 s goal: the shadow
of the block's link control runs on every flit, the corners run now takes the link down and up four times, and
every link start waits one settle window more.

Two weaknesses stand. latency ``+closed_lane_error`` fails with the far end's old loss marking only on the RTL
before the session rules: on run 012's RTL the old marking passes it on seeds 1 to 3, since the link start now
takes a restart and the closed-lane word no longer meets the NAK of flit 0. And the message model still finds two
traces of a full reset while the reset end was still starting (Protocol models, finding 11), which the
specification leaves to a condition on the chip.

Sign-off
--------

``make signoff`` ran whole at commit 7b43716, ``-j 6``, from 22:37 to 00:59 (2 h 22 min for the command, against
more than 4 h 45 min on run 011, which was stopped), and wrote ``runs/signoff.csv``::

    OPEN  clocks       35 of 37 items passed, 6165 s
            fail slew/func/TT: 64.809 ps (at most 60), u_reorder_buffer.g_bank[6].read_data[77]$_DFF_P_/CLK; 30 of 32948 pins over
            fail slew/shift/TT: 64.809 ps (at most 60), u_reorder_buffer.g_bank[6].read_data[77]$_DFF_P_/CLK; 30 of 32948 pins over
    SIGNOFF OPEN ogma_llr (not signed off): 28 passed; open: clocks; not applicable: frozen, antenna, levels, faults, record

- lock, rebuilt (6 of 6), size, structure, design, bench (25 of 25, 51 s of runs), coverage (99.85% of lines,
  99.63% of branches), gatesim (24 of 24, the latency run from all ones among them), equiv, rtl, crossings,
  placement, macros, grid, routing, drc (227 windows, 0 violations), lvs, power, ir (VDD 1.74%, VSS 1.58%),
  corners, parasitics, slack (42 of 42), electrical (13 of 13), sdc, constrained, exceptions and goals: pass.
- Slack at SS, TT and FF: worst setup +8.7 ps (func SS), worst hold +3.1 ps (shift FF).
- mutants: 29 of 30 in the whole draw and 18 of 20 in control logic; the survivors are the three of
  ``tb/README.rst`` that change nothing that is read.
- clocks: the clock-pin slew at TT is open, 64.8 ps at most on 30 pins (run 011's own reading: 97.9 ps on six).
  Every other clocks item passes.
