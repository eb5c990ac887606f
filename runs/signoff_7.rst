.. ======================================================================
.. signoff_7.rst
.. Second ECO pass, supply straps clear of the macro pin edges and the
.. clean-clone sign-off of the present flow
.. ======================================================================

================================================================
ECO passes, pin-edge straps and the sign-off of the present flow
================================================================

1. Runs
=======

All runs were made on 24 and 25 December 2026 from 21:58 UTC, with eight
threads unless given.

============  ===========================================================
Run           What
============  ===========================================================
signoff_7     ``make signoff`` in a clean clone of commit "Write the
              detailed router's violation report after every iteration";
              after its route stage the clone was brought to the commit
              with two ECO passes (Section 2), which changed no source of
              the stages before the ECO, and ``make signoff`` went on
              from its detailed route
eco_3         ``flow/eco.tcl`` as a second pass (``ECO_FROM=eco``,
              ``ECO_TO=eco_2``) on signoff_4's ECO database and its
              extraction, four threads
groute_60     ``flow/pdn.tcl`` with the supply straps kept 16 um from each
              macro's pin edge (Section 3) on signoff_7's floorplan
              database, then the placement, scan, spare-cell, clock and
              route stages as committed; stopped in its route stage
============  ===========================================================

2. Second ECO pass (eco_3)
==========================

signoff_4's final database held misses on nets that its single ECO pass
had routed again or made: of its 18 nets over an antenna ratio, 15 were
not in the pass's own antenna report, among them the output nets of five
of the pass's buffers, and ``u_gather_buf_1.gathered[31]_reg/Q`` read
0.68 pF after the pass where the detailed route had left it within its
limit. The pass's extraction left 29 slew and 10 capacitance pins over.

eco_3 ran the ECO once more on that database and its extraction. It
inserted 5 buffers on drivers over the fanout limit, 11 on slew and
capacitance violators, 35 hold delay cells and 17 diodes, and routed 114
nets again; its detailed route went from 1,781 violations to 5 at the
34th iteration and stayed there to the 49th. Its extracted figures,
against the first pass's:

.. code-block:: text

                                 signoff_4 ECO    eco_3
   wns_slow                      -3.190           -0.912
   tns_slow                      -188.850         -40.144
   hold_fast                     -0.049           -0.135
   slew pins over                29               1
   capacitance pins over         10               1
   nets over an antenna ratio    18               6

(``check_antennas`` on each database; the signoff_4 figures are its final
stage's). The hold at the fast corner is worse: five SRAM address and
enable inputs of ``u_buffer.buf_5`` and ``buf_7`` found no room for a
delay cell within 60 um (``ECO: no room for another delay cell``), and
the worst, ``u_buffer.buf_5.u_macro/A_ADDR[1]``, misses by 0.097 ns
before routing. The flow now runs the ECO twice (``Makefile``,
``flow/eco.tcl``); each pass names its cells after the database that it
writes. A pass that would write the database that it reads stops with
``ECO: the pass would write eco over the database that it reads`` (tried).

3. Supply straps clear of the pin edges (groute_60)
===================================================

Every short of signoff_4 lies on the SRAM grid's Metal5 strap nearest a
macro's pin edge (review R38). The strap offsets of ``flow/pdn.tcl`` are
taken from each macro's lower edge, so they fall at different distances
from the pin edges. Read from signoff_7's grid database (``pdn.odb``), the
nearest strap lies 0.87 um from the pin edge of the two-port macros
turned MX (``fft_d128``, ``fft_d64``, ``fft_d32``, ``power_0``), 5.24 um
from that of the 512x64 macros turned MX and 8.9 um from that of every
macro in R0. signoff_4's four shorts are at the first kind (y = 161.46 um,
over ``fft_d128`` and ``fft_d64``) and the last (y = 781.12 um, over
``buf_2``). Global-route gcells are 7.2 um square from the origin (the
guides of groute_59), so each of these straps shares a gcell row with the
channel beside the pin edge, or lies in the next one.

groute_60 took the offset per master and orientation so that no strap
lies within 16 um of a pin edge, which keeps the two gcell rows beside
each edge free of straps; the grid connected every shape (``PSM-0040``),
with the nearest strap 16.00 um from every one of the 15 pin edges. The
placement and clock stages gave the same clock-stage report as
signoff_7's (-0.157 ns setup, +0.072 ns hold at the fast corner). The
first global route had no overflow after 46 congestion iterations (33 in
groute_59) and read -6.392 ns before repair (groute_59: -5.772). The
incremental route after the timing repair then warned

.. code-block:: text

   [WARNING GRT-0115] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
   Congested gcells after groute_congestion.rpt: 0

and wrote no congestion report, so the route stage's count read 0 and
the stage went on. After the antenna repair that followed (39 jumpers,
34 diodes, 6 jumpers) the estimate stopped the stage:

.. code-block:: text

   [ERROR EST-0005] Run global_route before estimating parasitics for global routing.

The count now reads the router's own lines as well, and a GRT-0115
warning counts as at least one congested gcell (``flow/groute.tcl``).
With a stub router the count passed a clean route and stopped both on a
warning without a report (``Global routing left 1 congested gcells``)
and on a report of two. The strap change is not in the flow: its route
stage did not end, so it has no detailed route that could show whether
the shorts go.
