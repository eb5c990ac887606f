.. ======================================================================
.. groute_15.rst
.. Global routes after the east strip was opened at the buffer rows
.. ======================================================================

==================================
Global route, runs 15 to 23
==================================

1. Runs
=======

Each run went from the committed synthesis through floorplan, placement,
stitching, spares and the clock tree to the first global route
(``flow/groute.tcl``), at four threads, two or three runs side by side. The
RTL is the one committed at the start of these runs (that of groute_8). The
runs differ in the floorplan, the global router's layer model and its
capacity adjustments, as the next table lists. Adjustments are given for
Metal2 to Metal5 in that order.

==========  ==============================================================
Run         Change against the run before
==========  ==============================================================
groute_15   POWER_0 stands level with channel A and POWER_1 level with
            channel B, centred in each channel's height, so that the east
            strip is open at the height of every buffer row. Channels A and
            B are 145 um (a power macro and a row on either side); the FFT
            channel takes the rest (286 um). Adjustments 0.65, 0.5, 0.15,
            0.15
groute_16   groute_15 with an 80 um upright channel between the two buffer
            columns (east channel 97 um) and Metal2 at 0.4
groute_17   groute_16 with each half's read word, the BIST gather
            registers of each half and the prefetch FIFO held at the east
            ends of channels A and B during global placement
groute_18   groute_16 with TopMetal1 in the global router's range at no
            capacity (Section 3.2)
groute_19   groute_18 with Metal2 at 0.65
groute_20   groute_18 with channels A and B at 165 um (FFT channel 245 um)
            and Metal3 at 0.3
groute_21   groute_20 with the back channels and edge strips blocked while
            the clock tree is built and repaired, and the spare clusters
            fixed in place
groute_22   groute_21 with Metal4 at 0.05
groute_23   groute_22 with channel A at 185 um and channel B at 150 um
            (FFT channel 241 um) and 100 congestion iterations; the
            committed flow
==========  ==============================================================

Two routes were also run on databases of these runs with only the router's
settings changed: the clock-tree database of groute_16 with the layer model
of groute_18, and the clock-tree database of groute_20 with 150 congestion
iterations, of which the router used 80. A third closed Metal5 over the
macros' interiors, one gcell row in from each edge, on the database of
groute_21.

2. Results
==========

The next table gives the clock-tree stage's timing (placement estimate) and
the router's final overflow, in total and on Metal4.

==========  ==========  ==========  ==========  ==========  ============
Run         WNS slow    Hold slow   Hold fast   Overflow    On Metal4
==========  ==========  ==========  ==========  ==========  ============
groute_15   +0.064      0.172       0.070       15,712      7,503
groute_16   +0.084      0.124       0.070       10,271      4,799
groute_17   -0.046      0.149       0.079       20,667      8,019
groute_18   +0.086      0.150       0.072       3,195       2,808
groute_19   +0.086      0.150       0.072       5,975       5,385
groute_20   +0.086      0.173       0.074       1,573       1,421
groute_21   +0.083      0.160       0.072       1,581       1,414
groute_22   +0.083      0.160       0.072       942         830
groute_23   -0.192      0.189       0.071       546         504
==========  ==========  ==========  ==========  ==========  ============

