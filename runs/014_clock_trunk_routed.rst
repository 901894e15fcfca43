Core clock trunk with own leaf levels, routed
=============================================

Run 014 is a trial of the core clock tree, not a delivered layout. It takes run 012's placed database (its
netlist, RTL 7b516b7) and runs the flow from the tree stage to GDS with the trunk of the design note Core clock
trunk, in two forms (attempts 11 and 12), to see whether the trunk meets the specification's insertion and skew
limits once routed. Neither does. The flow keeps the tree builder's tree, and run 013 stays the present layout.
The trial script and its patch are ``flow/trials/clock_trunk.tcl`` and ``flow/trials/clock_trunk_cts.patch``
as of commit 8362fca, which hold attempt 12; run 015 replaces them with attempt 13.

What changed below the taps
---------------------------

Attempt 8 of the note, the best before, read 421.9 ps of insertion at SS at the tree stage, with five levels of
the tree builder below a tap of a few hundred registers. Attempts 11 and 12 copy every core clock gate to the
centre of each group of its registers (1,500 and 1,629 copies), so that a gate drives its registers directly,
and put own leaf and mid buffers below each tap, three stages from tap to register. Attempt 12 also shortens the
trunk's stages from 180 to 100 um and gives the tap and mid nets the trunk's wide rule. The clock mux is no
longer kept from changes, so the scan clock stage could put its delay line on it, and the clock-pin slew stage
now also treats a clock gate as the driver of a slow register pin.

Results
-------

=================================  ===================  ===================  ===================
figure                              run 013              attempt 11           attempt 12
=================================  ===================  ===================  ===================
registers at the tree stage, SS     not printed          330.5 to 365.5 ps    359.6 to 397.4 ps
routed insertion / skew, SS         475.9 / 106.1 ps     455.9 / 119.0 ps     454.2 / 92.2 ps
extraction of the routed figure     sign-off's           sign-off's           own
routed insertion / skew, FF         313.4 / 55.7 ps      342.3 / 112.3 ps     not read
detailed route                      0 markers            0 markers            0 markers
clock-pin slew stage at TT          1 buffer moved       nothing to do        nothing to do
=================================  ===================  ===================  ===================

Own clock check, functional mode, late arrivals with the SRAM clock pins in the skew. The own extraction (the
kit's rules in the place-and-route tool) read attempt 11 at 444.4 ps and 113.5 ps, 11.5 ps under sign-off's.
For attempt 11 sign-off ran its parasitics check alone (``--only parasitics``, 17.5 min). The flow's own finish
figures met setup and hold at SS and FF in both attempts.

Cause
-----

The tree stage sets the tap balance and the SRAM lead on placement estimates, and these read the far taps 57 to
90 ps early. Run 015 found why: the stage priced the trunk at its rule's double width, which the router does not
draw, and the SRAM drivers loaded the branch nets after the balance. In attempt 11 the trunk's 180 um stages reached the next buffer with 130 to 154 ps of slew. In
attempt 12 the latest tap on the routed layout (upper-tier channel 1) carries two balance buffers that the
estimate gave it, the mid stage in that channel takes 60.5 ps, and the root, with 23 branches, 41.8 ps. The note
gives the whole way.

Not checked
-----------

- No whole sign-off, no sign-off slack or clocks check, and none of the own checks but the clock check ran on
  either attempt.
- Equivalence of the routed netlists with their 1,500 and 1,629 gate copies was not checked.
- Attempt 12's figures come from the own extraction only.
