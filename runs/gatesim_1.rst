.. ======================================================================
.. gatesim_1.rst
.. Bench on the synthesized and the stitched placed netlists
.. ======================================================================

=======================================
Gate-level bench, stitched placement
=======================================

1. Run
======

The run is ``signoff run --only gatesim`` on 22 December 2026 with a
scratch copy of ``signoff/tbaq.toml`` whose database entry names
``build/flow/stitch.odb`` (placed, scan stitched, before the clock tree),
because no routed database existed yet. The RTL is that of commit
"Hold the BIST command for the core apart from the TAP reset". Every one
of the eleven bench runs was simulated on the synthesized netlist and on
the netlist written from the database, each from three random start
states and from all ones, with cells taken from Liberty without delay.

2. Result
=========

All 22 items passed (112 s). The tool's summary line was::

    PASS  gatesim      22 of 22 items passed, 112 s

The memory BIST run on the placed netlist (seed 1) printed the following
result lines for the 15 macros.

::

    MBIST macro FFT_D128 pass
    MBIST macro FFT_D64 pass
    MBIST macro FFT_D32 pass
    MBIST macro POWER_0 pass
    MBIST macro POWER_1 pass
    MBIST macro MAP_0 pass
    MBIST macro MAP_1 pass
    MBIST macro BUF_0 pass
    MBIST macro BUF_1 pass
    MBIST macro BUF_2 pass
    MBIST macro BUF_3 pass
    MBIST macro BUF_4 pass
    MBIST macro BUF_5 pass
    MBIST macro BUF_6 pass
    MBIST macro BUF_7 pass march_a=0 march_b=0 cross=0 lines:

3. Not covered
==============

This is not the final netlist. The clock tree, repair buffers, routing
ECOs and fill change the netlist again, so the BIST result that the
hand-off needs must be taken on the final routed netlist.
