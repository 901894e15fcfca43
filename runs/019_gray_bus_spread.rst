Gray-bus spread and the latency report
======================================

Run 019 is run 018's design (RTL 606d503, the life mark in INIT) laid out again with the whole flow from
synthesis, with one change to the flow: the ECO stage's functional round repairs the Gray pointer buses to 280 ps
before its own repair (commit 8a033fe). It answers the two own checks on which run 018's ``make signoff`` failed,
the Gray-bus spread at SS and the latency report, and its whole ``make signoff`` ends with exit 0.

Rebuilding run 018
------------------

``make views`` from an empty ``build/`` at commit 41b0f21, on another machine with eight threads per stage, gave
hand-off views byte for byte those of run 018 (``views/``, commit bbdbdb3): the flow repeats run 018's layout.
The stages took 663 s (route), 125 s and 108 s (ECO rounds, shift then func) and 36 s (finish).

The spread
----------

On the hand-off extraction of that layout, ``make gray-report`` gave one bus over a limit:
``g_lane[5] drop_gray`` at SS, 396.3 ps of delay (limit 600 ps) and 144.1 ps of spread (limit 120 ps); on
sign-off's extraction run 018 had read 385.4 ps and 133.2 ps. The next worst was ``g_lane[3] drop_gray`` at
277 ps of delay on the placement estimate, and every other bus stayed at or under 204 ps there.

The four launch registers of ``g_lane[5].u_rx_lane.drop_gray`` sit at about x 279 um, y 78 um, and the first
stages of their synchronizer at about x 121 um, y 112 um, 158 um away. Each bit crossed that distance through its
own chain of small inverters and buffers (INVx1, BUFx3), and the chains differed: on the placement estimate the
four bits took 326, 325, 379 and 266 ps. The SDC bounds each bus to 600 ps of delay, which 396 ps meets, and no
SDC command bounds the spread, so no repair stage looked at these paths. Where run 017's placement had put the
same registers was not read.

The repair
----------

The functional round of the ECO stage now repairs on the routed wires with every Gray bus held to 280 ps, puts
back the SDC's 600 ps and repairs again (``flow/eco.tcl``, section Gray bus spread). The hand-off SDC keeps
600 ps.

On the flow's extraction the first repair found 31 Gray-bus ends over 280 ps, worst -151.8 ps, and resized
33 cells (12 up, 1 down, 20 to a faster threshold voltage), which left the worst at -34.0 ps. It stopped there,
short of its target, and two ``rx_clk`` ends that run 018's single repair had met stayed open
(``g_lane[6].u_rx_lane.word_data[2]`` at -9.9 ps and ``g_lane[7].u_rx_lane.word_data[18]`` at -7.9 ps). A first
trial of the stage with the 280 ps bound alone kept them open; the second repair, on the SDC alone, resized 8
cells and met them. After the round every end met setup and hold at SS and FF on the flow's extraction, and the
finish stage gave 0 routing violations. The func ECO round took 97 s.

=====================================================  ====================  ====================
figure (``make gray-report``, hand-off extraction)     run 018               run 019
=====================================================  ====================  ====================
``g_lane[5] drop_gray`` at SS, delay / spread           396.3 / 144.1 ps      274.4 / 49.3 ps
worst delay, 24 buses at SS, TT and FF                  396.3 ps              281.6 ps
worst spread                                            144.1 ps              49.3 ps
buses over a limit                                      1                     0
=====================================================  ====================  ====================

The latency report
------------------

No reset clears the life mark, so in the four-state simulator its registers start unknown, and so do the mark
bits and the CRC of every INIT on ``tx_data``; every seed of run 018's report failed on ``DUT output unknown``.
The report's runs now force the mark to a value drawn from the seed from time 0 until eight core cycles into the
first core reset, on the RTL and on the layout's netlist, whose 32 mark registers are found by name
(``scripts/mark_init.py``, commits 4482c1b and 35116e6). The run's own bad case for the latency report is
unchanged.

Sign-off
--------

