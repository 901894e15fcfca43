Setup repair at placement, worst paths and a trial route
========================================================

This run takes run 002's floorplan (bank register strips, wider lone channels) to the
next netlist, adds setup repair to the placement stage and routes the placed design in detail on ideal
clocks. The die grew to 416.5 x 260.3 um with the netlist (31,981 scan flops), and the floorplan check
passes on it (utilization 0.644, allowed 0.62 to 0.69).

Routability
-----------

The router's estimate on the placed and repaired design:

=========================================  ===============  ========
figure                                     first placement  this run
=========================================  ===============  ========
global route overflow                      0                0
die above what detailed routing can fill   14.3%            17.7%
worst gcell                                136%             133%
first detailed pass, estimated violations  73,111           12,916
of which in the upper tier (y >= 170 um)   23,973           6,131
of which in the lower tier (y <= 100 um)   33,086           4,713
detailed route, violations at the end      3,736            2
=========================================  ===============  ========

The crowding left is in two places. The first is the lower tier under the keep-out, where the retry
banks abut and M6 alone carries west-east traffic: about 1,100 nets cross x = 165 um there, mostly the
retry read data of every bank on its way to every lane's replay register, the retry write data and the
striper's flit to the lanes. The second is the mouth of the east lone channel at the keep-out's
north-east corner, through which the band reaches the column above the keep-out.

The detailed route (``make route``, 8 threads, 52 minutes on a shared machine) ended with 2 violations
after 17 rounds, against 3,736 on the first floorplan:

::

  violation type: Short  bbox = (208.5120, 186.6130) - (208.5360, 186.7070) on Layer M5
  violation type: Short  bbox = (210.9440, 186.4850) - (210.9760, 186.6670) on Layer M7

Both sit at the keep-out's north-east corner, the second crowded place above. The route ran on ideal
clocks, so the clock tree's wires and the hold buffers (about 4,300 at the SRAM inputs, by the plan)
are still to come and will take part of the room that it used.

Timing after placement
----------------------

Setup repair runs after legalization with ideal clocks. At the slow corner in functional mode:

::

  worst slack max -291.6
  tns max -17755.5
  worst slack min -5.8

The bar is -33 ps, so it is missed by 259 ps. The 50 worst endpoints (``make path-report``) are classed
by where their time goes:

==============  =====  ==========================================================================
class           paths  worst paths
==============  =====  ==========================================================================
placement       48     44 retry read data to the lanes' replay registers (-292 to -96 ps, 2 logic
                       levels, 120 to 300 um, up to 700 ps in wires and repeaters); 2 in the receive
                       lanes, hunt flag (-137, -128 ps, 11 levels, 231 um); 1 replay timer fire
                       (-105 ps, 187 um); 1 drain select (-98 ps, 152 um)
RTL depth       2      drain pointer to CONTROL request (-186 ps, 18 levels); replay timer count
                       (-105 ps, 12 levels)
port budget     0
==============  =====  ==========================================================================

The retry read paths cannot be mended by regions. Every bank's read register feeds one OR gather
whose output loads the replay register of every lane, so the path from bank 0 (x = 27 um) to any lane
is at least half the die long wherever the lanes stand. At eight lanes bank i only ever replays to lane
i, so wiring bank i's read register to lane i alone (or one more register after the gather, which the
replay budget of 18 cycles allows against the plan's 13) removes the path and about 700 of the nets
that cross the lower tier under the keep-out.

Not checked in this run: hold and clock skew (no clock tree yet), and the route on a clock tree.
