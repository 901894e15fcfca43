Slew repair of the held nets in the routed ECO
==============================================

This run takes run 006's routed layout through the functional ECO of commit a4b7349, then fill, the final views and
the GDS merge, and two whole ``signoff run`` runs on the result, the second of which ran to its end. It answers the
slew misses of run 006, and it records two sets of clock tree trials on core_clk that did not go into the flow.

Cause
-----

In run 006 sign-off found 669 pins over the 0.32 ns slew limit at SS (worst 1.187 ns), 600 of them SE pins of the
scan enable tree and six on the test_mode net, while the place-and-route tool's repair reported nothing to mend.
Both inputs are held by case analysis in both modes. With sign-off's SS parasitics read into both timers, the
place-and-route tool reported 77 pins over the limit and gave 6.2 ps on one SE pin of a net on which OpenROAD gave
0.966 ns. With the case analysis on scan_en removed, it reported 661 pins and 1.189 ns, in line with OpenROAD.
Its repair only sees what its timer reports, so the held nets were never repaired.

The tree itself is weak. The held-input repair of the tree stage leaves nets of 9 to 43 SE pins over up to 260 um
behind single small cells (``rebuffer933``, an INVx1, drives 9 SE pins over 226 um), up to 19 levels deep.

What changed
------------

- The functional ECO frees scan_en and test_mode, which have no budget in that mode, and releases the scan enable
  tree from its don't-touch, before the repair on extracted wires. scan_clk stays held, since it is a clock.
- The repair keeps 10% of each slew limit in hand, since sign-off extracts on its own.

This run starts from run 006's ``eco.odb``. Run 006's functional ECO added no cell, so that database equals its
``eco_shift.odb``, and the run matches what the flow of a4b7349 does after the shift ECO.

Results
-------

=====================================  ===========================  ===========================
figure                                 run 006                      run 007
=====================================  ===========================  ===========================
cells added by the functional ECO      0                            103 buffers, 88 cells resized
functional ECO time                    not recorded                 164 s
pins over a slew limit, router's view  0 (held nets not seen)       0 (held nets freed)
router violations after the ECO        0                            0
std cells, fillers and taps aside      130,790                      130,893
SLVT share of instances                10.46%                       10.48%
=====================================  ===========================  ===========================

With the held nets freed, the ECO's first extraction saw 842 pins at or over a limit and a setup miss of 5.2 ps,
which one resized cell mended. Two rounds of repair were kept.

A first try freed scan_en alone (build ``pnr007``). Its functional ECO added 103 cells in 180 s, and sign-off's
slew report at SS (``--only electrical,slack``, stopped after func SS and shift SS had printed) left seven pins at
0.330 to 0.332 ns, six loads of the test_mode net ``net2`` and its driver ``rebuffer2`` (an INVx1). The router's
timer gave those loads 11 to 29 ps. test_mode was then freed too.

Clock tree trials
-----------------

