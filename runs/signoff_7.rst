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
signoff_8     signoff_4's GDS rebuilt from eco_3's database: ``flow/final.tcl``,
              ``flow/gds.py``, ``flow/fill.py`` and ``flow/image.py``,
              then ``signoff run -j 8 signoff/tbaq.toml`` in an
              experiment folder, where the lock was not compared and
              with signoff_4's synthesized netlist; not a ``make
              signoff`` of the committed flow
groute_61     ``flow/place.tcl`` with placement blockages of 50% maximum
              density over two channel junctions (Section 6) on
              signoff_7's grid database, then the scan, spare-cell, clock
              and route stages as committed; stopped in its route stage
probe_corner  signoff_8's final database and SPEF read in OpenROAD with the
              flow's views, nominally and with the capacitance scaled
              (Section 7)
groute_62     ``flow/groute.tcl`` with the capacitance scaled per corner
              on signoff_7's clock-tree database (Section 8)
eco_4         ``flow/eco.tcl`` as committed with the corner capacitance,
              as eco_3's second pass on signoff_4's ECO database
              (Section 9), not finished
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

4. Sign-off of the second ECO pass (signoff_8)
==============================================

signoff_8 is signoff_4's layout with eco_3's second pass, taken through
the final stage, the GDS stream and fill, and the full sign-off run. Its
lines against signoff_4's:

.. code-block:: text

   item                          signoff_4                 signoff_8
   setup, func, slow             -4.092 ns, 261 endpoints  -1.432 ns, 239 endpoints
   hold, func, fast              +0.011 ns                 -0.094 ns, 5 endpoints
   hold, shift, fast             -0.034 ns (scan_in[4])    -0.094 ns, 5 endpoints
   slew pins over, slow          72                        41
   capacitance pins over, slow   36                        24
   antenna nets                  18 (worst 281.65)         6 (worst 617.26)
   Metal5 shorts                 4                         5
   clock slew, typical           172.9 ps                  173.68 ps
   power, workload               116.91 mW                 117 mW (1.17e-01 W)
   IR drop                       13.77 mV, 1.15%           13.8 mV, 1.15%

and every other item as before: bench on the final netlist, gatesim,
equiv, crossings, coverage, mutants, grid, macros, power and IR pass,
and the rtl check fails on signoff_4's netlist, whose register names are
those that review R39 changed. The setup path is the one of signoff_4
from the next register, ``u_gather_buf_1.gathered[16]_reg/Q`` to
``u_test.u_mbist.u_diag.addr_short_2[3]_reg/D``. The hold misses are
``u_buffer.half_din[0][58]_reg/Q`` to ``u_buffer.buf_7.u_macro/A_DIN[10]``
and its neighbours, the SRAM inputs at which eco_3 found no room for a
delay cell. The worst antenna net is ``net28687`` at
``u_buffer.buf_4.u_macro/A_DIN[57]``, a macro input whose net eco_3 routed
again, and that net is also the worst slew pin (1.4 ns against 0.5952)
and one of the five shorts.

Every one of the five shorts lies on the Metal5 strap nearest a macro's
pin edge (the gaps of Section 3):

.. code-block:: text

   VDD to _26132_           (168.920, 161.460)   fft_d128, MX, strap 0.87 um from the edge
   VDD to _26136_           (906.920, 161.460)   fft_d64, MX, 0.87 um
   VDD to eco_2_buf_1_net   (2018.840, 736.020)  power_0, MX, 0.87 um
   VDD to net28687          (73.800, 1190.480)   buf_4, MX, 5.24 um
   VSS to _14020_           (519.880, 781.120)   buf_2, R0, 8.9 um

DRC holds only TM2.c (R13). The run ended ``SIGNOFF FAIL`` on the record
check alone beside the open items (``setup_slack_ns: -1.4319, recorded as
-4.0921``): ``runs/signoff.csv`` holds signoff_4's figures, and this run,
which is not a build of the committed flow, was not recorded. The layout
picture is ``signoff_8.png`` (``flow/image.py`` on its DEF).

