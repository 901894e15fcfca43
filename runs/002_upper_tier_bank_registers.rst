Upper tier crowding: bank registers held at their pins
======================================================

The first placement routed globally without overflow, but the router's estimate put 14.3% of the die
above what detailed routing can fill, with the worst gcell at 136% by the keep-out's south-east corner.
Its estimate of a first detailed pass was 73,111 violations, 16 a net where they lie, and it judged
that the design would not route. A trial detailed route left 3,736 violations, most of them M6 shorts
along the west edge of reorder bank 3 and round the keep-out's corners.

Cause
-----

We binned the global route guides by gcell and layer and compared the demand with the tracks. Over the
upper tier M6 is the only horizontal signal layer, since the macros block M1 to M4. A stripe about 6 um
wide along the pin edge of reorder bank 3 (the lone east bank, pins facing the keep-out) used 97% of the
raw M6 tracks over the whole height of the tier, and 1,225 nets crossed the line x = 218 um on M6
above the tier.

Tracing these nets to their start and end registers showed that they were the pin wires of the reorder
banks themselves. The placer had drawn each bank's registers towards the other end of their buses
instead of keeping them at the bank's pins:

===========================================  =================  =================
register group (224 bits)                    bank pins at x     cells placed at x
===========================================  =================  =================
reorder bank 3 read register                 216                212 to 291
reorder lane 1 latch (write data of bank 1)  50                 44 to 290
reorder lane 2 latch (write data of bank 2)  117                118 to 291
bank select register (drain output)          column 117 to 216  192 to 294
===========================================  =================  =================

The five east banks pull the drain's select register out of the column above the keep-out, and the read
and write registers of the lone banks had no room in their 8 um channels. Every such register then
reached its bank's M4 pins over the neighbouring macros on M6.

Fix
---

The macro stage now gives every bank a strip along its pins that holds the registers on its write and
read pins (the retry bank's in the middle of its channel, the reorder pair's in the middle of theirs,
the lone bank's against its pins), sized at 50% density for those registers alone, since other cells
cannot enter a strip. The bank select and link-out registers are held under the link-out pins. The
reorder pair channels are set to the plan's 12 um, and the lone banks get the rest (11.9 um west,
16.5 um east, against 7.9 and 8.2 before), because their lower pins are reached only through that
channel.

Figures
-------

Both runs use the same netlist and placement settings, without setup repair.

===============================================  =======  =======
figure                                           before   after
===============================================  =======  =======
die above what detailed routing can fill         14.3%    17.3%
worst gcell                                      136%     125%
first detailed pass, estimated violations        73,111   9,559
of which in the upper tier (y >= 170 um)         23,973   3,646
of which in the lower tier (y <= 100 um)         33,086   4,272
M6 use over bank 3's pin edge (x 216 to 222 um)  97%      61%
nets crossing x = 218 um over the upper tier     1,225    730
worst setup slack (ideal clocks)                 -305 ps  -362 ps
===============================================  =======  =======

The share of the die above 100% did not fall: the cells that had filled the upper tier's channels
moved into the band between the tiers, which is now fuller but still routable. The strongest crowding
left is in the lower tier under the keep-out (run 003).

Not checked in this run: timing with repair, and a detailed route (both in run 003, on the next
netlist). A north routing strip and a smaller share of M5 to M7 for the grid were considered, but the
map did not point at them: the grid's own M6 shapes touch 48 of the 1,312 M6 tracks over the lower
tier (4%, via enclosures not counted).