The core_clk tree stays as in run 006. Its latest registers sit behind the 167 clock gates on core_clk (up to 236
registers a gate), each an ICGx2 in RVT that the tree reaches 165 ps before its registers. The tree builder
balances every other branch to them: on the path to ``g_lane[5].u_rx_lane.word_data[26]``, a register without a
gate, three more buffers after the seventh add 128 ps (run 006, sign-off's SS extraction). The clock mux on the port (an OA222x2)
adds 39 ps. Trials of the tree stage alone, on run 006's placement and placement estimates:

=======================================  ===============  =================  ==============
tree stage options                       latest (ps)      leaf median (ps)   leaf buffers
=======================================  ===============  =================  ==============
run 006                                  432.8            411.1              1,169
``-max_slew 50``                         432.8            415.0              1,051
``-distance_between_buffers 100``        452.7            431.3              1,140
``-distance_between_buffers 160``        432.8            411.1              1,169
gate copies by the tree stage allowed    432.8            411.1              1,169 (no gate copied)
clock gates as ICGx5 in SLVT             418.4            393.1              1,035
clock gates as ICGx8DC in SLVT           n/a              n/a                legalization failed (DPL-0036)
=======================================  ===============  =================  ==============

None of them comes near the 380 ps limit at SS on sign-off's extraction, where run 006 measured 478 ps.

A second set of trials, with ``flow/trials/cts_trial.tcl`` (the tree stage of ``flow/cts.tcl`` with the changes
below selected by environment variables, four threads, run 006's placement), tested the gates as the cause. The
gates were split by location into groups of at most 24 or 32 registers, each group with its own copy of the gate at
its centre. In a second kind of trial the core_clk sinks were cut into a 6 by 4 grid of tiles, each tile with a tap
buffer, and the tree was built below the taps and then over them.

=============================================================  ==============  ==============  ==============
tree stage                                                     latest (ps)     gate lead (ps)  gate copies
=============================================================  ==============  ==============  ==============
run 006                                                        432.8           164.9           0
gates split to 32 registers, ICGx2 RVT                         433.8           147.3           498
gates split to 24 registers, ICGx3 SLVT                        432.4           111.0           751
as above, ``-sink_clustering_size 64``, diameter 80 um         431.1           121.2           751
``-sink_buffer_max_cap_derate 1.0``                            432.8           164.9           0
as above, BUFx12f, BUFx16f and BUFx24 only                     439.9           160.3           0
6 x 4 taps, gates split to 24, trees below the taps            556 (traced)    n/a             751
=============================================================  ==============  ==============  ==============

The gate lead is the time by which the tree reaches a clock gate before that gate's last register.
Splitting the gates cut it from 165 to 111 ps, and the latest register stayed at 431 to 434 ps. The gates are
therefore not what sets the insertion delay. For the tap trial the tree stage's own report gave 363 ps right after
the build, but traced with placement estimates on the saved database (``flow/trials/clock_path.tcl``) the latest
path reads 556 ps: the tree over the taps used BUFx8 cells 60 to 90 um apart and wandered around the keep-out, and
each tap had a tree of four more levels below it.

The clock path to the latest register of the 24-register trial shows where the time goes. The port buffer and the
clock mux reach the tree's root at 65 ps. Eleven buffer levels follow, 21 to 52 ps each, over about 550 um of path
for a register 190 um from the root: the H-tree's levels lie at the centres of ever smaller boxes, so the path
runs from south of the keep-out up to its north-west corner and back. The gate copy and one buffer behind it add
47 ps. Meeting 380 ps at sign-off (placement estimates read about 10% under sign-off's extraction) needs about
345 ps here, which takes a tree of fewer and longer stages: a trunk of large buffers placed by hand along the
plan's route round the keep-out, with taps balanced by hand, as the specification's section on clock trees plans.
None of the trials is part of the flow.

Sign-off
--------

``signoff run signoff/ogma_llr.toml -j 8`` on a clean checkout of commit 9e7470d with this layout (both modes, SS,
TT and FF). That commit holds the flow of a4b7349 and the testbench with review case M2; its later split into
a4b7349, acbbf86 and 57aaefa changed no file. As far as it had printed when this record was written:

::

  PASS  size, design, structure, bench, coverage, equiv, mutants, lvs, rtl, drc, placement, parasitics,
        corners, power
  PASS  electrical   13 of 13 items passed
  PASS  slack        42 of 42 items passed
  FAIL  gatesim      15 of 16 items passed
          fail synth/test=stall: fails from seed3: BENCH FAIL: no whole received block to NAK during the far
          end's credit stall (test stall, seed 1, time 4687.690 ns, cycle 7031)
  N/A   antenna      the kit has no antenna rules

Crossings, grid, macros, ir, routing, clocks, sdc, constrained, exceptions and goals had not printed when this
record was written, after 3 h 20 min; the audits of the timing checks come last and run for hours at this size. A
parallel ``--only clocks,sdc,constrained,exceptions,ir,goals -j 4`` run on the same layout had not printed either.
On run 006, which differs from this layout by the 103 ECO buffers, crossings passed (9 of 9) and routing passed
(6 of 6, in a run of that check alone).

A second whole run, ``signoff run signoff/ogma_llr.toml -j 8 --record`` on a clean checkout of commit 120e1bd with
the same layout, ran to its end in 4 h 43 min (16,956 s). Commit 120e1bd differs from 9e7470d by the testbench
of 39c7fc7, the documents and the CI fix. Its result (notes left out):

::

  PASS  lock, size, design, structure, bench, coverage, equiv, gatesim, mutants, placement, grid, rtl, crossings,
        macros, parasitics, corners, lvs, drc, exceptions, constrained, sdc, power, routing, goals
  PASS  electrical   13 of 13 items passed
  PASS  slack        42 of 42 items passed
  FAIL  clocks       35 of 37 items passed
          fail slew/func/TT: 70.576 ps (at most 60), g_lane[4].u_rx_lane.last_half[2]$_DFF_P_/CLK; 11 of 32389
          pins over
          fail slew/shift/TT: the same
  FAIL  ir           1 of 2 items passed
          fail drop/VDD: 2.7094 % (at most 2.5), 19 mV at clkbuf_leaf_1__039350_ (190.404, 9.99)
  N/A   frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF FAIL ogma_llr (not signed off): 26 passed; failed: ir, clocks

The clocks check fails on clock-pin slew, which sign-off judges at TT only (60 ps on ASAP7): 11 of 32,389 register
clock pins are over it, worst 70.6 ps at ``g_lane[4].u_rx_lane.last_half[2]``, in both modes. The flow's tree aims
at a sink slew of 75 ps at SS, and no stage looks at TT. The drivers of those pins were not traced in this run. The
miss stands in ``signoff/pending`` for the next layout. The port registers passed the check's spread of 30 ps around
the mean arrival at every corner.

On the testbench of commit f30ac0c, which changed the apb and resets runs after they failed on other seeds, an
``--only bench,coverage,mutants,gatesim -j 6`` run on this layout (build signoff-function009) passed all four: bench
21 of 21, coverage 4 of 4, gatesim 16 of 16 and mutants 2 of 2.

The ir check fails on VDD by 0.21 points: a static drop of 19 mV (2.71% against 2.5%) at a clock leaf buffer in the
south band under the lower tier, with the supply fed over its 46 pin shapes on M9; VSS passes. This is the first
run in which the ir check printed on this design, and the grid has not been sized against it. The routing check
passed 6 of 6 items; it checked two of its tiles again in smaller pieces before it passed. The verdict is FAIL
because neither miss was in ``signoff/pending`` at that commit. Both rows are there now, beside the project's own
clock tree row, so no failing item of this run is unlisted; the run was not repeated on the new list. Its worst
setup and hold slack equal the first run's (+10.7 ps and +1.9 ps). ``--record`` wrote the run's 19 figures to
``runs/signoff.csv`` (generated by the sign-off command).

The worst paths of the timing reports:

================  ==============  ==============  ==============  ==============  ==============
mode and corner   setup run 006   hold run 006    setup run 007   hold run 007    worst slew 007
================  ==============  ==============  ==============  ==============  ==============
func SS           +8.5 ps         +10.9 ps        +10.7 ps        +10.9 ps        0.288 ns
func TT           not read        not read        +117.3 ps       +7.8 ps         0.257 ns
func FF           +159.0 ps       +2.1 ps         +159.0 ps       +2.1 ps         0.254 ns
shift SS          +266.5 ps       +9.3 ps         +266.5 ps       +9.3 ps         0.288 ns
shift TT          not read        not read        +373.1 ps       +7.8 ps         0.257 ns
shift FF          +415.0 ps       +1.4 ps         +415.0 ps       +1.9 ps         0.254 ns
================  ==============  ==============  ==============  ==============  ==============

The slew limit is 0.32 ns at every corner. The worst slew at SS is now on an SE pin
(``u_retry_buffer.g_bank[3].read_data[50]$_DFF_P_/SE``), 10% under the limit, as the repair's margin intends.

The gate-level failure is in the testbench, not the design. The stall run picked its two slow lanes from the
traffic generator, which also draws for every flit-like word at the pins, so a random power-up state of the
netlist moved the draw; with seed 3 the fixed blocks that the run NAKs during the credit stall were not whole in
the far end's window. Commit 39c7fc7 draws the set-up choices from a generator of their own and lets the run fall
back to any whole received block. With that testbench, the stall run passed on the synthesized netlist with the
all-ones state and seeds 1 to 3 (32 of 32 sign-off runs of that netlist), and the RTL bench, coverage (99.83% of
lines, 99.80% of branches) and mutants (30 of 30, 18 of 20 in control logic) passed (``--only`` runs).
On this layout and the testbench of 39c7fc7, ``--only bench,coverage,mutants,gatesim -j 4`` (build
signoff-function007) passed all four: bench 21 of 21, coverage 4 of 4, gatesim 16 of 16 on the synthesized and
the final netlist, mutants 2 of 2.

Own checks
----------

On the final netlist and DEF, with the whole run's extraction (SS.spef, FF.spef) where parasitics are needed:

- floorplan and scan targets: every rule passes, 32,369 scan flops in 25 chains, utilization 65.9%;
- equivalence of the layout netlist to the RTL (scan_en = 0, scan outputs removed): EQUIVALENT;
- scan shift: SCAN PASS, 25 chains, 1,955 shift cycles;
- latency: NAK turnaround 11 and replay start 13 cycles on the RTL and on the final netlist;
- SLVT share: 13,717 of 130,893 standard cells, 10.48%;
- Gray buses: all 24 pass at SS and FF, worst delay 297.4 ps and worst spread 34.4 ps (SS), 138.4 ps and 14.9 ps
  (FF);
- clocks: every rx_clk and pclk passes in both modes at SS and FF (rx_clk skew at most 15.4 ps); core_clk fails,
  480.1 ps of insertion and 127.0 ps of skew at SS in func (314.5 ps and 69.9 ps at FF), SRAM pins included. In
  shift mode the report now frees scan_en, so the registers behind clock gates get an arrival (commit 4eabe7a);
  core_clk there has 529.9 ps and 127.0 ps at SS, 342.9 ps and 69.9 ps at FF.

Not run or not judged
---------------------

- The own routing rule check (``make check-route-drc``, about 32 GB) was not run on this layout beside the
  sign-off. The ECO routed 103 new buffers with 0 router violations.
- The review runs and ``make lanes6`` were not run on the final netlist.
