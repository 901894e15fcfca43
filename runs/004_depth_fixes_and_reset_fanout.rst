Placement after the depth fixes and the reset fan-out
=====================================================

Run 003 missed the placement bar (-33 ps) by 259 ps, with the retry read gather as most of its worst
paths. That gather was removed at 45e894f (each lane reads only its own retry bank at eight lanes). A
placement of that netlist moved the worst slack to -132.8 ps (TNS -9.65 ns), and its 50 worst paths
showed two new causes:

=====================  =====  ================================================================
cause                  paths  worst paths
=====================  =====  ================================================================
core reset fan-out     40     ``u_core_reset_sync.stage2`` to the reorder banks, the APB
                              counters and ``tx_data`` (-126 to -58 ps, 2 to 4 logic levels,
                              17 to 20 repeaters, about 600 ps in the buffer tree)
scan outputs in func   5      chain ends to ``scan_out`` with half a period outside the block
                              (-133 to -63 ps, 390 to 510 um)
receive realign        1      ``crc_state`` to ``realign`` (-86 ps, 11 levels)
=====================  =====  ================================================================

Fixes
-----

- Each unit and each lane's core side takes the synchronized core reset from a register of its own
  (13 copies at eight lanes), so the placer puts each copy by its loads. All copies release in the same
  cycle, so the units leave reset together as before, one core cycle later.
- In func, nothing outside samples the scan ports, so their budgets are zero and the whole period is
  the block's. They stay timed against their chain's clock, with no exception.
- The window manager's deepest paths were cut (logic levels at synthesis, before and after): drain
  pointer to CONTROL request 14 to 6, replay timer fire 11 to 7, receive realign 11 to 4, loss marks 8 to
  2, block searches by registered masks and a log-depth priority tree. The loss-mark register adds one
  cycle to the NAK turnaround (11 of 14).
- Synthesis now runs with 100 ps more setup uncertainty than sign-off, since its wire estimate was 75 to
  170 ps short of the placed design on window-manager paths and the tool turned the slack that it saw
  into slower logic (the 16-bit timer increment became a 13-level ripple).

Figures
-------

Slow corner, func, ideal clocks, 5% OCV and 20 ps uncertainty, scan flops in, setup repair at placement.

==========================================  ==========  ==========  ==========
figure                                      run 003     45e894f     this run
==========================================  ==========  ==========  ==========
synthesized cells                           93,060      94,144      97,285
registers                                   32,001      32,002      32,389
SLVT share (synthesis)                      6.0%        6.7%        6.8%
worst setup slack                           -291.6 ps   -132.8 ps   +15.0 ps
total negative slack                        -17.76 ns   -9.65 ns    0
global route overflow                       0           not run     0
die above what detailed routing can fill    17.7%       not run     5.3%
==========================================  ==========  ==========  ==========

The worst path left is the recovery check of a lane's reset synchronizer from ``rx_rst_n``, at +15 ps
against its 600 ps bound. Equivalence of this netlist to the RTL passes.

Not checked in this run: hold and clock skew (ideal clocks), and routing. The bar is met at placement
only; clock trees, hold buffers and real wires follow in the next run.

The early sign-off run on this placement (``signoff run --early``, scan-port budgets of 66 ps in func) ends
in SIGNOFF PARTIAL with every early check passing:

::

  PASS  exceptions   3 of 3 items passed, 953 s
  PASS  constrained  19 of 19 items passed, 956 s
  PASS  sdc          30 of 30 items passed, 958 s
  figures: timed_endpoints=1.389e+05 exceptions=30 excepted_endpoints=1012 max_delays_ns=0.6

The floorplan check passes: utilization 0.6416 by the plan's definition, 32,369 scan flops in 25 chains.
