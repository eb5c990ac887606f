.. ======================================================================
.. groute_24.rst
.. Global routes after the BIST gather registers were held in their channels
.. ======================================================================

==================================
Global route, runs 24 to 35
==================================

1. Runs
=======

Each run went from the committed synthesis through floorplan, placement,
stitching, spares and the clock tree to the first global route
(``flow/groute.tcl``), at four threads, two or three runs side by side, on
the RTL of groute_23. The base of the first run is groute_23, the flow
committed before these runs (runs/groute_15.rst). Adjustments are given for
Metal2 to Metal5 in that order.

==========  ==============================================================
Run         Change against the run named
==========  ==============================================================
groute_24   groute_23 with the 64 gather registers of each buffer half
            held in the middle of their own channel (A for half 0, B for
            half 1) at the centre channel during global placement
            (Section 3.1)
groute_25   groute_24 with the FFT channel sized at 0.60 rather than 0.53
            and the height freed given to channels A and B: 201.8 um and
            160.2 um (FFT channel 214.6 um)
groute_26   groute_25 with Metal5 at 0.05 (0.4, 0.3, 0.05, 0.05); the
            committed flow
groute_27   groute_26 with routability-driven global placement
groute_28   groute_27 with Metal3 at 0.2
groute_29   groute_27 with channels A and B at 190.4 um and 171.5 um
groute_30   groute_28 with channels A and B at 190.4 um and 171.5 um
groute_31   groute_26 with a 60 um centre channel (east channel 117 um)
groute_32   groute_30 with a 60 um centre channel (east channel 117 um)
groute_33   groute_26 with a 95 um centre channel (east channel 82 um)
groute_34   groute_26 with the gather registers held three quarters of
            the way across their channel towards the middle of the block
            (channel A's north part, channel B's south part)
groute_35   groute_34 with a 95 um centre channel
==========  ==============================================================

2. Results
==========

Timing is the clock-tree stage's (placement estimate): worst setup slack at
the slow corner and worst hold slack at either corner, in ns. Overflow is
the router's final total and, in brackets, its part on Metal4.

==========  ==========  ==========  ==========  ===============  ==========
Run         WNS slow    Hold slow   Hold fast   Overflow         Route time
==========  ==========  ==========  ==========  ===============  ==========
groute_24   +0.094      0.152       0.068       205 (191)        22 min
groute_25   +0.082      0.135       0.047       156 (145)        29 min
groute_26   +0.082      0.135       0.047       121 (114)        29 min
groute_27   +0.095      0.130       0.071       134 (121)        23 min
groute_28   -0.019      0.158       0.078       122 (103)        16 min
groute_29   +0.079      0.125       0.073       2,833 (2,541)    35 min
groute_30   +0.041      0.096       0.069       116 (96)         16 min
groute_31   +0.059      0.135       0.063       225 (210)        23 min
groute_32   +0.070      0.064       0.068       149 (140)        27 min
groute_33   -0.147      0.106       0.064       116 (110)        31 min
groute_34   +0.083      0.166       0.075       143 (141)        35 min
groute_35   +0.059      0.163       0.071       147 (141)        37 min
==========  ==========  ==========  ==========  ===============  ==========

groute_25 and groute_26 have the same placement (only the router's setting
differs), which their identical clock-tree figures confirm. The router's
lines for groute_26 follow.

.. code-block:: text

   [INFO GRT-0096] Final congestion report:
   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          343947        134133           39.00%             0 /  1 /  2
   Metal3          462989        239482           51.73%             0 /  1 /  1
   Metal4          538901         72211           13.40%             0 /  1 / 114
   Metal5          960527        195186           20.32%             1 /  1 /  4
   TopMetal1            0             0            0.00%             0 /  0 /  0
   Total          2306364        641012           27.79%             1 /  4 / 121

``groute_26_congestion.png`` shows groute_26's congested gcells in red over
the clock-tree placement.

3. Diagnosis
============

3.1 The gather registers drew the read data to one macro edge
-------------------------------------------------------------