The reroutes gave 3,444 (groute_16's database with the layer model), 1,428
(groute_20's with more iterations) and 3,261 (Metal5 closed over the
interiors). The router's lines for groute_23 follow (26 min 32 s).

.. code-block:: text

   [INFO GRT-0096] Final congestion report:
   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          345212        139012           40.27%             0 /  1 / 21
   Metal3          463218        256942           55.47%             0 /  1 /  2
   Metal4          542291         69832           12.88%             0 /  2 / 504
   Metal5          842951        176955           20.99%             1 /  1 / 19
   TopMetal1            0             0            0.00%             0 /  0 /  0
   Total          2193672        642741           29.30%             1 /  5 / 546
   Error: groute.tcl, 46 Global routing leaves 536 congested gcells, see groute_congestion_first.rpt

``groute_23_congestion.png`` shows the congested gcells of groute_23 in red
over the clock-tree placement.

3. Diagnosis
============

3.1 The power macros closed the east strip
------------------------------------------

In groute_8 the power macros stood level with buffer rows 1 and 3, so at
those heights the only upright passages were the 20 um halo gap, the east
channel and the east path, about 237 um in all. Level with channels A and B
(groute_15), they block the strip only where the buffer block beside them
is an open channel. Overflow fell from 20,982 to 15,712. What remained lay
over the west column (BUF_0 and BUF_2, 6,369), whose nets reached the east
passages only through the 20 um gap: 75 to 118 nets crossed each buffer row
with every pin west of the gap. The centre channel of groute_16 serves both
columns and brought 10,271, with Metal2 at 0.4. Holding the read words,
gather registers and FIFO at the channels' east ends (groute_17) doubled the
overflow and was dropped.

3.2 The router closed Metal5 over the macros
--------------------------------------------

The SRAM abstracts obstruct Metal1 and Metal3 in full and Metal2 in detail,
and leave Metal4 open but for their supply pins and Metal5 open. Over every
macro the congestion report of groute_16 gave a capacity of 0 in both
directions, so nothing ran east to west on Metal5 there, which the plan
relies on (architecture, Section 8). ``scripts/grt_macro_probe.tcl`` puts one
buffer macro in an empty die with 40 nets from its west to its east side. With
Metal5 at the top of the router's range no net crosses the macro on Metal5;
with TopMetal1 in the range at no capacity all 40 do and no guide lies on
TopMetal1 (``make grt-probe``):

.. code-block:: text

   PROBE top layer TopMetal1: 40 of 40 nets cross the macro on Metal5, 0 guides on TopMetal1
   PROBE top layer Metal5: 0 of 40 nets cross the macro on Metal5, 0 guides on TopMetal1

The router treats the top layer of its range over a macro as blocked when
the layer below holds the macro's shapes. The flow now gives it TopMetal1 at
no capacity (``flow/settings.tcl``); detailed routing stays on Metal2 to
Metal5, and sign-off holds signals to Metal5. Metal5's resources rose from
588,707 to 841,619 and groute_16's database routed with 3,444 overflows
(groute_18: 3,195). Metal4 over the macros stays closed, as the plan has it.

3.3 The buffer channels ran short of horizontal tracks
------------------------------------------------------

With Metal5 open, the overflow moved to short upright runs inside the macros
next to channels A and B: a net leaves the channel on Metal4 over the macro
(capacity 0) to reach the Metal5 tracks above it, runs east or west there,
and returns. They show where a channel has too few horizontal tracks: about
400 nets cross channel A's height at the centre channel, against about 465
tracks at 145 um. Closing Metal5 over the interiors stops these runs but
raised the overflow to 3,261, so they relieve more than they cost. Taller
buffer channels and Metal3 at 0.3 (groute_20) gave 1,573, and Metal4 at
0.05 (groute_22) 942. Of groute_22's overflow, 611 lay in and beside
channel A (BUF_0, BUF_2, BUF_3 and the channel), 165 at the power macros and
under 60 in channel B. Channel A also holds the BIST controller (46,500 um²)
and the TAP (17,000 um²), which the placer puts there because their nets
reach every macro. A taller channel A (185 um) and 100 congestion iterations
(groute_23) gave 546: 202 at BUF_2 and BUF_3 (channel A's north side), 116
at the power macros, 83 at BUF_4 and BUF_5 (channel B's south side) and the
rest spread over channel A. The overflow falls off with depth into each
macro, as the runs of 3.3 do, so channels A and B still have too few
horizontal tracks.

3.4 Clock-tree buffers in the back channel
------------------------------------------

In groute_18 the tree builder put the root and 44 upper-level buffers of the
clk tree into the back channel between buffer rows 2 and 3, whose nets run
to channels A and B across both rows. Blocking the back channels and edge
strips while the tree is built and repaired (groute_21) keeps them out, but
did not change the overflow (1,581 against 1,573).

4. Timing at global route
=========================

The global-route estimate of groute_22, before repair and with the overflow
still routed around, is far from the clock-tree stage's: worst setup slack
-3.675 ns (TNS -406.7), hold -1.428 ns slow and -1.526 fast, worst SRAM read
-1.365 ns. The worst setup path is a BIST compare path whose NAND3 drives
0.356 pF (3.52 ns) over a detour, and the SRAM read path's macro clock
arrives at 5.235 ns against about 3.0 for the registers. These figures are
for a congested route and were not repaired. groute_23's clock-tree stage
ends at -0.192 ns (one path), against +0.083 in groute_22.

5. State and next step
======================

The committed flow is groute_23's. The global route overflows 546 times,
so the stage stops before repair, as it is written to, and no detailed
route exists. Two further runs were tried and not committed: channels A and
B at 205 and 160 um with Metal5 at 0.10 stopped at the floorplan ("Macro
arrangement needs 1580.3 um of height, the core has 1561.1 um"), and
groute_23 with Metal3 at 0.2 and Metal5 at 0.05 overflowed 428 times (399
on Metal4), at a cost in detailed-routing room that was not measured.
The next steps are more horizontal tracks in channels A and B (taller
channels at the FFT channel's cost, or lower adjustments, which the
detailed router pays for), and moving the BIST and TAP logic out of
channel A.

6. Not checked
==============

The timing figures are the placement and global-route estimates. No run
here was taken past the first global route, so no repair, antenna, decap,
detailed route or DRC figure exists. The floorplan and spare-cell checks
were run on groute_21's and groute_23's databases only.
