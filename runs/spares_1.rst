.. ======================================================================
.. spares_1.rst
.. First spare-cell placement and reach check
.. ======================================================================

===============================
Spare cells, first run
===============================

1. Run
======

The run is ``flow/spares.tcl`` on the stitched database of 22 December 2026,
followed by ``scripts/check_spares.tcl``. Each cluster holds nine gates
(``sg13g2_nand2_1``, ``nand2_2``, ``nor2_1``, ``nor2_2``, ``inv_1``,
``inv_4``, ``mux2_1``, ``xor2_1`` and the flop ``dfrbpq_1``), two tie-low
cells for the 16 gate inputs and one tie-high cell for the flop's clock and
reset. Every member but the flop is dont_touch, and so are the tie nets.
Cluster sites are chosen greedily from points on every second row line,
40 um apart along the rows, until every point of a 15 um grid over the core
outside the keep-out that a row can reach within 137 um is covered. The
check measures every point of a 5 um grid against the nearest cluster
centre, adds the grid's 3.5 um half diagonal, and holds the result to
150 um.

2. Results
==========

The stage placed 156 clusters (1,872 cells, about 21,800 um²) and reported
the grid points that no row reaches.

.. code-block:: text

   Spare-cell clusters: 156, 823 of 17496 grid points beyond 137.0 um of every row

The check on the spare database reads as follows.

.. code-block:: text

   PASS  spare_clusters         156 clusters, 0 content faults
   PASS  spare_inputs_tied      0 spare inputs on no tie cell
   PASS  spare_dont_touch       0 spare gates without dont_touch
   FAIL  spare_reach            worst point (1075, 1558) is 220.6 um from a cluster, 5027 of 154476 grid points beyond 150 um
   SPARE CHECK FAILED: 1 targets missed on build/flow/spares.odb

A copy of an earlier spare database (157 clusters, worst point 223.4 um,
5,039 points beyond 150 um) with cluster 50 removed, one gate's dont_touch
cleared and one input left open failed on each of these:

.. code-block:: text

   FAIL  spare_inputs_tied      1 spare inputs on no tie cell spare_011_xor2/A
   FAIL  spare_dont_touch       2 spare gates without dont_touch spare_011_xor2 spare_010_nand2_0
   FAIL  spare_reach            worst point (1435, 1558) is 223.4 um from a cluster, 5042 of 154476 grid points beyond 150 um

3. Diagnosis
============

The reach target cannot be met on this floorplan. BUF_6 and BUF_7 stand
flush with the core's north edge, and a buffer macro with its halo is
201 um tall, so the north edge above them lies 203 um or more from the
nearest row (the top of channel B). The FFT row stands flush with the south
edge in the same way. There the macros with their halo are 147 um tall, so
the south edge can be reached only by a cluster almost straight above each
point, which is why about 40 clusters line the bottom rows of the FFT
channel. The design review's own case (R11) is the back edge of a 191 um
macro without sites behind it. The floorplan check accepts a back edge
flush with the core edge, which hides this.

4. Fix for the next run
=======================

The floorplan must leave rows behind the macros that stand on the core's
north and south edges: a back strip of at least 20 um of sites plus the
halo (30 um) between BUF_6 and BUF_7 and the north edge, and between the
FFT row and the south edge. The west side has 216 um of height to spare,
so both fit. The floorplan check should then require a back channel at the
core edge too. With those strips, about 100 clusters should cover the core,
against 156 now, which is also closer to the 13,000 um² that the outline
holds back for spares (the clusters now take about 21,800 um²).

5. Not checked
==============

The spare flops have their clock tied high and are on no scan chain.
