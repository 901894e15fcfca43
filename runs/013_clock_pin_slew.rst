Clock-pin slew at TT and the first signed-off layout
===================================================

Run 013 carries run 012's RTL (commit 7b516b7) and its routed database unchanged, and adds one stage between
routing and the ECO rounds: the clock-pin slew stage at TT (``flow/clock_slew.tcl``, commit 3a88434, in the make
include from 7f7d57c). The ECO rounds, the finish stage, the GDS and the views ran again on its result. ``make
signoff`` ran whole on it at commit 7cfa449 and gave SIGNOFF PASS.

The open item of run 012
------------------------

Run 012's whole sign-off left one item open: 30 register clock pins of reorder bank 6 read up to 64.8 ps at TT,
against the 60 ps of sign-off's clocks check. A reading of run 012's final layout with sign-off's TT extraction
(OpenROAD's timer, TT libraries, the functional SDC) found all 30 on one leaf net, ``clknet_leaf_7__037185_``,
behind a clock gate. Its BUFx8 driver stood at (399.1, 170.6) um, and its 30 registers within 4 x 6 um around
(375.5, 206.5) um, 58.7 um away along the rows and columns. The driver's own output slew was 18 ps, so the slew
came from the wire. Giving the driver larger sizes on run 012's routed database, one round each, brought the
worst pin from 66.7 ps (the stage's own extraction) to 63.5, 62.3 and 59.7 ps at BUFx10, BUFx12 and BUFx16f: too
little. Moved to the centre of its registers, the same BUFx8 brought every pin of the net under 54 ps.

The stage
---------

The stage loads TT alone on extracted wires and finds every register clock pin over 54 ps (sign-off's 60 ps less
10%). A driver that stands more than 10 um from the centre of its sinks is moved there first, and any other is
given the next larger buffer of its flavour, round by round; each round is legalized with every other cell
locked and routed incrementally. It stops with an error if a pin stays over 60 ps.

On run 012's routed database it took one round in 29 s: one buffer moved 58.7 um, none resized. Detailed
routing of the touched nets started at 37 markers and ended at 0. Clock gates and SRAM clk pins over 60 ps are
reported and left alone: two clock gates of receive lanes 6 and 7 (67.8 and 66.1 ps) and the SRAM clk pins of
reorder banks 6, 7, 5, 4 and 0 (127.5 to 69.8 ps). Sign-off's clocks check judged neither on run 012: its count of
32,948 clock pins is the tree's 32,972 less the 24 SRAM clk pins, and it named a register at 64.8 ps while the
slowest clock gate read 67.4 ps on its extraction. A trial that let the stage repair clock gates too moved four
of their drivers, and after two more rounds of sizes three of their nets still read 58.4 to 63.4 ps; the trial
stopped at a BUFx24 with no larger size and is not kept.

The ECO rounds then added 872 cells in shift mode and 26 in functional mode, as on run 012, and met setup and
hold at both corners on their own extraction. Stage times at eight threads: clock slew 29 s, shift ECO 59 s,
functional ECO 93 s, finish 33 s, GDS 24 s.

Sign-off
--------

The first start of ``make signoff`` failed at once in sign-off's rebuilt check: the committed timing models
differed from the new ones in the core_clk constraint (by 3 to 8 ps). The views were committed again (7cfa449)
and ``make signoff`` ran whole at that commit, ``-j 6``, from 04:14 to 06:44 (2 h 30 min for the command), and
wrote ``runs/signoff.csv``::

    PASS  slack        42 of 42 items passed, 3607 s
    PASS  clocks       37 of 37 items passed, 8846 s
    SIGNOFF PASS ogma_llr: 29 passed; not applicable: frozen, antenna, levels, faults, record

- Every check passes: lock, rebuilt (6 of 6), size, placement, design, structure, grid, equiv, crossings, lvs,
  bench (25 of 25), coverage (99.85% of lines, 99.63% of branches), macros, power (306.5 mW at TT), electrical
  (13 of 13; worst slew 0.287 ns at SS), parasitics, slack (42 of 42), corners, rtl, ir (VDD 1.74%, VSS 1.58%),
  routing, gatesim (24 of 24, each from seeds 1 to 3 and all ones), drc (227 windows, 0 violations), exceptions,
  clocks (37 of 37), constrained (19 of 19), sdc (30 of 30), mutants and goals.
- Slack: worst setup +9.3 ps (func SS, ``link_in_data[44]`` to ``u_tx_striper.input_data[44]``), +102.4 ps at TT
  and +149.0 ps at FF; worst hold +3.1 ps (shift FF), +3.2 ps in func at FF.
- Clock-pin slew at TT: 52.9 ps at most, at ``u_reorder_buffer.g_lane[7].payload[21]``, 0 of 32,948 pins over.
- Mutants: 29 of 30 in the whole draw and 18 of 20 in control logic; the survivors are the three of
  ``tb/README.rst``.
- The bench check notes that its runs took 61 s in all, against the 40 s goal (run 012: 51 s).

Own checks
----------

``make signoff`` runs the own checks after the sign-off command. On this layout:

- eq-final: the final netlist is equivalent to the synthesized one.
- SLVT share 13.26% of 143,495 standard cells (6.06% in the synthesized netlist), as on run 012.
- Gray buses: at most 281.7 ps of delay and 44.2 ps of spread on the 24 buses at SS and FF.
- Clocks: ``core_clk`` misses the specification at SS, 475.9 ps of insertion against 380 and 106.1 ps of skew
  with the SRAM pins against 60, the same figures as run 012, since the moved leaf buffer is at neither end; at
  FF 313.4 and 55.7 ps; every ``rx_clk`` and ``pclk`` passes (rx_clk 216.2 to 291.1 ps, skew 4.3 to 17.6 ps at
  SS). The row stays in ``signoff/pending``, and the clock check makes ``make signoff`` end in an error.
- Scan shift through 25 chains in 1,990 cycles on the final netlist, netlist latency 11 and 13 cycles, OpenROAD's
  routing rule check 0 markers, the four-state reset run with no control output unknown on RTL and netlist, and
  every bad case refused.
- The view check passes at SS, TT and FF: through the models the hold slack of ``psel`` and ``penable`` reads at
  most 2.54 ps worse than flat timing, where run 011's models read up to 20.7 ps worse, and the pending row for
  it is removed.
- Hold cells: 20,610 (6,226 at SRAM inputs, 2,344 at RX inputs, 7,509 in shift mode, 4,531 other).
- Floorplan check (run 012's placement, which this run keeps): every item passes, 64.94% utilization.
- ``make lanes6``: BENCH PASS at ``LANES`` 6.

``make signoff`` ended at 09:02 with an error from the own clock check alone (``check-clocks-slow-func`` and
``-shift``). The Gray-bus and latency reports in ``runs/`` were written again afterwards with ``REPORT_RUN="run
013"``; a first try that ran beside ``make signoff``'s own report step lost its fast-corner log to it and was
discarded.
