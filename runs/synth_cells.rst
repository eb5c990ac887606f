.. ======================================================================
.. synth_cells.rst
.. First synthesis of the full RTL, cells by unit
.. ======================================================================

==================================
First synthesis, cells by unit
==================================

1. Run
======

The run is ``make place`` on 22 December 2026 at 21:28 UTC, on the RTL in
the work tree at that time (all units present, before the first commit of
most of them). Synthesis is ``flow/synth.tcl`` in Yosys 0.69 with the
slow-corner Liberty (1.08 V, 125 C), the delay-oriented ABC script of
``flow/synth.tcl`` at a 7,000 ps target, and the SRAMs as black boxes. Each
unit keeps its boundary until mapping is done, so that it can be counted,
and is then flattened into the top. The flow from synthesis to the placed
database took 3 minutes on 8 threads.

2. Cells and area by unit
=========================

The next table counts mapped cells and standard-cell area by unit, before
tie cells are added and with the macros left out. Flops are counted before
scan replacement, which grows each from 49.0 to 63.5 um².

==========  ===========  ===========  ======  ==============  ==============
Unit        Planned      Cells        Flops   Macros          Area (um²)
==========  ===========  ===========  ======  ==============  ==============
u_ingest    600          807          161     0               14,658
u_fft       11,000       17,187       2,115   3               263,608
u_power     1,500        1,839        344     2               33,166
u_buffer    800          3,068        1,134   8               82,569
u_alloc     6,500        4,086        2,335   2               132,195
u_quant     5,000        5,385        594     0               77,382
u_pack      1,500        2,716        658     0               57,574
u_ahb       1,600        1,457        471     0               34,253
u_test      3,500        7,618        1,412   0               131,341
resets                   6            4       0               236
Total       32,000       44,169       9,228   15              826,982
==========  ===========  ===========  ======  ==============  ==============

The Yosys report of the flat netlist reads as follows.

.. code-block:: text

       55398 2.65E+06 cells
           3   92.534   sg13g2_slgcp_1
        8931 6.48E+04   sg13g2_tiehi
        2290 1.66E+04   sg13g2_tielo

3. Findings
===========

The synthesized netlist (``build/flow/synth.v``) holds 55,398 cells, tie
cells and macros included, against the limit of 96,000 (1.5 times the
64,000 of the locked limits). It is 1.38 times the specification's planned
32,000 cells before ties. The FFT (1.56 times its estimate) and the test
unit (2.2 times) account for most of the excess. The allocator at 8 lanes
is below its estimate, but 2,048 of its 2,335 flops are the logarithm array.

Synthesis gives each of the 11,221 constant pins its own tie cell. The scan
stage shares one tie cell among at most eight pins, sorted by instance and
pin position, which leaves 1,404 tie cells. After scan replacement of 9,217
flops the standard-cell area is 970,370 um², against the 750,000 um² that
the architecture assumed, which sets the outline in the floorplan document.

4. Lane count
=============

``ALLOC_LANES`` is kept at 8. At 16 lanes the allocator grows from 3,891 to
4,377 generic cells in a synthesis of the unit alone, which moves the count
further from the planned 32,000, and the window is met at both counts (720
cycles at 8 lanes, 576 at 16, specification Section 6.4). Since the count
stays 1.38 times the plan at 8 lanes, neither the function is cut nor logic
added to reach the plan.

5. Not checked
==============

The counts move with the RTL, which was still being edited during the run.
No equivalence or gate-level simulation was run on this netlist.