``make signoff`` ran twice on this layout, with the layout and views already built.

The first run began at commit 8a033fe, at 16:29 UTC. ``views/`` still held run 018's views when the sign-off
command started, and this layout's were committed six minutes later (15c27c0), so its ``rebuilt`` check compared
the two and failed, 1 of 6 items (``views/ogma_llr_SS.lib``: 2,047 entries differ; TT 7, FF 8; both SDCs). Every
other item passed, 28 of 29 checks, in 9,188 s at ``-j 6``. Every own check beside it passed. After it, the
Gray-bus and clock checks passed on its extraction, and the routing rule check was stopped before it ended, so
that the whole run could start again on the committed views.

The second run ran whole at commit 089f240, from 19:34 UTC, with ``SIGNOFF_JOBS=10``, and ended with exit 0. The
sign-off command took 6,052 s and gave::

    PASS  rebuilt      6 of 6 items passed, 7 s
    PASS  slack        42 of 42 items passed, 1675 s
    PASS  gatesim      24 of 24 items passed, 4260 s
    PASS  clocks       37 of 37 items passed, 5770 s
    PASS  drc          3 of 3 items passed, 5783 s
    PASS  mutants      2 of 2 items passed, 6052 s
    SIGNOFF PASS ogma_llr: 29 passed; not applicable: frozen, antenna, levels, faults, record

Its figures (``runs/signoff.csv``, the same in both runs): worst setup +8.9 ps, worst hold +0.1 ps, 103,648
synthesized cells, cell area 22,640 um2, power 321.6 mW, the bench's throughput 0.994. Coverage 99.85% of lines
and 99.63% of branches, mutants 29 of 30 and 18 of 20 caught, IR drop 1.70% on VDD and 1.95% on VSS, clock-pin
slew at TT 34.0 ps at most. The bench's runs took 52 s in all (first run: 58 s), over the 40 s target.

The own checks beside the command all passed: equivalence of the final netlist, the four-state check, the
``LANES`` 6 run, the view check at SS, TT and FF (2,154 slacks each, none out of tolerance), the hold-cell count
(4,373 at SRAM inputs, 2,087 at RX inputs, 1,964 in shift mode, 1,271 other), the SLVT share (15.01% of 138,162
cells), the scan shift, the latency check and the latency report, and every bad case. The latency report's 16
seeds passed on the RTL and on this layout's netlist: NAK turnaround at most 11 cycles, replay start at most 13
(``runs/latency_report.rst``).

After the command, on its extraction, the Gray-bus check passed at SS and FF, and the report gave 72 bus
measurements in 3 corners, worst delay 281.8 ps and worst spread 45.4 ps, none over a limit
(``runs/gray_bus_report.rst``; run 018: 385.4 ps and 133.2 ps). The clock check passed at SS and FF in both modes:
core_clk 374.9 ps of insertion and 51.1 ps of skew at SS, 265.3 ps and 46.9 ps at FF; rx_clk 230.3 to 273.2 ps at
SS with at most 17.3 ps of skew; pclk 0.8 ps of skew. The routing rule check counted 0 markers on the final DEF.
Every bad case of these checks refused its input. The whole run took 2 h 34 min. Its output still showed two
FAIL lines, the expected ones of the SLVT-share and latency bad cases, which commit 9147670 then sent to a log.

Both runs gave the same figures wherever both measured, the bench's run time aside. Two commits came after the
second run had started and change no check's verdict: a86f5d0 gives the latency report's text the life mark's
forcing, and 9147670 sends the SLVT-share and latency bad cases' expected FAIL lines to a log; both bad cases were
run again at 9147670 and refused their inputs.

Not checked
-----------

- The bound of 280 ps is the flow's and not the specification's; it was chosen above the 248.4 ps that run 017's
  worst bus took on sign-off's extraction, and no other value was tried.
- Where run 017's placement had put the registers of ``g_lane[5] drop_gray`` was not read, so why run 018's
  placement moved them is not known.
- The model's finding 13 stays open in the RTL; this run changes no RTL.