5. Detailed route of the present flow (signoff_7)
=================================================

signoff_7 rebuilt synthesis through the route stage from a clean clone in
32 minutes, with the same route-stage figures as groute_59 (+0.037 ns
setup, +0.080 ns hold at the fast corner on the estimate, no congested
gcell in any global route), and started its detailed route at 22:34 UTC.
The violation count after each iteration, against droute_5's on the same
route:

.. code-block:: text

   iteration   0      1      2      3     4     5    6    7    8    9    10   11
   signoff_7   36471  16670  15354  2410  1541  995  545  476  336  329  263  262
   droute_5    36701  16698  15153  2319  1613  1113 758  664  567

The ninth to eleventh iterations each took over half an hour, mostly in
one thread. The router now writes its report after every iteration
(``-drc_report_iter_step 1``), and the reports show where the count
stays. Of the violations after the seventh, ninth and tenth iterations,
399 of 476, 274 of 329 and 214 of 263 lay in one window of 100 by 75 um
(x 1675 to 1775 um, y 725 to 800 um):

.. code-block:: text

   after iteration 7     Short 330, Metal Spacing 146
                         Metal2 331, Metal3 73, Metal5 39, Metal4 33
   50 um squares         (1700, 750) 272, (1700, 700) 59, (1650, 700) 46,
                         (1600, 750) 22, (1750, 700) 15, (800, 700) 15

That is the east channel between ``u_buffer.buf_3`` (east edge
1653.76 um) and ``u_power.power_0`` (west edge 1750.56 um), just north
of power_0's pin edge (737.99 um) and level with buf_3's (771.12 um),
and, second, the gap between buf_2 and buf_3 at the same height. The
nets of the hot spot are mostly the FFT's (``u_fft.g_pair[2]``
twiddle outputs, delay taps) and their buffers. Read on the route
stage's database, the cells there take 68% of the sites, as in the
channel around them, with 22 pins per 100 um² against 19.6 in the
channel below the buffer macros, so the router is short of tracks where
these nets cross the channel junction rather than of sites. The route
stood at 262 after its eleventh iteration, one fewer than after its
tenth, and was stopped at 02:32 UTC in its twelfth, about four hours in,
so signoff_7 has no extraction, ECO or sign-off run.

6. Blocked channel junctions (groute_61)
========================================

groute_61 put placement blockages of 50% maximum density
(``create_blockage -max_density 50``) over the two junctions of Section 5
(x 1654 to 1750 um, y 690 to 800 um, and x 789.5 to 869 um, y 690 to
771 um) before global placement. The placer left both regions empty of
cells rather than half full (0 cells, where signoff_7's placement has
344 and 217), and the first global route ended after 98 congestion
iterations with 79 congested gcells, most of them along the pin edges of
buf_2 and buf_3 (y = 750 to 800 um, from x = 300 to 1450 um), so the
route stage stopped. The channel along those pin edges has little room
to take the cells that leave the junctions; the blockages are not in the
flow.

7. Capacitance of the sign-off's corners (probe_corner)
=======================================================

On signoff_8's layout the flow's own extraction read -0.912 ns of setup
and one slew pin over its limit, where the sign-off run read -1.432 ns and
41 pins; ``u_buffer.buf_4.u_macro/A_DIN[57]`` read 1.253 ns of slew in the
flow and 1.400 ns in the sign-off, ``_76691_/C`` 2.485 ns and 2.769 ns.
The sign-off extracts with the same rule file, and its nets carry the same
capacitance figures and resistances as the flow's SPEF, net by net. Its
SPEF files differ in one header line:

.. code-block:: text

   build/flow/final.spef                       *C_UNIT 1 PF
   signoff parasitics/slow_1p08V_125C.spef     *C_UNIT 1.12 PF
   signoff parasitics/typ_1p20V_25C.spef       *C_UNIT 1 PF
   signoff parasitics/fast_1p32V_m40C.spef     *C_UNIT 0.88 PF

