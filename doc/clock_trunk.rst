Core clock trunk
================

The ``core_clk`` tree is built in two parts. A trunk of long stages, placed by script, carries the clock from the
port to one tap in each region of the floorplan. Below each tap the tree builder builds a leaf tree over that
region's registers and clock gates. The SRAM clock pins hang on the tap of their own channel. The trunk replaces
the tree builder's H-tree of runs 007 and 008, whose eleven levels wandered round the TSV keep-out and left 463.4 ps
of insertion and 157.2 ps of skew at SS (run 008, sign-off extraction).

The figures come from the prototype on run 008's placed database. The root, the taps and the branches were
printed by the tree stage with the trunk. The stage delays were read in a timing session that built the same
trunk alone, before the trees below the taps and before legalization. Parasitics are estimated from placement,
with clock wires priced at M5 and the trunk at M6 and M7. Figures are late arrivals, so they carry the 5% late
derate of the constraints.

Root
----

The clock mux (the ``clock_mux`` instance of ``core_clk``) is moved from the west edge to the root. The
specification's section Clock trees still keeps it next to the pin and has to follow once the flow adopts the trunk. The root is
the legal point, on a 4 um grid over the core, whose longest route to any tap is shortest. A route has three
straight legs, may cross the macros, and never enters the keep-out. A legal point lies outside the keep-out and
the macros' halos.

On run 008's placement the root lies at (212.1, 120.1) um, against the keep-out's east edge and 7 um above its
south edge. The longest branch from there runs 271.1 um, to the tap of retry bank 0. The feed from the port to the
root runs 262.7 um.

The port drives one buffer next to the pin. From there a feed of its own, with repeaters at even steps, runs to the
mux under the keep-out's south edge. The mux takes the SLVT flavour of its cell, since in the RVT one it was the
slowest stage of the trunk (68 ps at SS in a first trial). A BUFx24 beside the mux drives the first buffer of every
branch.

Taps
----

Every clock pin on the mux's output belongs to one region, found from its location:

- a bank channel, for pins below the middle of the gap between the lower tier and the keep-out, by the retry bank
  above which they lie (the channel between the bank's two macros and the south band below it);
- an upper-tier channel, for pins above the upper tier's lower edge, by the gap between reorder banks around them.
  The gap over the keep-out is the column;
- the west or east band otherwise, by the side of the keep-out's centre line.

A band with more than 3,000 sinks is cut in two at the median of its sinks from west to east, so the east band has
two taps. A tap stands at the centre of its region's sinks, on the middle line of a channel.

.. list-table:: Taps on run 008's placement
   :header-rows: 1

   * - Tap
     - Region
     - Location (um)
     - Sinks
     - Branch (um)
   * - ``bank0`` to ``bank7``
     - retry bank channels 0 to 7
     - x of the channel's middle, y 34.0 to 56.8
     - 103 to 255
     - 92.8 to 271.1
   * - ``west``
     - band west of the keep-out
     - (84.5, 136.4)
     - 804
     - 189.3
   * - ``east0``, ``east1``
     - band east of the keep-out, two halves
     - (244.5, 134.1), (303.7, 137.0)
     - 3,012 each
     - 46.4, 108.6
   * - ``column``
     - above the keep-out, between reorder banks 2 and 3
     - (184.1, 208.3)
     - 1,798
     - 116.2
   * - ``upper0`` to ``upper2``
     - channels between reorder banks 0 and 1, 4 and 5, 6 and 7
     - (40.3, 217.0), (298.5, 184.3), (377.0, 183.2)
     - 30 each
     - 268.7, 150.6, 228.0

A sink here is a register clock pin or a clock gate on the mux's output. Two thirds of the domain's 29,690
registers sit behind the 167 clock gates, so a bank channel's tap has only about a hundred sinks, most of them
gates, and an upper-tier channel's tap has 30 gates and nothing else.

Trunk stages
------------

Each branch has the same number of stages, so every tap is reached through the same cells. A stage drives at most
140 um of wire, which sets two stages for the longest branch and two for the feed. Repeaters stand at even steps
along the route. Where a step falls on a macro, the repeater moves along the route to the nearest legal point.

The table gives the feed and the longest branch, to the tap of bank 0. Delays count from the output of the stage
before, so each one holds the wire into the stage. They were read with the trunk alone built on run 008's
placement, before the trees below the taps and before legalization.

.. list-table:: Trunk stages, late arrivals with the 5% derate
   :header-rows: 1

   * - Stage
     - Cell
     - Wire into it (um)
     - Delay SS (ps)
     - Delay FF (ps)
     - Output SS (ps)
     - Output FF (ps)
   * - port buffer
     - BUFx16f SLVT
     - 0
     - 29.7
     - 17.1
     - 29.7
     - 17.1
   * - feed repeater
     - BUFx16f SLVT
     - 131.4
     - 38.8
     - 28.2
     - 68.6
     - 45.2
   * - clock mux
     - OA222x2 SLVT
     - 132.0
     - 56.7
     - 40.3
     - 125.2
     - 85.5
   * - root buffer
     - BUFx24 SLVT
     - 0.8
     - 32.6
     - 21.0
     - 157.9
     - 106.6
   * - branch stage 1
     - BUFx16f SLVT
     - 0.2
     - 28.5
     - 19.3
     - 186.3
     - 125.8
   * - branch stage 2
     - BUFx16f SLVT
     - 123.6
     - 37.6
     - 26.8
     - 223.9
     - 152.7
   * - tap input
     - 
     - 147.6
     - 14.5
     - 14.1
     - 238.4
     - 166.8

A stage of 130 um costs about 38 ps at SS, of which 10 to 15 ps is wire. The clock mux is still the slowest stage.
The tap buffer's own delay depends on the tree below it, which that session did not build.

The derate adds 5% to every late arrival and takes 5% off every early one. Between registers on two different
taps the path from the port to the root is common and its derate cancels. The branch and the tree below the tap,
about 80 ps and 100 ps at SS, are not common, so a hold check between two taps sees about 18 ps more skew than
the late arrivals show.

Branch balance
--------------

Every branch has the root buffer, two BUFx16f stages and the tap's BUFx16f, so the branches differ only in their
wire. The branches round the keep-out run 46 to 271 um:

- Banks 0 to 3 are reached down the keep-out's east edge and then west at the tap's height, over the lower tier's
  macros. The west band is reached along the keep-out's south edge.
- Banks 4 to 7, the east band and the upper-tier channels 1 and 2 are reached east along the middle band and then
  down or up their channel.
- The column and upper-tier channel 0 are reached up the keep-out's east edge. The wire to channel 0 then crosses
  reorder banks 1 and 2 on M6 and M7.

With the trunk alone the tap inputs arrive between 204.6 ps (``east0``) and 238.4 ps (``bank0``) at SS, and between
139.6 and 166.8 ps at FF. That 34 ps at SS and 27 ps at FF is the wire that the short branches lack. The trees below the taps add a
larger difference, since they range from a few gates to 3,000 sinks. Once they are built, each tap is measured and
buffers (BUFx12f, about 15 ps each at SS) are put ahead of its buffer until its latest register is within one step
of the latest register of all taps. The steps are counted down, so no tap ends later than the latest one.

Trees below the taps
--------------------

The tree builder is given the tap nets, the output net of every clock gate and the mux outputs of the other clocks
(``-clk_nets``). It then leaves the trunk alone. A gated net that is not listed would get no tree.

The trees keep the stage's settings: SLVT BUFx8, BUFx12f and BUFx16f, 40 ps of skew within a tree and 75 ps of
slew at the sinks. The builder balances each listed net on its own, so a gated branch is not balanced against the
registers that its gate's tap drives directly. The tap balance above evens out the taps, but not the registers of
one tap.

SRAM clock pins
---------------

Each macro's clock pin is driven by a BUFx12f beside the pin, whose input hangs on the tap of the macro's own
channel. Reorder banks 2 and 3, whose pins face the column, hang on the column's tap. Delay buffers at the tap bring the pin to 5 ps after the earliest register of the domain. We chose the
early edge of the window for two reasons:

- The read data leaves a macro 218 ps after its clock at SS, and goes to registers clocked anywhere in the
  window. Every picosecond earlier at the macro is setup slack on the read paths.
- The SRAM inputs need about 50 ps of hold. Their data is launched by the bank registers, which are clocked later
  than the macro at this edge, so the hold that the macro's clock gains saves hold buffers at the pins.

The write paths into the macros lose the same amount of setup, but they are short, since the bank registers stand
in a strip along the macro pins. The window that the prototype reaches is not yet known (see the results).

Layers and routing rule
-----------------------

The trunk nets, from the port buffer to the taps, get a non-default rule of double width and double spacing on M6
and M7, and are kept to M6 and M7 by the place-and-route tool's own net setting (a hook in the tool folder). The
leaf trees keep the tree builder's rules on M4 to M7.

Prototype results
-----------------

The run 008 figures are the own clock check on sign-off's extraction of the final layout, as recorded for that run,
and the same check on run 008's tree stage database with the parasitics that the tree stage estimates from
placement. The second pair is the one to compare with the prototype.

.. list-table:: core_clk in func mode, late arrivals, SRAM pins counted
   :header-rows: 1

   * - Layout and parasitics
     - Insertion SS (ps)
     - Skew SS (ps)
     - Insertion FF (ps)
     - Skew FF (ps)
   * - run 008 final layout, sign-off extraction
     - 463.4
     - 157.2
     - not recorded
     - 71.6
   * - run 008 tree stage, placement estimate
     - 501.2
     - 115.1
     - 426.3
     - 162.8

The whole tree stage with the trunk has not yet run to its end on run 008's placement. A first attempt built the
trunk and the trees below the taps (255 nets in 57 s) and then stopped, because the stage's clean-up of the port
nets tried to move the trunk's port buffer, which is kept from changes. The second attempt stopped in the same way
on the clock mux, when the scan clock's port buffer was put ahead of it, and the third on the tap buffer of bank 0,
when the first balance buffer was put ahead of it. All three are mended. The insertion, skew, SRAM window, hold
cells and slack of the whole stage are therefore not yet known.

The third attempt measured one tap before it stopped. The 339 registers behind the tap of bank 0 arrive at 334.4
to 464.3 ps at SS, 425.0 ps on average. That is 130 ps of spread within one tap and 84 ps over the limit of
380 ps, so the trunk as built does not meet the specification's section Clock trees. The spread comes from the
registers behind the bank's clock gates, whose trees the builder does not balance against the gates' tap.

From the trunk alone the tap input of bank 0 arrives at 238.4 ps at SS, so the tap buffer and the tree below it
take 96 to 226 ps there. The two slowest parts of the trunk are the clock mux (56.7 ps) and the 262.7 um feed
under the keep-out, and the trees behind the clock gates are the slowest part below the taps.

Not checked
-----------

- The trunk has not been routed. The double-width rule, the M6 and M7 range and the wire over the macros are
  only in the estimate, which prices the trunk by its layers. Whether the routing hook's layer setting reaches the
  route stage from the saved database was not checked.
- In shift mode ``scan_clk`` now reaches the core clock's mux 210 um farther from its port. The delay lines of the
  scan clock stage were not run on the prototype, and shift mode was not checked.
- The tap balance and the SRAM delay buffers use one assumed step (15 ps at SS) and one round of measurement each.
- Sign-off's clock check, the slew at TT and the routed figures do not exist for the trunk yet.
