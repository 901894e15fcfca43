Core clock trunk
================

The ``core_clk`` tree is built in two parts. A trunk of long stages, placed by script, carries the clock from the
pin through the clock mux to a root west of the keep-out, and from there to one tap in each region of the
floorplan. Below each tap the tree builder builds a leaf tree over the region's registers and clock gates, and
balances the branches behind the gates against the rest. The SRAM clock pins hang on the branch of their own
channel. The trunk replaces the tree builder's H-tree of runs 007 and 008, whose eleven levels wandered round the
TSV keep-out and left 463.4 ps of insertion and 157.2 ps of skew at SS (run 008, sign-off extraction).

The trunk is not yet in the flow. It is kept as a trial: ``flow/trials/clock_trunk.tcl`` with
``flow/trials/clock_trunk_cts.patch`` for the tree stage and the clock-pin slew stage (copy the script into
``flow/``, apply the patch, and add ``flow/clock_trunk.tcl`` to the tree stage's inputs in the make include). The
trial holds attempt 13 (section Shared branches and the wide rule), whose branches share their buffers, on the
leaf levels and gate copies of attempt 12 (section Gate copies and leaf levels); attempt 12's script and patch
are those of commit 8362fca. Attempts 11 to 13 were routed. On the routed layout attempt 13 reads 454.3 ps of
insertion and 78.5 ps of skew at SS in the own clock check on sign-off's extraction (run 015), against 475.9 ps
and 106.1 ps for the flow's tree (run 013), so it misses both limits too. The tree stage of attempts 0 to 12
priced the trunk at the double width of its rule, which the router does not draw. In attempt 12 that read the
tap of upper-tier channel 2 34.6 ps early, and with the load that the SRAM drivers added after the balance, the
latest register 54.5 ps early; section Shared branches and the wide rule gives the measurements.

Sections up to Not checked describe attempt 8 and the figures of the tree stage run on run 008's placed
database, with the parasitics that the stage estimates from placement (clock wires priced at M5, the trunk at M6
and M7 at its rule's double width, which the routed trunk does not have). Insertion and skew are those of the own clock check in functional mode, on the stage's views written
before timing repair, as in the review. Tap windows, stage outputs and SRAM arrivals are those that the stage
itself prints. Figures are late arrivals, so they carry the 5% late derate of the constraints. The attempts are
listed at the end.

Clock mux and root
------------------

The clock mux stays next to the pin, as the specification's section Clock trees asks. The port drives one
BUFx16f at the pin, which drives the mux beside it. The mux takes the SLVT flavour of its cell. A BUFx16f beside
the mux drives the feed to the root, where a BUFx24 drives the first buffer of every branch.

The root is the legal point, on a 4 um grid, whose longest way from the pin to a tap is shortest. Among the points
that tie, the one with the shortest longest branch is taken. A way has three straight legs, may cross the macros,
and never enters the keep-out. On run 008's placement the root lies at (120.1, 112.1) um, 5 um west of the
keep-out and 12 um above its south edge. The longest way from the pin runs 481.0 um, to the tap of retry bank 7,
and the feed from the mux to the root runs 130.4 um in one stage.

The prototype put the root at the middle of the taps, east of the keep-out, and took the clock 262.7 um east and
then back west to the taps near the pin. Those taps, the west band and upper-tier channel 0, have the deepest
trees, and they ended last.

Taps
----

Every clock pin on the mux's output belongs to one region, found from its location:

- a bank channel, for pins below the middle of the gap between the lower tier and the keep-out, by the retry bank
  above which they lie;
- an upper-tier channel, for pins above the upper tier's lower edge, by the gap between reorder banks around them.
  The gap over the keep-out is the column;
- the west or east band otherwise, by the side of the keep-out's centre line.

A band with more than 3,000 sinks is cut in two at the median of its sinks from west to east, so the east band has
two taps. A tap stands at the centre of its region's sinks, on the middle line of a channel. A sink here is a
register clock pin or a clock gate on the mux's output. Two thirds of the domain's 29,690 registers sit behind the
167 clock gates.

A branch has as many stages as its length needs at 140 um a stage, with its first buffer at the root. The
branches therefore differ in delay, and the tap balance evens them out together with the trees.

.. list-table:: Taps and branches on run 008's placement (attempt 8), late arrivals at SS
   :header-rows: 1

   * - Tap
     - Registers
     - Branch (um)
     - Stages
     - Branch end (ps)
     - Registers before the balance (ps)
     - Balance buffers
     - Registers after the balance (ps)
   * - ``bank0``
     - 339
     - 171.1
     - 2
     - 195.9
     - 351.1 to 354.4
     - 4
     - 408.1 to 411.5
   * - ``bank1``
     - 799
     - 104.5
     - 1
     - 165.8
     - 330.3 to 334.4
     - 5
     - 401.7 to 405.8
   * - ``bank2``
     - 1,402
     - 66.2
     - 1
     - 164.8
     - 339.5 to 348.2
     - 4
     - 396.6 to 405.3
   * - ``bank3``
     - 1,297
     - 128.4
     - 1
     - 166.4
     - 349.9 to 358.3
     - 4
     - 406.5 to 415.0
   * - ``bank4``
     - 1,295
     - 176.8
     - 2
     - 194.6
     - 370.8 to 377.6
     - 2
     - 399.0 to 405.8
   * - ``bank5``
     - 1,327
     - 221.8
     - 2
     - 200.5
     - 377.3 to 387.8
     - 2
     - 405.2 to 415.7
   * - ``bank6``
     - 1,019
     - 279.3
     - 2
     - 205.3
     - 376.8 to 383.0
     - 2
     - 404.5 to 410.7
   * - ``bank7``
     - 338
     - 347.6
     - 3
     - 238.3
     - 394.3 to 397.8
     - 1
     - 407.9 to 411.3
   * - ``column``
     - 3,841
     - 160.4
     - 2
     - 194.3
     - 386.4 to 402.1
     - 1
     - 400.1 to 415.8
   * - ``east0``
     - 3,136
     - 175.8
     - 2
     - 195.4
     - 347.0 to 358.9
     - 4
     - 403.9 to 415.8
   * - ``east1``
     - 4,995
     - 237.7
     - 2
     - 202.3
     - 395.6 to 419.4
     - 0
     - 395.6 to 419.4
   * - ``upper0``
     - 938
     - 184.7
     - 2
     - 194.2
     - 373.1 to 413.8
     - 0
     - 373.1 to 413.8
   * - ``upper1``
     - 938
     - 261.2
     - 2
     - 205.0
     - 399.3 to 404.0
     - 1
     - 412.5 to 417.2
   * - ``upper2``
     - 938
     - 340.9
     - 3
     - 241.3
     - 390.0 to 412.0
     - 0
     - 390.0 to 412.0
   * - ``west``
     - 7,088
     - 61.1
     - 1
     - 164.4
     - 392.9 to 417.3
     - 0
     - 392.9 to 417.3

Trunk stages
------------

Delays count from the output of the stage before, so each one holds the wire into the stage. The table follows
the way to ``east1``, whose registers end last, as the stage reported it after the tap balance.

.. list-table:: Trunk stages to the east band's second tap (attempt 8), late arrivals
   :header-rows: 1

   * - Stage
     - Cell
     - Wire into it (um)
     - Output SS (ps)
     - Output FF (ps)
   * - port buffer
     - BUFx16f SLVT
     - 0
     - 25.2
     - 15.1
   * - clock mux
     - OA222x2 SLVT
     - 3.9
     - 64.8
     - 40.4
   * - feed buffer
     - BUFx16f SLVT
     - 0.9
     - 89.7
     - 55.3
   * - root buffer
     - BUFx24 SLVT
     - 128.3
     - 136.8
     - 89.8
   * - branch stage 1
     - BUFx16f SLVT
     - 2.9
     - 166.0
     - 109.5
   * - branch stage 2
     - BUFx16f SLVT
     - 117.9
     - 202.3
     - 135.5
   * - tap buffer
     - BUFx16f SLVT
     - 118.7
     - 235.3
     - 160.1

Ahead of the root the clock spends 136.8 ps at SS, of which the mux takes 39.6 ps although it drives one buffer
beside it. A stage of about 120 um costs 33 to 36 ps at SS. The farthest tap, ``bank7``, is reached at 238.3 ps
by its third stage.

Where an even step falls on a macro, the repeater moves along the route to the nearest legal point, and a stage
can then drive more than 140 um. In attempt 6 the third stage to ``upper2`` drove 170.9 um for that reason (T8
in the review). The stage does not check the rule.

Trees below the taps
--------------------

The tree builder is called twice. The first call builds a tree on the output net of every clock gate. The second
builds the tap nets and the mux outputs of the other clocks, and counts the time behind each gate when it
balances, so it drives the gates from a higher level or pads their way in, and a gated register ends with the
registers that the tap drives directly. A single call over all these nets built each gated net alone, and a
tap's registers then spanned 117 to 201 ps with the gated ones at the late end (review, T1). With two calls the
taps span 3.3 to 40.7 ps (attempt 8). The lane trees are built the same way and return to run 008's figures,
with 3.5 to 13.1 ps of skew and 253.2 to 289.1 ps of insertion at SS.

The trees keep the stage's settings: SLVT BUFx8, BUFx12f and BUFx16f, 40 ps of skew within a tree and 75 ps of
slew at the sinks. The clock gates take the SLVT flavour of their cell (ICGx2) before the trees are built.

The deepest trees are those of gated groups whose registers placement has spread far from their gate. A lane's
payload gates drive 32 registers each, spread over up to 217 um (lane 0's gates stand at x = 42 um, their
registers run to x = 252 um). The builder took four or five levels behind such a gate, 97 to 126 ps, and these
registers were the latest of the west band and of ``east1`` (attempt 3).

A core clock gate whose farthest register lies 100 um or more from it is therefore moved to the centre of its
registers' bounding box before the regions are found, and then legalized. A gate whose centre lies in another
region stays, since its wide tree would then set the time of the region that it joins. On run 008's placement 33
of the 167 gates move. Moving every gate that stays in its region (125 gates, attempt 6) also moved the reorder
latch gates of ``upper2`` away from its tap, and that tap then ended 15 ps later. With the 100 um rule the
latest registers of ``east1`` end 14.8 ps earlier and those of the column 9.5 ps earlier than without a move
(attempt 3). ``east0`` and ``bank5``, which take moved gates, end 27.9 and 8.3 ps later, still ahead of the
latest tap.

Tap balance
-----------

Buffers (BUFx12f) between a branch end and its tap bring each tap's latest register up to the latest of all taps.
Since buffers can only add delay, this gives the lowest insertion for a skew of the widest tap's window, and no
other target does better on both. The first round assumes 15 ps a buffer. The stage then measures every tap again,
takes the step that each chain gave (13.2 to 14.3 ps at SS), and sets each chain anew, adding or removing
buffers. The stage prints both edges of every tap's window after the balance.

SRAM clock pins
---------------

Each macro's clock pin is driven by a BUFx12f beside the pin, whose input hangs on the branch end of the macro's
own channel, ahead of the tap's balance buffers. Reorder banks 2 and 3, whose pins face the column, hang on the
column's branch. Delay buffers at the branch end bring the pin to 5 ps after the earliest register of the domain,
at the early edge of the registers' window. The chain is set from a first measurement and set again with the
step that it gave.

We chose the early edge of the window for two reasons:

- The read data leaves a macro 218 ps after its clock at SS, and goes to registers clocked anywhere in the
  window. Every picosecond earlier at the macro is setup slack on the read paths.
- The SRAM inputs need about 50 ps of hold. Their data is launched by the bank registers, which are clocked later
  than the macro at this edge, so the hold that the macro's clock gains saves hold buffers at the pins.

Without delay buffers the pins arrive at 197.1 to 297.2 ps at SS. With 5 to 12 delay buffers each they land at
371.1 to 385.4 ps, against the target of 378.1 ps and a registers' window of 373.1 to 419.4 ps (attempt 8). The
step of about 14 ps leaves a pin up to 7 ps off the target, so the earliest pins lie 2.0 ps ahead of the window.

Port registers
--------------

The port budgets count from the mean arrival at the core clock's registers, and the port registers of
``tx_data`` and the flit links must lie within 30 ps of it. With the taps balanced, the farthest of the 708 lies
11.6 ps after the mean of 408.5 ps at SS and 10.6 ps after the mean of 273.7 ps at FF (attempt 8). The stage
reports this and does not fail on it.

Layers and routing rule
-----------------------

The trunk nets, from the port buffer to the taps, get a non-default rule of double width and double spacing on M6
and M7, and are kept to M6 and M7 by the place-and-route tool's own net setting (a hook in the tool folder). That
setting belongs to the session, while the rule is saved with the database, so the route and ECO stages set the
range again on every net that has the trunk's rule. On attempt 8's saved database those lines find the 32 trunk
nets by their rule. The leaf trees keep the tree builder's rules on M4 to M7. The router keeps the trunk on M6
and M7 but draws it at the layers' own width (section Shared branches and the wide rule).

The trunk's cells are placed FIRM once legalized. The clock mux, the port buffers, the balance buffers, the SRAM
drivers and their delay buffers are placed FIRM after the stage's last legalization before repair, and every one
is kept from changes.

Insertion budget
----------------

The specification allows 380 ps of insertion at SS. Attempt 8 ends at 421.9 ps, and the way to the latest
register of its latest tap (``g_lane[5].u_rx_lane.g_payload_word[6].data[2]`` on ``east1``, behind one of
lane 5's payload gates) adds up as follows. The figures are the early arrivals of that way at SS, as the capture
side of a setup check sees them, so the late insertion is about 10% higher.

.. list-table:: Way to the latest register of east1 (attempt 8), early arrivals at SS
   :header-rows: 1

   * - Part
     - Delay (ps)
   * - pin, port buffer, mux and feed buffer
     - 71.4
   * - feed wire and root buffer
     - 40.8
   * - two branch stages
     - 56.9
   * - tap buffer
     - 29.1
   * - tree to the gate (three buffers)
     - 75.9
   * - gate
     - 30.5
   * - gated tree (two buffers)
     - 51.4
   * - total
     - 356.0

The tap balance does not set the insertion, since ``east1``, the latest tap before the balance, gets no balance
buffer and the others are brought up to it. To meet 380 ps the latest registers have to end about 42 ps earlier
at SS, some 38 ps of early arrival on this way. Of the 356.0 ps the trunk up to the tap takes 198.2 ps, and the
rest is a tree of 4,995 registers whose gated groups are spread, so the limit asks for both a shorter
trunk to the far taps (fewer stages, or a mux that costs less than 30 ps) and shallower trees behind the gates,
for instance gates copied next to each part of a spread group.

Attempts
--------

Every attempt ran the tree stage on run 008's placement. Attempt 0 is the prototype as reviewed. Its figures
before repair are the review's, and its hold cells and setup WNS come from a whole run of the same script. Hold
cells and setup WNS are those at the end of the whole stage, after setup and hold repair. Lane skew is the range over the eight ``rx_clk`` lanes.

.. list-table:: Tree stage attempts, own clock check before repair
   :header-rows: 1

   * - Attempt
     - Change
     - core_clk SS insertion / skew (ps)
     - core_clk FF insertion / skew (ps)
     - Lane skew SS, FF (ps)
     - SRAM pins and registers, late at SS (ps)
     - Hold cells
     - Setup WNS SS (ps)
   * - 0
     - prototype: trunk from a root east of the keep-out, one builder call over every gated net
     - 535.4 / 204.7
     - 356.3 / 132.4
     - 81.1 to 104.3, 46.7 to 60.7
     - 334.7 to 402.4 against 335.4 to 536.2
     - 24,132
     - -51.1
   * - 1
     - gated nets built first, then the taps and lane roots, so that the gates are balanced
     - 482.9 / 56.2
     - 328.1 / 45.2
     - 2.9 to 17.3, 9.6 to 20.6
     - up to 445.2 against 431.3 to 486.9
     - not run
     - not run
   * - 2
     - as 1, with SLVT clock gates
     - 475.1 / 54.3
     - 327.3 / 42.2
     - 3.2 to 13.1, 2.6 to 16.0
     - not kept
     - not run
     - not run
   * - 3
     - as 2, with the mux at the pin, the root at the shortest way from the pin, branch stages by length,
       the tap balance measured and set again, SRAM drivers on the branch ends
     - 438.0 / 53.2
     - 301.0 / 42.4
     - 3.4 to 13.1, 2.5 to 16.0
     - 386.2 to 399.4 against 386.7 to 434.2
     - 14,468
     - met
   * - 4
     - as 3, without the root buffer (a BUFx24 as the feed's last stage)
     - 438.6 / 53.2
     - 313.7 / 42.3
     - 2.6 to 16.0 (both corners)
     - about as 3
     - 19,906
     - -6.8
   * - 5
     - as 3, with every core clock gate moved to the centre of its registers
     - 447.5 / 52.9
     - 308.8 / 44.0
     - 2.8 to 16.2, 5.8 to 19.3
     - 396.0 to 411.3 against 398.1 to 441.9
     - 8,967
     - met
   * - 6
     - as 3, with the gates moved whose centre stays in their region (125)
     - 429.6 / 51.1
     - 299.2 / 45.6
     - 3.2 to 12.0, 2.6 to 14.2
     - 380.9 to 395.1 against 383.2 to 427.0
     - 14,738
     - met
   * - 7
     - as 6, with BUFx24 trunk stages of up to 180 um
     - 446.9 / 44.3
     - 317.0 / 44.3
     - 3.2 to 12.0, 2.4 to 14.2
     - 404.1 to 417.1 against 404.9 to 441.8
     - 15,020
     - met
   * - 8
     - as 6, moving only the gates whose farthest register lies 100 um or more away (33)
     - 421.9 / 52.3
     - 291.4 / 41.3
     - 3.5 to 13.1, 2.5 to 16.0
     - 371.1 to 385.4 against 373.1 to 419.4
     - 13,347
     - met
   * - 9
     - as 8, with every clock gate at the x4 size
     - 430.2 / 42.7
     - 300.7 / 43.2
     - 2.3 to 6.4, 2.7 to 7.3
     - 388.9 to 400.8 against 390.1 to 427.5
     - 14,348
     - -7.6
   * - 10
     - as 8, with the x4 size for the gates of more than 64 registers
     - 425.3 / 40.7
     - 290.9 / 35.1
     - 3.2 to 14.1, 2.6 to 17.0
     - 386.0 to 399.6 against 388.0 to 421.5
     - 14,092
     - met

Notes on the attempts:

- Attempt 1 fixed the skew and the lanes at once, which shows that the spread of attempt 0 came from building
  the gated nets and the taps apart. Its insertion then stood at the gated tail.
- The gates' SLVT cell (attempt 2) gained 7.8 ps at SS. The builder's option that lets it copy clock gates was
  tried with it and made no copy, so it is not used.
- Attempt 3 took 45 ps off the insertion, mostly at the west band and upper-tier channel 0, which no longer wait
  for the clock to come back from the east. Repair then met setup at both corners and needed 40% fewer hold cells
  than attempt 0. Of its hold cells 256 pad SRAM inputs and 1,804 the RX input registers, where attempt 0 had 25
  and none.
- The root buffer of attempt 3 costs no time that its removal saves (attempt 4), since its delay is that of the
  feed's wire and the 15 branch inputs, which the feed's last stage then drives instead.
- Moving every gate (attempt 5) took 49 and 55 ps off the latest registers of ``east1`` and the west band, but
  moved 192 registers onto upper-tier channel 2, which then ended 30 ps later and set the insertion. Attempt 6
  keeps each gate in its region, and attempt 8 moves only the gates that are far from their registers.
- Stronger and longer trunk stages (attempt 7) made the west band and upper-tier channel 0 end 23 and 34 ps later
  than in attempt 6. The cause was not traced.
- The x4 gates (attempt 9) made the upper-tier channels end 12 to 46 ps earlier and narrowed the lanes to
  7.3 ps of skew, but the east band's second tap, whose latest registers sit behind the lanes' 32-register
  payload gates, ended 8 ps later and set the insertion.
- With the x4 size only on the large gates (attempt 10) the upper-tier channels keep their gain and the skew
  falls to 40.7 ps at SS and 35.1 ps at FF, while the insertion is 3.4 ps above attempt 8. The flow keeps
  attempt 8, since insertion is the limit that fails, and attempt 10 is the better tree once it is met.
- Hold cell counts vary between runs of nearly the same tree (attempts 3 and 4, 14,468 and 19,906), so one run
  of each is not a measure of a change.

Commands: each attempt is the branch's tree stage script on run 008's placed database (``PNR_DIR`` on the
attempt's own folder), with the stage's DEF and placement-estimated SPEF written before setup repair, and then
the own clock check at SS and FF in functional mode on those views. Attempts 1 and 2 stopped after the views.

Not checked
-----------

- The insertion is over the specification's 380 ps at SS in every attempt, so the route stage was not run and the
  trunk has not been routed. The route and ECO stages set the trunk's layers again, but a routed trunk's length,
  layers and arrivals were not read.
- Shift mode was not checked. ``scan_clk`` reaches the core clock's mux near the pins again, as in run 008,
  but the scan clock stage and shift-mode timing were not run on these attempts.
- The SRAM input hold slack by bank was not reported. Hold cells are counted by endpoint only.
- The clock-pin slew at TT and sign-off's clocks check were not run. The stage still does not fail when a tap's
  window is wider than the tree skew or when a port register lies more than 30 ps from the mean.
- Attempts 1 and 2 ran only to the figures before repair.

Gate copies and leaf levels
---------------------------

Attempts 11 and 12 keep the trunk, the tap balance and the SRAM drivers of attempt 8 and change what lies below
the taps. They ran on the placed database of run 012's netlist, which runs 012 and 013 also use.

- Every core clock gate drives its registers directly. Where they are more than 16 or span more than 30 um (x
  plus y), the gate is copied, with the same enable and test enable, and each copy stands at the centre of its
  share of the registers. The gates and copies take the SLVT ICGx5 cell, whose clock pin loads the tree no more
  than the ICGx2 that synthesis gives. Attempt 12 made 1,629 copies.
- Registers that no gate drives are grouped into leaf nets of at most 28 pins and 40 um, each with a BUFx12f at
  its centre. Mid buffers (BUFx16f) drive the leaf buffers and the gates, at most 12 loads within 80 um, and the
  tap (BUFx24) drives the mid buffers. Every register is then three stages behind its tap, gated or not. The
  tree builder had taken five levels below a tap of 338 registers.
- A region with more than 2,000 registers, a gate counting with its registers, is cut at the median of its sinks
  along its longer side, and again while a part is too large. Attempt 12 has 23 taps.
- Trunk stages drive at most 100 um, and the tap and mid nets take the trunk's rule on M6 and M7.
- The clock mux is fixed in place but not kept from changes, so that the scan clock stage can put its delay line
  on the mux's scan_clk input. The scan clock stage and every later stage ran.
- The clock-pin slew stage also treats a clock gate that drives a slow register pin, by moving it to the centre of
  its registers or giving it the next larger size up to ICGx5. In a run with 100 um stages and gates of up to 24
  registers, three gates of lane 5 stayed over 60 ps at TT, and the larger DC sizes could only be legalized 73 um
  away. The smaller groups of attempt 12 left no pin over 54 ps.

Attempt 11 differs from attempt 12 in its limits: trunk stages of up to 180 um, gates of up to 24 registers and
40 um, mid buffers within 120 um, and only the trunk's nets on the wide rule.

Routed trunk
------------

Both attempts ran the whole flow from the tree stage to GDS. The finish stage's own figures met setup and hold at
both corners, and the route stage's detailed routing ended with no violation. Figures are late arrivals at SS in functional
mode from the own clock check, with the SRAM clock pins counted in the skew.

.. list-table:: core_clk on the routed layouts
   :header-rows: 1

   * - Layout
     - Registers, tree stage estimate (ps)
     - Insertion / skew, routed (ps)
     - Extraction
   * - run 013 (the flow's tree)
     - not printed
     - 475.9 / 106.1
     - sign-off's
   * - attempt 11
     - 330.5 to 365.5
     - 455.9 / 119.0 (FF: 342.3 / 112.3)
     - sign-off's parasitics check alone
   * - attempt 11
     - 330.5 to 365.5
     - 444.4 / 113.5
     - own, the kit's extraction rules
   * - attempt 12
     - 359.6 to 397.4
     - 454.2 / 92.2
     - own, the kit's extraction rules

The own extraction read attempt 11 11.5 ps earlier than sign-off's did. On the routed layout the latest register
of attempt 12 is ``g_lane[4].u_rx_lane.last_half[0]``, behind upper-tier channel 1:

.. list-table:: Way to the latest register of attempt 12, routed, late arrivals at SS
   :header-rows: 1

   * - Stage
     - Output (ps)
   * - port buffer and clock mux
     - 61.4
   * - two feed stages
     - 111.3
   * - root (BUFx24, 23 branches)
     - 153.1
   * - three trunk stages
     - 256.5
   * - two balance buffers
     - 317.6
   * - tap
     - 343.4
   * - mid buffer
     - 404.0
   * - clock gate
     - 447.4
   * - register clock pin
     - 454.2

The stage's own figures put attempt 12's registers at 359.6 to 397.4 ps, and the routed layout at 454.2 ps. The
cause is the trunk's wide rule (section Shared branches and the wide rule): the stage priced the trunk at double
width, and the router drew it at the layer's own width. Read again in a new session, attempt 12's tree stage
database gives 451.9 ps. On the routed layout:

- In attempt 11 the trunk stages of up to 180 um reached their next buffer with slews of 130 to 154 ps, and each
  such wire took 38 to 46 ps. Stages of 100 um in attempt 12 brought the trunk to 26 to 37 ps a stage.
- The balance buffers were set on the stage's figures, which ranked the taps in another order than the routed
  layout. Upper-tier channel 1, the latest tap once routed, carries two balance buffers (61 ps with the wire to
  the tap) that it does not need.
- In upper-tier channel 1 the mid stage took 60.5 ps. In attempt 11 the tap of upper-tier channel 2 stood at
  the channel's foot, with its mid buffers up to about 65 um above it.
- The root drives 23 branches and takes 41.8 ps.

Trials of the tree builder's own options, on the same placed database and before repair (registers only, late at
SS on placement estimates, with the port's and mux's buffers as the builder left them): its tree as the flow
builds it 444.9 to 477.1 ps; with clock gates freed for copies 412.9 to 441.6 ps; with that and a leaf slew of
50 ps 402.2 to 436.8 ps; larger leaf clusters, longer buffer distances, BUFx24 in the buffer list or a skew limit
of 60 ps put the latest registers at 436.8 to 448.0 ps. None was routed.

Not checked in attempts 11 and 12:

- Sign-off's clocks and slack checks and the whole sign-off were not run, nor the other own checks. Attempt 12's
  figures come from the own extraction, which read attempt 11 11.5 ps earlier than sign-off's.
- Shift mode: the scan clock stage and the shift ECO ran and met shift timing in the flow's own figures, and the
  own clock check gave attempt 11 119.0 ps of skew at SS in shift mode. Attempt 12 was not checked there.
- The copies add 1,629 clock gates and change no function. Equivalence of the routed netlist was not checked.

Shared branches and the wide rule
---------------------------------

The tree stage makes the trunk's rule of double width and spacing on M6 and M7 and assigns it to the trunk, tap
and mid nets. In that session the placement estimate prices those nets at the rule's width. The router draws
them at the layer's own width: every M6 and M7 segment of attempt 12's routed trunk nets is written as a taper in its
DEF (11,406 segments), and the M6 and M7 wires of those nets in the routed database are 32 nm wide, the layers'
own width, not 64 nm. The same estimate, taken on the stage's
saved database in a new session, prices them at the layer's width too, and that matches the routed layout.
``flow/trials/clock_estimate.tcl`` reads a tree stage database in a new session, or a routed layout with its
parasitics, and prints each tap's output and latest registers and the window of the register and SRAM clock
pins (late arrivals at SS in functional mode).

.. list-table:: Attempt 12, the tree stage's figures against a new session and the routed layout
   :header-rows: 1

   * - Source
     - Registers (ps)
     - SRAM clock pins (ps)
     - Insertion / skew with the SRAM pins (ps)
   * - tree stage, in the session that made the rule
     - 359.6 to 397.4 (after the balance)
     - aimed at 364.6
     - not printed
   * - stage database, new session
     - 374.8 to 451.9
     - 373.8 to 403.9
     - 451.9 / 78.0
   * - routed, own extraction
     - 370.2 to 456.4
     - 363.6 to 399.3
     - 456.4 / 92.8

In the new session the way to upper-tier channel 2 reads the root at 159.6 ps and the tap at 358.5 ps, where the
stage had printed 153.5 and 323.9 ps. With the rule made and assigned again in the new session, the same
estimate gives 153.5 and 323.9 ps. So the figures of every attempt above, taken in the stage's own session, price
the trunk at the double width; attempts 0 to 10 were not read again.

Drawn at the rule's width after routing, the trunk gains little and breaks the rules. ``flow/trials/trunk_widen.py``
drops the taper from the M6 and M7 segments of the rule's nets in a routed DEF (11,144 segments of 334 nets in
attempt 12), and ``flow/trials/trunk_widen_check.tcl`` extracts it with the kit's rules and counts the routing
rule violations of its wires. On attempt 12 the insertion falls from 456.4 to 443.2 ps and the skew from 92.8
to 85.1 ps, while the wires go from no violation to 9,235 (4,586 of width, 4,171 of spacing, 279 end-of-line,
158 others); the extraction found two places where widened wires touch another net.

The stage also hung the SRAM drivers on the branch nets after the tap balance. Their wires load those nets, and
in a variant of attempt 13 without the last two changes below, that moved the latest tap, upper-tier channel 2,
from 447.6 to 471.9 ps.

Attempt 13, the trial that ``flow/trials/`` now holds, changes the trunk and the stage:

- The branches share their buffers. Along each route a buffer stands every 100 um from the root, and one more
  50 um before the tap unless that falls within 25 um of the last. A buffer reuses the one that its parent already
  drives within 8 um, and a shared buffer takes the BUFx24 cell. Of routes of equal length the one along the
  keep-out's edge comes first, so that branches that run the same way share their legs. The root then drives 6
  branches instead of 23, with 23 trunk buffers where attempt 12 had 51.
- Taps whose branch is at most 150 um long hang on a second root buffer beside the first, so that their stages
  do not load the root of the far branches. It drives 8.
- The rule is assigned only at the end of the stage, after the balance and the SRAM lead, so that the stage
  measures the tree as the router will draw it. The route and ECO stages still find the trunk nets by the rule.
- Each SRAM driver takes at least one delay buffer at the tap, so that its wire does not load the branch net.
- After the SRAM drivers the taps are balanced once more, by adding buffers only, and the SRAM chains are aimed
  again at the early edge of the registers.

Two variants were tried and dropped, each on the tree stage's figures with the rule assigned at the end: a first
branch buffer 50 um from the root with BUFx24 trunk buffers ended 19.1 ps later at the balance, and the taps of
upper-tier channels 0 to 2 moved to the mouths of their channels below the tier ended 12.1 ps later after the
last balance.

.. list-table:: Attempt 13 on run 012's placed database, late arrivals at SS in functional mode
   :header-rows: 1

   * - Source
     - Registers (ps)
     - SRAM clock pins (ps)
     - Insertion / skew with the SRAM pins (ps)
   * - stage database, new session
     - 407.5 to 446.5
     - 386.1 to 401.5
     - 446.5 / 60.4
   * - routed (run 015), own extraction (the views' SS parasitics)
     - 394.0 to 448.8
     - 373.0 to 397.4
     - 448.8 / 75.8
   * - routed (run 015), sign-off's extraction
     - 399.4 to 456.5
     - 378.0 to 403.3
     - 456.5 / 78.5

The own clock check reads the routed layout on sign-off's extraction at 454.3 ps of insertion and 78.5 ps of skew
at SS, and 330.2 ps and 69.7 ps at FF (run 015), against 475.9 and 106.1 ps at SS for the flow's tree (run 013).

The latest registers are those of upper-tier channels 0 to 2 (445.0 to 446.5 ps), whose taps end at 356 to
359 ps. Attempt 13 takes 5.4 ps off attempt 12's insertion on the new session's estimate and 17.6 ps off its
skew. It still misses 380 ps, by 66.5 ps on that estimate and by 74.3 ps in the own clock check of the routed layout. The way from the mux to a far tap spends about 40 ps a 100 um stage
on wires drawn at the layer's width (37 to 41 ps on the way to retry bank 7), and the three levels below a tap
take 87 to 91 ps. The plan counts on the wide rule on M6 and M7, which this router does not draw, and
which gained only 13.2 ps where it was drawn after routing. Stages between 100 and 180 um, a trunk kept on M7, and taps
nearer the far registers have not been tried.