so it times the slow corner with 12% more capacitance on every net and
the fast corner with 12% less. Neither the Liberty files (the sign-off
reads the installed flow platform's standard-cell Liberty, revision 0.1.3,
where the flow reads the kit's, 0.1.4) nor on-chip-variation analysis
explain the gap: with the platform's Liberty the flow's session read
-0.729 ns, and the analysis type changed nothing. Read with the
capacitance times 1.12, the flow's session gives:

.. code-block:: text

                                       nominal    C x 1.12    sign-off
   _76691_/C slew                      2.485      2.773       2.769
   buf_4.u_macro/A_DIN[57] slew        1.253      1.401       1.400
   setup, slow                         -0.912     -1.541      -1.432

The flow now sets its per-layer and wire capacitance per corner with the
sign-off's scale (``rc_capacitance_scale`` in ``flow/settings.tcl``,
``flow/rc.tcl``), and its stages after extraction read their SPEF for
each corner through a copy with the corner's ``*C_UNIT``
(``read_corner_spefs`` in ``flow/load.tcl``); the hand-off views take
their corner's scale. ``read_corner_spefs`` stopped on a SPEF without a
``*C_UNIT`` line (``SPEF /tmp/nocunit.spef has no *C_UNIT line in its
header``), and on signoff_8's database it read -1.5407 ns at the slow
corner, as the scaled probe did. ``scripts/fit_layer_cap.py`` reads the
new layer lines of ``flow/rc.tcl`` and stops on a file that lacks a
layer.

8. Route stage with the corner capacitance (groute_62)
======================================================

groute_62 ran ``flow/groute.tcl`` with the per-corner capacitance of
Section 7 on signoff_7's clock-tree database (built with the nominal
capacitance, so the placement and clock stages are not yet the changed
flow's). Every global route of the stage ended without a congested gcell.
Against groute_59 (nominal):

.. code-block:: text

                                   groute_59     groute_62
   first route, before repair      -5.772        -7.396
   first design repair             495 slew,     627 slew,
                                   243 cap       275 cap
                                   402 buffers   512 buffers
   setup repair                    419 buffers   650 buffers, 1041 resized
   hold repair, round 1            299 buffers   91 buffers
   end of round 1, wns_slow        -0.497        -0.612
   end of stage, wns_slow          +0.037        -1.097
   end of stage, hold_fast         +0.080        +0.080
   utilization                     74%           75%

The worst path at the end of the stage is
``u_test.u_mbist.bist_active_reg`` to ``u_buffer.buf_7.u_macro/A_DIN[10]``
(-1.097 ns), through a fanout tree whose ``fanout29648`` (sg13g2_buf_1)
takes 2.42 ns and then three hold delay cells between the data
multiplexer ``_59101_`` and the macro pin. That pin is also signoff_8's
worst hold endpoint (from ``u_buffer.half_din[0][58]_reg``): the short
data path and the long BIST-select path meet in one multiplexer in front
of the macro, so delay cells at the pin serve the one and cost the other.
At the end of its first round the stage read -0.612 ns; the second round's
repairs left the multiplexer's select tree as above. The change is in the
flow because it makes the flow judge what the sign-off judges; the route
stage does not yet close on it.

9. Second ECO pass with the corner capacitance (eco_4)
======================================================

eco_4 repeated eco_3 with the committed ``flow/eco.tcl``, which reads the
extraction through ``read_corner_spefs``. Before any change it read
-4.209 ns of setup at the slow corner on signoff_4's ECO database, where
the sign-off read -4.092 ns on the final database and eco_3, on the
nominal capacitance, -3.190 ns. It inserted 5 buffers for fanout and 56
for slew and capacitance (eco_3: 5 and 11), 27 hold delay cells and 17
diodes, and routed 187 nets again; before routing it read -1.844 ns of
setup. The same five SRAM address, data and enable inputs of
``u_buffer.buf_5`` and ``buf_7`` found no room for a delay cell within
60 um. Its detailed route went from 3,135 violations after its first iteration
to 7 after its 52nd and was still running when this record was written,
so it has no extracted figure.
