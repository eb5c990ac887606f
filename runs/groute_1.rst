.. ======================================================================
.. groute_1.rst
.. First global routes and their congestion
.. ======================================================================

==============================
Global route, first runs
==============================

1. Runs
=======

Two global routes were run on the clock-tree database of 22 December 2026
(``flow/groute.tcl``, signals on Metal2 to Metal5, clocks on Metal3 to
Metal5, the keep-out's obstructions on Metal1 to Metal5 in place, 50
congestion iterations). They differ only in the capacity held back per
layer.

==========  ===========================================  ==============
Run         Adjustment (Metal2, Metal3, Metal4, Metal5)  Runtime
==========  ===========================================  ==============
groute_1    0.65, 0.50, 0.15, 0.15 (the flow's setting)  23 min 50 s
groute_2    0.35, 0.25, 0.10, 0.10                       21 min 43 s
==========  ===========================================  ==============

2. Results
==========

Neither route is free of overflow. The router's final tables read as
follows.

.. code-block:: text

   groute_1
   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          189762        121656           64.11%             1 /  4 / 9249
   Metal3          334638        235927           70.50%             4 /  2 / 4918
   Metal4          460156        150131           32.63%             1 /  7 / 9753
   Metal5          587830        238804           40.62%             9 /  1 / 3746
   Total          1572386        746518           47.48%            15 / 14 / 27666
   [WARNING GRT-0115] Global routing finished with congestion.

   groute_2
   Metal2          343337        168709           49.14%             1 /  3 / 5286
   Metal3          498911        304636           61.06%             4 /  1 / 2126
   Metal4          497087        101253           20.37%             2 /  3 / 4602
   Metal5          630182        191093           30.32%             4 /  1 / 824
   Total          1969517        765691           38.88%            11 /  8 / 12838

Timing on the congested routes is not meaningful, since the router detours
the overflowing nets. It is given in the next table against the clock-tree
stage's placement estimate.

================================  ==========  ==========  ==========
Figure                            cts_1       groute_1    groute_2
================================  ==========  ==========  ==========
WNS slow (ns)                     -0.065      -4.096      -8.379
TNS slow (ns)                     -0.409      -199.2      -599.9
Hold slow (ns)                    0.175       -0.836      -1.884
Hold fast (ns)                    0.071       -0.854      -1.895
Worst SRAM read, slow (ns)        1.074       1.375       -0.290
Congested gcells                              17,517      11,196
Total overflow                                27,666      12,838
================================  ==========  ==========  ==========

The congestion pictures (``groute_1_congestion.png`` and
``groute_2_congestion.png``) show the congested gcells in red over the
placement.

3. Diagnosis
============

Total demand is under half of the capacity, so the overflow is local. It
lies almost entirely over the macros: upright stripes across BUF_0 to BUF_5
and across POWER_0 and POWER_1, and horizontal bars over BUF_2, BUF_3 and
the west end of BUF_4 and BUF_5. Over a macro the upright capacity is zero
(Metal2 and Metal4 are blocked, and Metal5 runs east to west), so every net
that the router takes north or south across a macro row counts as overflow.
The upright channels (104 um west, 103 um east, and the 20 um halo gap
between the buffer columns) cannot carry the traffic between the FFT
channel, channel A, channel B and the east strip. Lower adjustments halve
the overflow but leave the same pattern, so capacity settings cannot close
it.

Of the 6,251 nets in congested gcells, the named groups are led by the
BIST read data of the buffer macros (467 of the 512 bits of
``buf_bist_rdata``), the BIST write data (``bist_a_din``, ``bist_b_din``),
the BIST comparator's registers, the TAP data register, the buffer
prefetch entries, the power macros' BIST read data and the buffer din
multiplexers. The memory BIST compares the read data of every macro in one
place, so 64 bits from each buffer macro cross the buffer block, and the
BIST write data is taken to every wrapper.

A third route (groute_3, flow settings) was run on a scratch copy of the
database in which the 1,403 loads of the 864 BIST read-data nets that lie
more than 150 um from their driver were disconnected, as a measure of what a
local BIST comparison would save. It left 11,407 congested gcells and a
summed overflow of 14,349 in the router's report, against 17,517 and 26,549
for groute_1 (``groute_3_congestion.png``). The central comparison thus
causes about half of the overflow. The rest keeps the same upright pattern,
and it is worst across POWER_0 and POWER_1, which span the east strip from
the upright channel to the core's east edge, so that all traffic between
the south end of the strip, the allocator channel and the quantizer channel
must cross a macro or share the east upright channel with the buffer block.

4. Fix for the next run
=======================

Routing cannot converge until the upright traffic has a path. One or more
of these must change before the next global route:

- the BIST comparison moves to each wrapper (or to each channel), so that
  each macro sends a pass flag and a line map slice instead of its read
  data, which removes most of the 512 crossing bits
- the upright channels widen, which the west side's 216 um of spare height
  cannot pay for in width, so the east strip or the halo gaps must give,
  and the east strip gets an upright path of its own (POWER_0 and POWER_1
  narrower than the strip, or set back from the east edge)
- the placement keeps each unit's logic where the plan puts it (a region
  for the BIST and TAP logic at the south end of the east strip). The
  placer spread the test unit's registers over the west and centre instead
  (80% of them between x = 25 and 1,488 um and y = 415 and 884 um, in the
  FFT channel and channel A), so its links to channel B and to the east
  strip cross macro rows

The stage script now stops with an error while any gcell overflows, so that
repair and detailed routing are never run on a congested route.

5. Not done
===========

Repair at global route, antenna repair, decap insertion, detailed routing,
filler cells and the final GDS were not run on this design. groute_1 was
stopped in its repair step, and groute_2 and groute_3 right after their
first route.
