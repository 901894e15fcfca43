Life mark in INIT
=================

Run 018 lays out the RTL with the life mark (commit 606d503) from synthesis to GDS with the whole flow. The mark
closes the one case of the session rules that the message model still broke (Protocol models, finding 11): a full
reset of an engine that was still starting let flits of both its lives into one session, and the specification
answered it with a condition on the chip. Two flow stages failed or missed on the new netlist and were mended on
the way.

The mend
--------

After a full reset an engine restarted its incarnation from 0 to 1 by the same steps as its earlier life, and the
settle window covers the lane skew, not the flight time. Where the earlier life was still starting and its INIT
and CONTROL flits were still on a lane longer than the window, the far end took flits of both lives, and a
CONTROL acknowledged numbers never sent in the new session.

Each engine now keeps a 32-bit ``life_mark`` in the CSR unit that no reset clears and that steps by one in the
first core cycle of every full reset. INIT carries it in bits 40:9 and echoes the far end's recorded mark in bits
72:41. An INIT is heard only if its echo mark is ours, and it matches the record only if its mark is the
recorded one. CONTROL is matched as before. The held and service flits of link control carry the mark, and the
record gains ``peer_mark``.

Synthesis gave 103,648 cells (run 012: 100,339), 9.3% SLVT, with the clock estimated 130 ps short on the existing
path from ``tx_next`` into the NAK bitmap (run 012: 108 ps). Placement repair met it: +9.3 ps at SS after
placement (run 012: +12.7 ps).

Port-wire stage
---------------

The first pass stopped in the port-wire stage::

    Error: port_wires.tcl, 134 port wires: rx_data[196] buffer input26118 went back to 25.1 um from 22.6 um

A buffer that the stage had moved next to its own pin had taken the old site of one that went back, which the
legalizer then put 2.5 um further away. Each round now starts again from the placement as it was, moves only the
buffers that gained in the round before, with the others locked on their old sites and in their old orientation,
and ends when every moved buffer gains (commit d569d39). On this layout 86 input buffers stood over 20 um away. In
three rounds 27 moved (19 ``link_in_data`` and ``core_rst_n`` from 25 to 123 um to under 2 um, six ``rx_rst_n``
to 13 to 18 um, three ``rx_data`` under 20 um), and 59 ``rx_data`` buffers stayed where they stood.

Core clock tree
---------------

The second pass routed clean and met setup and hold at SS and FF in the finish stage, but the own clock check
missed on the views' extraction at SS: core_clk 388.4 ps of insertion and 69.4 ps of skew, against 374.3 ps and
43.4 ps on the tree stage's estimate of the same database. The latest registers all hung on the tap of upper
channel 1. Its net to its eight mid buffers, a 72 um spine up the channel, was routed with 128 um of wire, round
over the macros west of the channel, since the line that brought the clock to the tap had come along the keep-out's
top edge and up the same channel on M7. The mid buffer furthest down took 316.3 ps against 302.5 ps on the
estimate::

    clock_mid_upper1_0    BUFx16f   at 298.2, 179.6   A=316.3   (estimate 302.5)
    clock_tap_upper1      BUFx24    at 297.7, 216.0   A=269.9   (estimate 269.6)

The lines into the upper channels now come in along the tap's own row, as the line of upper channel 2 already did
(commit e64670e). The third pass, from the tree stage on, gave:

