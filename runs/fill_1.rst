.. ======================================================================
.. fill_1.rst
.. Trial of the GDS stream and fill on the placed block
.. ======================================================================

===============================
GDS and fill, trial run
===============================

1. Run
======

Routing did not converge (see the global route record), so the GDS and
fill scripts were tried on the placed DEF of 22 December 2026 instead of a
routed one. ``flow/gds.py`` streams the DEF with the kit's technology and
layer map, names every LEF absolutely (the technology's LEF paths would
count from the DEF's folder), empties the abstract cells and reads the
kit's standard-cell and SRAM GDS into them. ``flow/fill.py`` then adds
Metal1 to Metal5, TopMetal1, Activ and GatPoly fill. The kit's density
deck (``run_drc.py --density_only``) was run on the result.

2. Results
==========

The stream took 3 s and found a layout for every cell (393 cells written).
The first fill script subtracted every shape from the die and filled the
remainder with ``fill_region``. It took 27 minutes and 8.5 GB and placed
only 80 Metal1 squares and about 6,000 on each other metal, because the
remainder was one polygon with millions of holes. The script now puts
candidate boxes on a regular grid and keeps those whose box, grown by the
spacing, meets no shape, and it skips the SRAMs' own layouts below Metal5.
That version took 3 min 47 s and placed the following shapes.

.. code-block:: text

   Metal1        42451 fill shapes
   Metal2        66283 fill shapes
   Metal3        66316 fill shapes
   Metal4        66329 fill shapes
   Metal5       112801 fill shapes
   TopMetal1     28359 fill shapes
   Activ          7817 fill shapes
   GatPoly        7727 fill shapes

The density deck reported the global densities below.

.. code-block:: text

   Activ      Density % = 30.34%  [Min = 35.00%,  Max = 55.00%]
   GatPoly    Density % = 14.24%  [Min = 15.00%]
   Metal1     Density % = 33.31%  [Min = 35.00%,  Max = 60.00%]
   Metal2     Density % = 39.06%  [Min = 35.00%,  Max = 60.00%]
   Metal3     Density % = 40.71%  [Min = 35.00%,  Max = 60.00%]
   Metal4     Density % = 42.89%  [Min = 35.00%,  Max = 60.00%]
   Metal5     Density % = 40.87%  [Min = 35.00%,  Max = 60.00%]
   TopMetal1  Density % = 43.74%  [Min = 25.00%,  Max = 70.00%]
   TopMetal2  Density % =  0.00%  [Min = 25.00%,  Max = 70.00%]
   Violated rules are : {'AFil.g', 'GFil.g', 'M1.j', 'TM2.c'}

3. Findings
===========

Metal2 to Metal5 and TopMetal1 meet their density before any signal
routing. Activ, GatPoly and Metal1 fall short on this placed layout, which
has neither decap nor filler cells yet. Front-end fill can only go where no
cell stands (halos, macro gaps and the die margin), so Activ and GatPoly
depend on the decap cells that the global route stage puts into the free
sites, which are about 40% of the row area. Whether they reach 35% and
15% was not measured, since that stage did not complete. TM2.c stands as the
design review expects (R13).

4. Not checked
==============

No DRC beyond density and no LVS was run on the trial GDS. The fill keeps
the kit's fill sizes and spacings (metal squares of 4 um and 1 um, 0.42 um
from metal; TopMetal1 boxes of 5 x 10 um, 3 um from TopMetal1; Activ squares
of 3.4 um and GatPoly bars of 5 x 1.4 um), but their own fill rules were not
run.
