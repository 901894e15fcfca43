Core clock trunk with shared branches, routed
=============================================

Run 015 is a trial of the core clock tree, not a delivered layout. Like run 014 it takes run 012's placed
database (its netlist, RTL 7b516b7) and runs the flow from the tree stage to GDS and the views, here with attempt
13 of the design note Core clock trunk, which ``flow/trials/clock_trunk.tcl`` and
``flow/trials/clock_trunk_cts.patch`` hold at commit dc84d9b. It meets neither the insertion nor the skew limit.
Run 016 replaces this trunk with the tree that the tree stage now builds.

What changed
------------

Attempt 13 keeps attempt 12's gate copies (1,629) and own leaf levels below the taps, and changes the trunk:

- Branches share their buffers where their routes run together (23 trunk buffers, 4 of them driving more than one
  stage, against 51), a buffer every 100 um from the root, and routes along the keep-out's edges are taken first
  among those of equal length. The root drives 6 branches, and a second root buffer drives the 8 taps whose
  branch is at most 150 um long.
- The trunk's wide rule is assigned at the end of the tree stage, after the balance, since the placement estimate
  priced the rule's nets at double width and the router draws them at the layers' own width.
- Each SRAM driver has at least one delay buffer at its tap, the taps are balanced once more after the SRAM
  drivers, and the SRAM chains are aimed again.

Results
-------

Late arrivals at SS in functional mode, with the SRAM clock pins in the skew.

=====================================================  ====================  ====================
figure                                                  attempt 12 (run 014)  attempt 13
=====================================================  ====================  ====================
tree stage database, new session (clock_estimate.tcl)   451.9 / 78.0 ps       446.5 / 60.4 ps
routed, own extraction (clock_estimate.tcl)             456.4 / 92.8 ps       448.8 / 75.8 ps
routed, sign-off's extraction (clock_estimate.tcl)      not read              456.5 / 78.5 ps
own clock check on sign-off's extraction, SS            455.9 / 119.0 ps [1]  454.3 / 78.5 ps
own clock check on sign-off's extraction, FF            342.3 / 112.3 ps [1]  330.2 / 69.7 ps
detailed route                                          0 markers             0 markers
finish stage, setup at SS                               met                   -71.7 ps, 235 ends
finish stage, hold at SS and FF, setup at FF            met                   met
=====================================================  ====================  ====================

[1] attempt 11; attempt 12 was routed only with the own extraction. Sign-off's extraction is its parasitics check
alone (``signoff run signoff/ogma_llr.toml --only parasitics``, 23.7 min). The own extraction is the views
stage's SS parasitics. ``flow/trials/clock_estimate.tcl`` takes the latest and earliest late rise arrival over the
register and SRAM clock pins; the own clock check (``scripts/clock_report.tcl``) reads 2.2 ps less insertion on
the same files.

Every ``rx_clk`` and ``pclk`` passes the own clock check at SS and FF in functional mode. In shift mode at SS
the check reads 78.5 ps of ``core_clk`` skew, as in functional mode (insertion has no limit there). Stage times at eight threads: tree stage
167 s, clock-pin slew stage 23 s, route 621 s, ECO runs 87 s and 83 s, finish 35 s, GDS 20 s. Standard-cell area
22,331 um2.

The worst setup path at SS runs inside receive lane 4, from ``rd_index[2]`` to ``word_data[1]``, both behind the
tap ``eastbb``; it carries six hold buffers (about 155 ps) that the repair placed on it. Why those hold
buffers were needed on this layout and not on attempt 12's was not traced.

The wide rule
-------------

The trial also drew attempt 12's routed trunk at the rule's width by editing its DEF
(``flow/trials/trunk_widen.py``, then ``flow/trials/trunk_widen_check.tcl`` and ``clock_estimate.tcl``): the
insertion fell from 456.4 to 443.2 ps and the skew from 92.8 to 85.1 ps on the own extraction, and the wires went
from no routing rule violation to 9,235.

Not checked
-----------

- No whole sign-off, no sign-off slack or clocks check, and of the own checks only the clock check ran.
- Equivalence of the routed netlist with its gate copies was not checked; hold cells were not counted.
- The failing setup paths at SS were not repaired or traced beyond the worst one.