=====================================================  ====================  ====================
figure (own clock check, views' extraction)             second pass           run 018
=====================================================  ====================  ====================
core_clk at SS, insertion / skew                        388.4 / 69.4 ps       369.3 / 49.1 ps
core_clk at FF, insertion / skew                        not read              256.8 / 42.2 ps
latest register at SS                                   ``u_reorder_buffer``  ``u_tx_striper``
                                                        ``.g_lane[5].seq[3]`` ``.g_lane[4]`` replay hold
every rx_clk and pclk at SS                             pass                  pass
=====================================================  ====================  ====================

The earliest core_clk pins are window bank 2's registers at 320.2 ps, and no SRAM clock pin comes before them. On
the second pass the SRAM clock pins of reorder banks 7 and 6 had been the earliest, at 319.0 and 319.7 ps, while
the tree stage's estimate put the earliest SRAM pin at 333.8 ps. That difference was not traced.

Flow figures of the third pass
------------------------------

=========================================  =====================  =====================
stage                                      run 012                run 018
=========================================  =====================  =====================
setup after placement, SS                  +12.7 ps               +9.3 ps
hold cells of the tree stage               9,254                  8,427
setup after the tree stage, SS             -56.9 ps, 14 ends      -83.2 ps, 5 ends
setup after repair on global routes, SS    -16.4 ps, 4 ends       -1.2 ps, 1 end
detailed route markers                     0                      0
ECO cells, shift then func                 872 and 26             802 and 119
ends missed after the ECO, SS and FF       0                      0
=========================================  =====================  =====================

The stages took 93 s (tree), 330 s (route, 317 s of it detailed routing), 9 s (port wires), 37 s and 51 s (ECO
rounds), 20 s (finish) and 12 s (GDS), at eight threads. The finish stage reports 67,792 um2 of cells and macros
(63% utilization). The final DEF has 138,162 standard cells, 15.00% of them SLVT, against 9.33% in the
synthesized netlist.

Checks run before sign-off, on this layout (``make eq``, ``make xcheck``, ``make check-views``, ``make eq-final``,
``make check-vt-share``): the synthesized netlist is equivalent to the RTL, the four-state check passes on the RTL
and the netlist, the views pass at SS, TT and FF (model at most 1.17 ps better than flat, on hold at
``scan_in[13]`` at SS), and the final netlist is equivalent to the synthesized one. In the four-state run the
data outputs now hold unknown bits in 100 of 400 cycles on the RTL and 149 on the netlist, because the life mark
starts unknown: no reset clears it, so the mark bits and the CRC of INIT on ``tx_data`` are unknown.

Sign-off
--------

``make signoff`` ran whole on this layout at commit 202abc1, in a checkout of its own, from 15:31 UTC, with the
layout and views already built. The sign-off command (``-j 6``) took 6,303 s and gave::

    PASS  slack        42 of 42 items passed, 1490 s
    PASS  clocks       37 of 37 items passed, 4536 s
    PASS  gatesim      24 of 24 items passed, 5556 s
    PASS  drc          3 of 3 items passed, 6063 s
    PASS  mutants      2 of 2 items passed, 6303 s
    SIGNOFF PASS ogma_llr: 29 passed; not applicable: frozen, antenna, levels, faults, record

Its figures (``runs/signoff.csv``): worst setup +8.9 ps, worst hold +0.1 ps, 103,650 synthesized cells, cell area
22,640 um2, power 321.6 mW, the bench's throughput 0.994.

Two own checks failed, so ``make signoff`` ended with exit 2:

- the Gray-bus check at SS on sign-off's extraction (``check-gray-bus-slow``), and the Gray-bus report with it:
  72 bus measurements in 3 corners, worst delay 385.4 ps, worst spread 133.2 ps against the 120 ps limit;
- the latency report (``latency-report``): every seed of its netlist runs in the four-state simulator failed on
  ``BENCH FAIL: DUT output unknown (test latency, seed 16, time 45.667 ns, cycle 69)``. The life mark has no reset,
  so it starts unknown there, and so do the mark bits and CRC of every INIT on ``tx_data``. The report's bench
  needs the mark given a value at time 0, as the integration notes ask of a chip simulation, or a reset of its own.

The Gray-bus spread was not traced. The own clock check passed on sign-off's extraction: core_clk 374.6 ps of
insertion and 50.8 ps of skew at SS, 265.1 ps and 46.7 ps at FF.

Not checked
-----------

- The mark's behaviour across a power cycle of one engine alone rests on its flip-flops' power-up values, which
  no simulation here covers.
- The ``rx_data`` buffers that stayed 20 to 27 um from their pins; their models read worse than flat timing.
