First full pass: clock trees, routing, GDS and the whole sign-off
=================================================================

This run takes the placement of run 004 (RTL 1429267) through the clock trees, routing, fill and the GDS merge,
and then through one whole ``signoff run`` on the final layout. It is the first pass through every stage, so its
purpose is to find what fails, not to close it.

Clock trees
-----------

The first tree missed every clock limit: core_clk registers between 266 and 500 ps, the SRAM clock pins at up to
667 ps, and 17,282 hold cells. Reading the tree showed three causes:

- The tree builder put three buffers on the few microns between each clock port and its clock mux, about 50 ps
  ahead of every register. They are taken out after the tree, and each mux input is joined to its port again.
- Each SRAM clock pin hung straight on the input net of a leaf buffer, with up to 90 um of wire, which slowed every
  register behind those nets by about 90 ps and made the latest SRAMs. Each SRAM now has its own driver, tapped
  from the tree where its arrival lands 20 to 50 ps before the registers' median.
- Depth, not the path round the keep-out, sets the insertion: 13 to 15 levels at about 35 ps. The tree now uses
  SLVT buffers, which took about 50 ps off.

Skew here is the spread of late arrivals at register clock pins at one corner, sampled 1 in 6 on core_clk, on
placement estimates:

===========================  ===============  ===============
figure (slow corner)         first tree       this run
===========================  ===============  ===============
core_clk registers           266 to 500 ps    400 to 458 ps
core_clk skew                not measured     58 ps (49 fast)
SRAM clock pins              up to 667 ps     328 to 422 ps
rx_clk insertion, worst lane 376 ps           319 ps (lane 7)
rx_clk skew per lane         not measured     132 to 164 ps
setup after the stage        -45.6 ps         -7.0 ps
hold after the stage         met              met
hold cells                   17,282           17,919
===========================  ===============  ===============

Two clock limits are missed. core_clk insertion is about 458 ps against 380, which needs an own trunk round the
keep-out with fewer levels. Each lane's rx_clk flops spread from the pins up to 155 um into the die, since the
elastic buffer entries sit near their core-side readers, so no lane meets the 60 ps skew limit or the 45 to 95 ps
window of the specification. That needs a placement region for each lane's write side. The RX input registers sit
on an early tap (64 to 184 ps at slow), which review case S5 replaced by one window; that is not built yet.

Routing and final views
-----------------------

Global route had no overflow, with 6.8% of the die above what detailed routing can fill. Repair on the global
routes left slow setup at -42.6 ps and fast hold at -28.7 ps on 821 ends. Detailed routing took 8.7 minutes at 8
threads and ended with 0 violations. An earlier route on the first tree did not converge (13,000 violations after
45 minutes) and was stopped.

On the router's own extraction after fill:

::

  finish: 0 routing violations
  finish: slow setup worst -3.6 ps, total -6.4 ps, 2 ends failing
  finish: slow hold worst 0.0 ps, total 0.0 ps, 0 ends failing
  finish: fast setup worst 0.0 ps, total 0.0 ps, 0 ends failing
  finish: fast hold worst -3.2 ps, total -3.2 ps, 1 ends failing
  Design area 67003 um^2 62% utilization.

The layout's netlist, with 25 scan chains of 32,369 flops, is equivalent to the RTL (scan_en held at 0, scan
outputs off both sides). SLVT is 10.45% of 139,518 standard cells.

Stage times at 8 threads: clock trees 306 s, route 720 s, finish 167 s, GDS merge 45 s.

Own checks on the final layout
------------------------------

On sign-off's extraction of this layout (SS and FF SPEF):

- Gray buses: all 24 pass at both corners; worst at SS 200.8 ps of delay (lane 5 wr_gray) and 49.8 ps of spread
  (lane 3 drop_gray), against 600 and 120 ps.
- Clock trees at SS in func: pclk passes (skew 1.5 ps). core_clk fails at 484.7 ps of insertion and 139.9 ps of
  skew, the SRAM clock pins included (they are clocked early on purpose, so they are the earliest sinks). Every
  rx_clk fails on skew (133 to 186 ps) with insertion of 216 to 270 ps, the RX input registers being the earliest
  sinks. These figures differ from the stage's own above, which leave out the SRAMs and sample core_clk.
- Scan shift through all 25 chains of the final netlist: SCAN PASS in 1,955 shift cycles.
- Latency on the final netlist: NAK turnaround 11 and replay start 13 cycles, equal to the RTL.
- SLVT share: 10.45% of instances.
- Equivalence of the final netlist to the RTL: EQUIVALENT.

A second sign-off run with only structure and crossings, after the crossings and unread inputs were listed,
passed both (9 of 9 crossing items).

The own clock check gives no clock arrival, in shift mode, to the 19,944 core_clk registers behind clock gates:
with scan_en held at 1 on the gates' test enable, OpenSTA passes no edge through them. Sign-off times these
registers itself, so the check's shift figures for core_clk leave them out.

Whole sign-off
--------------

``signoff run signoff/ogma_llr.toml`` on this layout (both modes, SS, TT and FF), as far as it had printed:

::

  PASS  size         2 of 2 items passed
  PASS  design       14 of 14 items passed
  FAIL  structure    5 of 6 items passed
          fail unread_input: 18 unread inputs not listed under [[allow]] what = "unread_input"
  PASS  bench        20 of 20 items passed
  PASS  coverage     4 of 4 items passed
  PASS  equiv        6 of 6 items passed
  OPEN  mutants      1 of 2 items passed
          fail all: 76.667 % (at least 85), 23 of 30 caught (1 others proved equivalent)
  FAIL  crossings    1 of 2 items passed
          fail unlisted/func: 2316 crossings with no [[crossing]] entry
  PASS  gatesim      14 of 14 items passed
  PASS  grid         7 of 7 items passed
  PASS  lvs          7 of 7 items passed
  PASS  placement    4 of 4 items passed
  PASS  drc          3 of 3 items passed
  PASS  rtl          7 of 7 items passed

Structure and crossings were mended in the configuration (the unread APB address and data bits, and every
crossing by scheme) and pass in a second run with only those two checks. The timing reports of the same run, read
before its verdict:

================  ==============  ==============
mode and corner   worst setup     worst hold
================  ==============  ==============
func SS           +0.5 ps         +6.3 ps
func FF           +163.3 ps       -10.9 ps
shift SS          +280.2 ps       -188.0 ps
================  ==============  ==============

The func FF hold misses are ends that the repair on global routes left; an ECO stage on the routed database is the
next step. The shift misses are functional crossings (``request_toggle`` to ``u_request_sync.stage1`` and the
like), whose D pins shift mode times as scan_clk paths between the pclk and core_clk trees, although scan_en
deselects D there. Max slew at SS is 0.598 ns against 0.32 ns on the 600 scan_en pins, whose buffer tree is too
weak, and 0.585 ns on two repair buffers. Each miss stands in ``signoff/pending``.