In groute_23 the overflow lay along the whole north side of channel A, at
BUF_2 and BUF_3, and along the south side of channel B, at BUF_4 and BUF_5,
as single nets stepping one to seven gcells on Metal4 into the macro to
reach Metal5 over it. The nets were mostly the buffers' read data
(``buf_bist_rdata``) and the gathered words. A listing of net pins on the
clock-tree database of the uncommitted try on groute_23's flow (Metal3 at
0.2 and Metal5 at 0.05, runs/groute_15.rst, Section 5) showed why: both gather
registers and the BIST compare stood in the free rows of the centre channel
level with BUF_2/3 (half 0, y 826 to 900 um) and with BUF_4/5 (half 1,
y 1,057 to 1,064 um), outside the channels whose read data they take. All
256 read-data nets of a half thus ran along the channel's edge nearest the
registers and climbed over the macro to reach them. Channel A's rows
were full (its cells fill it to about 52 %), so the placer had put the
gather logic in the nearest free rows. Holding the gather registers in the
middle of their own channel during global placement (groute_24) cut the
overflow from 546 to 205; at BUF_2 and BUF_3 it went from 202 to 89.

3.2 Channel height and Metal5
-----------------------------

The FFT channel had no overflow in any run. Sizing it at the placement
density (0.60) rather than the starting utilization freed 26 um, which
channels A and B took (groute_25: 156). Metal5 holds no cell pins and,
outside the macros, no grid; holding back 0.05 rather than 0.15 of it
(groute_26) gave 121 on the same placement. These three changes are the
committed flow.

3.3 What is left
----------------

groute_26's 121 overflows lie in four places: channel A's north side (37,
mostly at the centre channel), channel B's south side (50), POWER_0's north
edge (11) and POWER_1's south edge (15). The nets are the words that
travel between the halves and to the BIST compare (``buf_gather_1``,
``map_gather``), clock nets of the register tree and placer buffers.
Routability-driven placement cleared channel A (groute_27) but moved the
overflow to channel B and POWER_1 (134 in all). Metal3 at 0.2 (groute_28,
groute_30) left 122 and 116, now mostly where channels A and B meet the
east channel and the power macros, with some upright gcells in the east
channel and the east path over capacity by one. groute_29, the same as
groute_27 but for the channel heights, diverged: the router's demand rose
from 631,000 to 884,000 and it stopped at 2,833, so the router is close to
its limit here and single runs swing widely.

The upright channels were then tried. A 60 um centre channel with a
117 um east channel raised the overflow (groute_31: 225 against 121;
groute_32: 149 against 116), so the centre channel binds; a 95 um centre
channel with an 82 um east channel gave 116 (groute_33), within the spread
of single runs. Holding the gather registers towards the middle of the
block, where the words between the halves leave their channels, gave 143
and 147 (groute_34, groute_35). Every arrangement since groute_26 has
ended between 116 and 149 but for the diverged groute_29, and in all of
them the router's extra iterations stopped early on its limit of overflow
increases (GRT-0230) rather than at the 100 iterations. No setting tried
here removes the last overflows; the words that cross between the halves
and to the BIST compare, and the junctions with the east channel, are
where the next change has to act.

4. Repair past the overflow (probe)
===================================

To measure the repair stage, ``flow/groute.tcl`` was run on groute_25's
clock-tree database with its two overflow stops replaced by messages (a
probe, not a flow run). The first route's estimate before repair was:
worst setup slack -2.241 ns (TNS -55.79), on the path from
``u_test.u_mbist.bist_active_reg`` through the placer's buffer tree to
``u_buffer.buf_0.u_macro/A_ADDR[2]`` (a 0.257 pF load on a buf_1, slew
1.618 ns), hold -0.051 ns slow and -0.276 ns fast (TNS -12.31), worst SRAM
read slack +1.369 ns.

``repair_design`` then ran for about 2 h 10 min without printing a line
past its first and was stopped. A stack sample taken with gdb showed it
inserting a repeater and the global router re-routing the nets that this
dirtied (``GlobalRouter::updateDirtyRoutes``, ``FastRouteCore::mazeRouteMSMD``)
from ``resizeToTargetSlew``. On a congested route each such re-route is a
maze search, so the incremental repair as written cannot run on an
overflowing route in useful time; whether it runs in time on an
overflow-free one is not known.

5. State and next step
======================

The committed flow is groute_26's. The global route overflows 121 times, so
the stage stops before repair, as it is written to, and no detailed route
exists. The next steps are a change at the words between the halves (the
BIST compare's place, or the gather and compare registers together in one
channel) and, before the first overflow-free route reaches repair, a repair
order that does not re-route on every repeater (the design repair on the
placement estimate before the incremental route, or in smaller steps).

6. Not checked
==============

The timing figures are the placement and global-route estimates. No run
was taken past the first global route except the probe of Section 4. The
floorplan, scan and spare-cell checks (``make check-floorplan check-scan
check-spares``) were run on groute_26's databases and pass (spare reach:
worst point 148.9 um from a cluster, 162 clusters); they were not run on
the other runs' databases.
