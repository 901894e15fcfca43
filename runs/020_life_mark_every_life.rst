Life mark at every life
=======================

Run 020 lays out the RTL of commit f9652f6 from synthesis to GDS with the whole flow of run 019 (flow 8a033fe,
unchanged). Its one change to the design is the step of the life mark.

The mend
--------

The life mark stepped only in the first core cycle of a full reset. Core resets and restarts step the 4-bit
incarnation too, so 16 of them bring it back to an earlier value while the mark stays the same, and two lives of
one engine then send the same INIT. The message model shows the case (Protocol models, finding 13, run
messages_deaf_start_full_mark): the far end, deaf through 15 core resets of the engine, opens one lane on the
engine's INIT of its new life and another on an INIT of its earlier life, which reads the same.

The mark now steps in the first core cycle of every core reset, in the first core cycle of every full reset
(once where that cycle is also the core reset's first) and at every restart, with the incarnation
(``rtl/csr_apb.sv``). Every life of an engine therefore sends INIT flits with a mark of its own. The
specification's register table, its sections Core reset alone, Full reset and Link start and sessions, the
interface and the integration notes state that rule.

Checks of the mend
------------------

- Message model, ``make model MODEL_RUNS='^messages_deaf'`` on f9652f6: messages_deaf_start, whose mark steps as
  built, gave no error (16,794,033 states, 230.7 s); messages_deaf_start_full_mark, whose mark steps only at full
  resets, failed as it must on "opened a lane of another life of the far end". messages_deaf_small and
  messages_deaf_wrap gave no error. messages_deaf reached the five-minute limit twice with the layout running
  beside it (it took 244 s on an idle machine before), and was not run again.
- The trace needs an INIT that the engine sent before its 15 core resets to reach the far end after one that it
  sent after them. The core resets take at least 960 cycles, and a flit reaches the far end at most 96 cycles after
  one that its sender sent later, so the order cannot occur within the 64 cycles of lane skew that the block must
  tolerate (Protocol models, finding 13). The testbench keeps to that skew, so the two model runs stand as the
  test of the trace.

Layout
------

Synthesis gave 104,302 cells (run 019: 103,672 by the same count), 10.72% SLVT, with the clock estimated 135 ps
short (run 019: 130 ps). After placement the worst setup end at SS was -77.8 ps, from
``g_lane[4].u_rx_lane.first_word[12]`` to ``u_link_control.same_recording_q``, with 38 ends failing (run 019:
+9.3 ps), which misses the plan's -33 ps at placement. The clock tree stage left -128.8 ps on 16 ends, global
routing -155.4 ps on 481 ends, and the repair on global routes -2.9 ps on 2 ends. Detailed routing ended with 0
violations in 844 s. The ECO stage's functional round met every end at SS and FF on the flow's extraction and
added 72 cells, and the finish stage gave 0 routing violations.

On the hand-off extraction ``make gray-report`` gave 72 bus measurements, worst delay 241.1 ps and worst spread
95.4 ps (``g_lane[3] drop_gray`` at SS), none over a limit. ``make check-floorplan`` gave 65.29% utilization.

The views were written and committed before sign-off (45a3ed2). Their abstract is unchanged.

Sign-off
--------

``make signoff`` ran whole at commit 752e8ee from 02:55 UTC, with ``SIGNOFF_JOBS=10``, and ended with exit 2. The
sign-off command took 6,016 s and gave::

    PASS  rebuilt      6 of 6 items passed, 7 s
    PASS  slack        42 of 42 items passed, 1617 s
    PASS  gatesim      24 of 24 items passed, 4170 s
    PASS  drc          3 of 3 items passed, 5662 s
    PASS  mutants      2 of 2 items passed, 5912 s
    PASS  clocks       37 of 37 items passed, 6013 s
    SIGNOFF PASS ogma_llr: 29 passed; not applicable: frozen, antenna, levels, faults, record

=======================================  ====================  ====================
figure (``runs/signoff.csv``)             run 019               run 020
=======================================  ====================  ====================
worst setup, worst hold                  +8.9 ps, +0.1 ps      +8.8 ps, +4.3 ps
synthesized cells                        103,648               104,278
cell area                                22,640 um2            22,922 um2
power                                    321.6 mW              322.3 mW
IR drop, VDD / VSS                       1.70% / 1.95%         1.81% / 1.93%
clock-pin slew at TT                     34.0 ps               32.1 ps
coverage, lines / branches               99.85% / 99.63%       99.85% / 99.63%
mutants caught, all / control            29 of 30, 18 of 20    29 of 30, 18 of 20
bench run time                           52 s                  61 s
=======================================  ====================  ====================

The mutants that survive are the same three as on run 019 (14, 102 and 108). The bench's runs took 61 s, over
the 40 s target. The bench now has the mark-step checks and the run marksteps outside the sign-off bench, and the
sign-off runs' cycle counts did not change, so where the nine seconds went was not traced.

The own view check failed at SS. Through the timing model, 34 of 2,154 port slacks read worse than flat timing by
more than the 5 ps allowed, all in the ``rx_clk[7]`` domain::

    FAIL timing: 2154 slacks at 1095 ports, 34 out of tolerance
    FAIL timing rx_data[224] hold: model 211.20 ps, flat 216.53 ps, -5.33 (from -5 to +2)
    FAIL timing scan_out[23] setup: model 73.26 ps, flat 79.36 ps, -6.09 (from -5 to +2)

TT and FF passed, at most 4.90 and 4.26 ps worse. At SS every ``rx_clk`` and ``pclk`` domain reads 3 to 4 ps worse
through the model and ``core_clk`` up to 1.3 ps better. Run 019's views read 4.51 ps worse at ``scan_out[23]``, so
that domain was already the closest to the tolerance. On the flat layout the path to ``scan_out[23]`` starts at a
register 268.6 ps down the ``rx_clk[7]`` tree, whose test-mode clock select (an OA222x2) takes 88.2 ps at a slew of
64.2 ps. Which stage the model's writer times later than OpenROAD was not found. The miss stands in
``signoff/pending``.

Every other own check beside the command passed: equivalence of the final netlist, the four-state check, the
``LANES`` 6 run, the view check's pins, the hold-cell count, the SLVT share (14.60% of 141,744 cells), the scan
shift, the latency check and the latency report, and every bad case. The latency report's 16 seeds passed on the
RTL and on this layout's netlist: NAK turnaround at most 11 cycles, replay start at most 13.

After the command, on its extraction, the clock check failed at SS: ``core_clk`` has 60.6 ps of skew, over the
specification's 60 ps, in both modes::

    FAIL clock_tree slow func core_clk: 30607 sinks (24 macros), insertion 379.5 ps (limit 380), skew 60.6 ps
    (limit 60), earliest u_reorder_buffer.g_bank[4].u_sram.u_macro/clk, latest
    g_lane[1].u_rx_lane.g_payload_word[3].data[13]$_DFF_P_/CLK

At FF ``core_clk`` has 269.7 ps of insertion and 51.7 ps of skew. Every ``rx_clk`` stays within its limits, from
222.1 to 361.9 ps of insertion and at most 25.2 ps of skew at SS, and ``pclk`` has 1.4 ps of skew. Run 019, on the
same flow, gave ``core_clk`` 374.9 ps and 51.1 ps at SS and ``rx_clk`` at most 273.2 ps. The new placement moved
the tree's latest and earliest sinks apart, and the tree was not traced further on this layout. The miss stands in
``signoff/pending``.

The Gray-bus check passed at SS and FF on sign-off's extraction, and the report gave 72 bus measurements in 3
corners, worst delay 238.8 ps and worst spread 87.7 ps, none over a limit (``runs/gray_bus_report.rst``; run 019:
281.8 ps and 45.4 ps). The widest bus is ``g_lane[3] drop_gray`` at SS (215.9 ps of delay), whose bits arrive
from 489.6 to 577.3 ps; ``rx_clk[3]`` also has the longest lane tree of this layout, 361.9 ps at SS. Why lane 3
spread on this placement was not traced. The latency report's figures are those of run 019
(``runs/latency_report.rst``). The routing rule check counted 0 markers on the final DEF, and every bad case of
the checks after the command refused its input.

Not checked
-----------

- The trace of finding 13 is not driven by the testbench, since the lane skew that the block must tolerate rules its
  order out. The model does not bound that skew, so whether another order within it fails with a mark stepped
  only at full resets is not known.
- messages_deaf did not end within the model's five-minute limit in either run on this commit, both with the
  layout or the testbench running beside it, and the whole ``make model`` was not run on this commit.
- ``make throughput`` was not run again. The mend touches no DATA path, and the lane builds now compile at -O0.
- Setup after placement, -77.8 ps on 38 ends, misses the plan's -33 ps (run 019: +9.3 ps). Routing and the ECO
  stage met it, and why this placement came out slower was not traced.
- The hold cells rose from 9,695 to 13,645 (``make hold-cells``: 3,871 at SRAM inputs, 3,445 at RX inputs, 4,754
  in shift mode, 1,575 other), and the cause was not traced.
- Neither miss of this run was repaired. Each needs a change to the layout or the flow and another whole
  ``make signoff``, which did not fit in this run's time.
