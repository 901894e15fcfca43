Core clock tree
===============

The ``core_clk`` tree is built by our own script, ``flow/clock_trunk.tcl``, which the tree stage
(``flow/cts.tcl``) sources. The tree builder of the place-and-route tool builds only the lane clocks and ``pclk``.
The core clock reaches 30,230 registers and 24 SRAM clock pins over a die of 417.3 x 260.8 um, from a pin on the
west edge, round the TSV keep-out. The specification allows 380 ps of insertion and 60 ps of skew at SS.

On run 016's routed layout the own clock check reads 369.4 ps of insertion and 43.2 ps of skew at SS, and 256.3
and 31.8 ps at FF, on sign-off's extraction, with the SRAM clock pins in the skew. Figures below are late arrivals
at SS in functional mode, and so carry the 5% late derate of the constraints.

Structure
---------

.. list-table:: Levels of the core clock tree
   :header-rows: 1

   * - Level
     - Cells
     - Placement
   * - port buffer
     - BUFx6f
     - at the pin
   * - clock mux
     - AO22x2
     - beside the port buffer
   * - root
     - BUFx24
     - beside the mux
   * - split buffers, one for each far tap
     - BUFx12f
     - beside the root
   * - line buffers
     - BUFx12f
     - at equal steps of at most 115 um along each far tap's route
   * - feed and near root
     - BUFx16f, BUFx12f, BUFx24
     - from the mux to the root point west of the keep-out
   * - near branches
     - BUFx16f
     - every 100 um from the near root
   * - balance buffers
     - BUFx12f
     - at the tap
   * - tap
     - BUFx24
     - middle of the region's sinks
   * - mid buffers
     - BUFx16f
     - centre of up to 12 loads within 80 um
   * - leaf buffers and clock gates
     - BUFx12f, ICGx5
     - centre of up to 28 registers within 40 um, or 16 registers within 30 um behind a gate

Every cell of the tree is SLVT. Every register is three stages behind its tap, gated or not.

Pin, mux and root
-----------------

The clock mux stays next to the pin, as the specification's section Clock trees asks. Synthesis maps it to an
OA222 that also holds the consensus term of both clocks. The tree stage replaces it by an AO22x2 on the same nets
(``core_clk`` and the inverse of ``test_mode`` on one pair, ``scan_clk`` and ``test_mode`` on the other), which
selects the same clock 6 ps sooner at SS. The consensus term only keeps the output steady while the select
changes, and ``test_mode`` is held in each mode. The stage stops if the mux is not that OA222 on those nets.

The root, a BUFx24 beside the mux, drives one split buffer for each far tap. A far tap is one whose route from
the root point is longer than 150 um. The root point is the legal point whose longest way from the pin to a tap
is shortest, at (120.1, 128.1) um on run 016's placement. A feed of two stages carries the clock there to the
near root, which drives the near taps.

Regions and taps
----------------

Every sink on the mux's output belongs to one region, found from its location: the bank channel below it in the
lower tier, the channel between the reorder banks around it in the upper tier (the gap over the keep-out is the
column), or else the west or east band. A region of more than 2,000 registers, a gate counting with its
registers, is cut at the median of its sinks along its longer side, and again while a part is too large. Run 016
has 23 taps.

A tap stands at the middle of its sinks' bounding box, on the middle line of its channel. At the mean of the sinks
the tap of retry bank 7 stood 61 um from its farthest registers, next to which its line had already passed.

Lines
-----

A far tap gets a line of its own from the pin, so that every long stage drives one load. Where branches shared
their buffers, a buffer drove several long stages and took 52 to 62 ps for a stage of 73 to 99 um (run 015's
tree, placement estimate). The router draws the lines at the layers' own width, and at that width a repeated
line costs the following at SS (``flow/trials/repeater_chain.py``, the slower edge, M6):

.. list-table:: Repeated line on M6 at SS, one load a stage
   :header-rows: 1

   * - Cell
     - 80 um (ps/um)
     - 100 um (ps/um)
     - 130 um (ps/um)
     - Slew at 100 um (ps)
   * - BUFx12f
     - 0.385
     - 0.368
     - 0.357
     - 42.4
   * - BUFx16f
     - 0.415
     - 0.393
     - 0.377
     - 41.5
   * - BUFx24
     - 0.479
     - 0.443
     - 0.419
     - 41.3
   * - INVx11
     - 0.338
     - 0.336
     - 0.351
     - 65.4

We use BUFx12f. Inverter lines were tried, with the split buffer left a buffer where a line had an odd number of
stages, and the latest tap ended 9.6 ps later before the balance (placement estimate); the cause was not traced. A
route has three straight legs, may cross the macros on M6 and M7, never enters the keep-out, and of routes of equal
length takes the one along the keep-out's edges first. A line buffer that falls on a macro moves along the route to
the nearest legal point.

Near taps keep the shared branches of the earlier trunk: a buffer every 100 um from the near root, the last at
most 50 um before the tap, and a buffer reused where a parent already drives one within 8 um.

Cells on fixed sites
--------------------

Rows in the channels are full, and a cell placed there by the legalizer lands where there is room: taps of the
upper-tier channels were legalized up to 42 um from their points, and a clock gate 40 um from its registers. The
script therefore puts every cell of the tree on the free site nearest its point and fixes it there before the
next legalization, which then moves the ordinary cells out of its way. Sites taken by fixed cells are kept row by
row. A clock gate held in a placement region keeps the group of registers nearest to where placement put it, and
is fixed only where its sites fall inside the region; its copies belong to no region.

