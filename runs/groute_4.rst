.. ======================================================================
.. groute_4.rst
.. Global routes after the first architecture change
.. ======================================================================

==================================
Global route, runs 4 to 14
==================================

1. Runs
=======

Each run below went from synthesis through placement, stitching, spares
and the clock tree to the first global route (``flow/groute.tcl``, the
flow's capacity adjustments of 0.65, 0.50, 0.15 and 0.15 on Metal2 to
Metal5, 50 congestion iterations). Every one of them overflowed, so the
stage stopped before repair, as it is written to. The runs differ in the
RTL, the floorplan and the placement as listed in the next table. Runs 8
to 10, 13 and 14 ran at four threads beside one another, the others at eight.

==========  ==============================================================
Run         Change against the run before
==========  ==============================================================
groute_4    Regional BIST read-data registers (review R23); west channel
            moved to the east side of the buffer block (east channel
            213 um); 30 um strips behind the FFT row, buffer row 4 and the
            maps
groute_5    groute_4 with routability-driven global placement
groute_6    Selects gated by a read in flight and the region chosen at the
            compare (R24); power macros 60 um from the east edge; strips of
            a halo and two rows; maps flush north; back channels and strips
            blocked during placement (R27)
groute_7    One register a buffer half for the read word (R25); TAP, BIST
            and AHB registers held on a grid in the FFT channel's east end
            during global placement
groute_8    groute_7 without the held registers
groute_9    groute_8 without the east path (east channel 214 um)
groute_10   groute_7 with only the TAP and BIST registers held, over the
            FFT channel east of FFT_D128
groute_11   groute_9 with an 80 um routing channel without cells beside the
            buffer block, counted as halo (die 2,544.00 x 1,591.38 um), and
            a capacity reserve of 10% on Metal2 and Metal4 in it and in the
            halo gap between the buffer columns
groute_12   groute_11 with the regional registers and each half's read and
            write word held at the east end of their channel
groute_13   groute_11 with the power macros 40 um from the east edge
groute_14   The committed flow with a trial RTL change that is not
            committed: each buffer half's write word and the BIST write
            data share one bus, multiplexed beside the half's write
            register, instead of a BIST bus to every wrapper
==========  ==============================================================

2. Results
==========

The next table gives the clock-tree stage's timing (placement estimate)
and the router's final overflow for each run.

==========  ==========  ==========  ==========  ==========  ============
Run         WNS slow    Hold slow   Hold fast   Overflow    Demand
==========  ==========  ==========  ==========  ==========  ============
groute_4    +0.039      0.189       0.074       29,209      768,900
groute_5    -0.990 [1]                          26,187      797,351
groute_6    +0.009      0.170       0.064       27,416      739,076
groute_7    -0.079      0.107       0.065       79,712      914,407
groute_8    -0.190      0.155       0.071       20,982      717,835
groute_9    -0.118      0.152       0.066       21,083      727,123
groute_10   +0.024      0.073       0.078       45,703      871,975
groute_11   +0.041      [2]         [2]         23,285      760,479
groute_12   +0.014      0.120       0.065       23,170      756,336
groute_13   +0.074      0.081       0.051       22,953      734,026
groute_14   +0.038      0.097       0.073       22,308      709,769
==========  ==========  ==========  ==========  ==========  ============

[1] At placement. The run was stopped after its global route.
[2] Not recorded; the report was overwritten by the next run.

The router's table for groute_8, the lowest, reads as follows.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          191771        119241           62.18%             1 /  4 / 6803
   Metal3          338681        239705           70.78%             5 /  1 / 3685
   Metal4          464874        137327           29.54%             1 /  5 / 9502
   Metal5          590042        221562           37.55%             9 /  1 / 992
   Total          1585368        717835           45.28%            16 / 11 / 20982

3. Diagnosis
============

The router keeps no upright capacity over a macro. Metal2 and Metal3 are
blocked outright, and the router takes the bounding box of each layer's
obstructions, so Metal4 counts as blocked over the whole macro too, though
the macro's own Metal4 shapes cover less than half of it. Every net that
the router takes across a buffer row over a macro overflows in each of the
26 gcells of the row's height. The congestion reports list, for each
overflowing gcell, the nets that use it. Summed over the gcells above the
buffer macros, the named nets in groute_6 were led by the capture flop
outputs of the buffer macros (``buf_bist_rdata``) and the regional
register of buffer half 1, which fed the reader's multiplexer at the
prefetch FIFO in channel B and the compare logic in channel A. Registering
each half's word in its channel (groute_8) took the overflow from 27,416
to 20,982.

The back-channel and strip blockages emptied those areas of logic
(``place_6.png``) but left the overflow almost unchanged, since the
crossings come from the channels' own traffic. Moving the power macros off
the east edge cleared the east strip (``groute_6_congestion.png``).
Holding the test and bus registers in the FFT channel cleared buffer rows
1 and 4, but packed the test logic so densely that the FFT channel's east
end and the power rows overflowed instead, and the total tripled
(``groute_7_congestion.png``). Widening the east channel by 60 um
(groute_9) changed nothing, because the placer filled the added width with
cells at the channel's density.

In groute_8 the overflow lies over buffer rows 1 and 2 (about 7,100 each)
and less over rows 3 and 4 (``groute_8_congestion.png``). The nets are the
TAP and BIST logic that the placer spread across buffer row 1, the
regional register of buffer half 1 on its way to the compare logic, and
the write and BIST buses of half 1. The passages across each buffer row
are the 20 um halo gap between the columns and the east channel, which the
placer fills with cells. They sum to about 233 um whatever the split,
because the outline fixes the core width.

The shared write bus of groute_14 lowered the demand a little but not the
overflow, so the trial change was not committed.

The routing channel (groute_11 to groute_13) stayed free of overflow while
the buffer macros west of it overflowed as before
(``groute_11_congestion.png``). The router does not take a net between
channel A and channel B at x = 300 um some 1,300 um east to the channel,
and holding the registers of the crossing nets beside it did not change
that either, since the nets of the multiplexers before them still start at
every macro of the row.

4. State and next step
======================

The committed flow is the arrangement of groute_8, the lowest overflow
measured, without the routing channel and without held registers. It is
not routable as it stands, so repair at global route, antenna repair,
decap, detailed routing, fill, the GDS and the full sign-off run were not
started in any of these runs.

The result of these eleven routes is that the demand across the buffer
rows, about 540 to 900 nets across each row on the placed database, cannot
pass the upright passages that the outline leaves, however the passages are
split or the cells are guided. The next step must cut the crossings at their
source or give the buffer block upright capacity:

- the buffer macros turned R90, so that their pin edges and channels run
  upright and the horizontal Metal5 crosses the macros, which needs the
  grid's Metal5 and TopMetal1 plan redone for macros whose Metal4 supply
  pins then run east to west
- or the BIST compare and line-map logic split per region, so that each
  region returns a pass flag and its slice of the line map instead of its
  read word, with the TAP register assembled from the slices

Either change alters the architecture and needs the same review
as R22 before it is made.