Below the taps
--------------

Every core clock gate drives its registers directly. Where they are more than 16 or span more than 30 um (x plus
y), the gate is copied, with the same enable and test enable, and each copy stands at the centre of its share of
the registers (1,629 copies in run 016). The gates take the SLVT ICGx5, whose clock pin loads the tree no more
than the ICGx2 that synthesis gives. Registers that no gate drives are grouped into leaf nets of at most 28 pins
within 40 um, each with a BUFx12f at its centre. Mid buffers (BUFx16f) drive the leaf buffers and the gates, at
most 12 loads within 80 um, and the tap drives the mid buffers. Run 016 has 514 leaf buffers and 255 mid buffers.

Tap balance
-----------

Buffers (BUFx12f) between a line and its tap bring each tap's latest register up to the latest of all taps. Since
buffers can only add delay, this gives the lowest insertion for a skew of the widest tap's window. The first round
assumes 15 ps a buffer, then the step that each chain gave is measured (11.7 to 15.0 ps in run 016) and each chain
is set again. Run 016 has 87 balance buffers, and its latest tap before the balance was retry bank 7 (353.6 to
369.6 ps, placement estimate).

SRAM clock pins
---------------

Each macro's clock pin is driven by a BUFx12f beside the pin, through a chain of delay buffers that starts at the
tap of the macro's channel and hangs on the line ahead of the balance buffers. The chain's first buffer is the
only load that it puts on the line, so the drivers are hung before the taps are balanced and the chains are set
afterwards without moving the taps. The chains aim each pin 10 ps after the earliest register:

- The read data leaves a macro 218 ps after its clock at SS and goes to registers clocked anywhere in the window,
  so every picosecond earlier at the macro is setup slack on the read paths.
- The SRAM inputs need about 50 ps of hold. Their data is launched by bank registers clocked later than the
  macro, so the macro's early clock also saves hold buffers at its pins.

Layers and routing rule
-----------------------

The trunk, line, tap and mid nets are kept to M6 and M7 by the place-and-route tool's own net setting (a hook in
the tool folder). That setting belongs to the session, while a non-default rule is saved with the database, so
the stage assigns these nets a rule of double width and spacing, and the route, clock-slew and ECO stages find the
nets by it and set the range again. The router draws the rule's nets at the layers' own width. The rule is
assigned only at the end of the stage, because the placement estimate prices a net by its rule's width and the
balance must be set on the delays that the routed wires will have.

Run 016
-------

.. list-table:: core_clk, late arrivals at SS in functional mode
   :header-rows: 1

   * - Source
     - Registers (ps)
     - SRAM clock pins (ps)
     - Insertion / skew (ps)
   * - tree stage database, new session (placement estimate)
     - 335.3 to 373.5
     - 340.8 to 352.0
     - 373.5 / 38.2
   * - routed, own extraction (the views' SS parasitics)
     - not printed
     - not printed
     - 365.7 / 44.2
   * - routed, sign-off's extraction
     - 331.1 to 368.5
     - 324.4 to 348.7
     - 369.4 / 43.2

The first and last rows are ``flow/trials/clock_estimate.tcl``, the others and the insertion of the last row the
own clock check (``scripts/clock_report.tcl``), which counts the SRAM pins among the sinks. At FF the own clock
check reads 256.3 ps and 31.8 ps, and in shift mode the skew is 43.2 ps at SS and 31.8 ps at FF.

.. list-table:: Way to the latest register of run 016, routed, sign-off's extraction
   :header-rows: 1

   * - Stage
     - Input arrival (ps)
   * - port buffer
     - 3.2
   * - clock mux
     - 18.4
   * - first feed stage
     - 49.7
   * - second feed stage
     - 78.1
   * - near root
     - 102.7
   * - near branch buffer
     - 154.2
   * - four balance buffers
     - 188.8 to 235.3
   * - tap of the column's first part
     - 249.5
   * - mid buffer
     - 296.2
   * - clock gate copy
     - 331.9
   * - register clock pin (``u_tx_striper.g_entry[0].payload[4]``)
     - 368.5

The latest tap before the balance, retry bank 7, is reached through the root at 50.5 ps, its split buffer at
87.2 ps and three line buffers, and its tap input at 257.9 ps (placement estimate).

Not checked
-----------

- The balance and the SRAM chains are set on the placement estimate. Routed, the registers' window moved 4 ps
  earlier at its early edge and 5 ps earlier at its late edge, and the SRAM pins spread from 11.2 to 24.3 ps.
- The near branches still share buffers. Their taps end early and take balance buffers.
- The tap of a bank channel stands at the middle of its sinks, while the line arrives along the channel's top. A
  tap halfway up took 3 ps off the insertion and added 7 ps of skew on the placement estimate, and is not used.

Earlier trees
-------------

Runs 007 to 013 used the tree builder's own H-tree, whose eleven levels round the keep-out left 475.9 ps of
insertion and 106.1 ps of skew (run 013). Runs 014 and 015 routed two trunk trials with shared branches (attempts
12 and 13), which gave 454.2 and 454.3 ps. This note at commit dc84d9b describes attempts 0 to 13. The trial
script and patch of attempt 13 stay in ``flow/trials`` (``clock_trunk.tcl``, ``clock_trunk_cts.patch``), outside
the build and CI, and apply to the flow of that commit.
