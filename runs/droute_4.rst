.. ======================================================================
.. droute_4.rst
.. Full sign-off of the flow, the wire capacitance of the estimate,
.. register names and the clean-clone run of the changed flow
.. ======================================================================

===========================================================================
Sign-off of the present flow, estimate correlation and names (signoff_4 on)
===========================================================================

1. Runs
=======

All runs were made on 24 December 2026 from 15:53 UTC.

============  ===========================================================
Run           What
============  ===========================================================
signoff_4     the clean clone of signoff_3 (built to its ECO at commit
              "Report a hold delay cell without room instead of stopping
              the ECO; declare RTL freeze"), brought to the next commit,
              which changed only documents; ``make signoff`` then ran its
              final stage's GDS stream, fill, views and the sign-off run,
              and ``signoff run -j 8 --record signoff/tbaq.toml`` ran
              again with the lock compared after the first sign-off run
              was stopped by the machine's memory limit
probe_rc      droute_3's routed DEF and extracted SPEF read by
              ``scripts/fit_layer_cap.py``; then groute_53's database
              routed again and estimated, for six of the nets that
              droute_3's extraction put over their capacitance limit
groute_54     ``flow/groute.tcl`` on groute_53's clock-tree database with
              the fitted capacitance in ``flow/rc.tcl``, four threads
groute_55     the same with capacity held back in a band along each SRAM's
              pin edge on Metal2 to Metal5, stopped at the first global
              route (see Section 4)
groute_56     the same with the band on Metal3 and Metal4 in the channel
              and Metal5 on both sides, stopped at the resource table
groute_57     the same with the band on Metal5 only, and a second repair
              round in the route stage
synth_2       ``flow/synth.tcl`` with memory inference that does not widen
              ports
probe_scan    groute_53's database with the scan inputs given the shift
              mode's input delay, hold paths from ``scan_in[*]``
signoff_5     ``make signoff`` in a clean clone of the flow with the
              changes of Sections 2, 3, 6 and 7; stopped in its first
              global route (Section 8)
signoff_6     ``make signoff`` in a clean clone of the flow with the
              route stage's congestion count of Section 8; stopped in the
              route stage's first design repair (Section 9)
============  ===========================================================

2. Wire capacitance of the global-route estimate (probe_rc)
===========================================================

droute_3's worst setup path started at ``u_gather_buf_1.gathered[55]_reg``,
whose net the extraction put at 0.508 pF of wire (limit 0.3 pF on the
driver's pin). The route stage's design repair keeps 30% margin on the
estimate, so the net must have been estimated under 0.21 pF. The probe
routed groute_53's database again and read the estimate of six such nets;
four of them took about droute_3's route again (``buf_gather_1[55]`` and
``[60]`` took shorter ones):

.. code-block:: text

   net                       estimate    extracted   Metal5 share
   buf_gather_1[40]          0.266 pF    0.418 pF    1627 of 2289 um
   u_test.u_tap.dr[238]      0.155       0.339       678 of 1615
   buf_bist_rdata[103]       0.183       0.334       1290 of 1770
   map_bist_rdata[29]        0.135       0.326       1341 of 1448

(estimate from the probe's global route, extraction and lengths from
droute_3). ``map_bist_rdata[29]`` is almost all Metal5, and reads
0.225 fF/um extracted against the 0.086 fF/um that ``flow/rc.tcl`` took
from the kit's flow platform for Metal5, while the platform's Metal2 to
Metal4 values lie near the extraction. The long nets over the macros run
east to west on Metal5, so their estimate was the furthest off.

``scripts/fit_layer_cap.py`` fits the capacitance per micron of each
layer to the routed lengths of droute_3's DEF and the net capacitances of
its SPEF, over the 19,305 of 58,812 nets with at least 50 um of wire:

.. code-block:: text

   fit Metal2 0.1626 fF/um  set_layer_rc -capacitance 0.0001626
   fit Metal3 0.1901 fF/um  set_layer_rc -capacitance 0.0001901
   fit Metal4 0.1765 fF/um  set_layer_rc -capacitance 0.0001765
   fit Metal5 0.1999 fF/um  set_layer_rc -capacitance 0.0001999
   band 50-100 fF: 1664 nets, median extracted/platform 1.116, extracted/fit 1.039
   band 100-300 fF: 1748 nets, median extracted/platform 1.524, extracted/fit 1.067
   band 300-1000 fF: 217 nets, median extracted/platform 1.714, extracted/fit 1.087

For one net in ten the extraction lies 18 to 21% over the fitted
estimate in each band; the route stage's 30% margin stays. The fitted
values are now ``flow/rc.tcl``'s (review R37). The script stops with
``FIT FAIL`` on a SPEF without a ``*C_UNIT`` line and on a DEF without a
NETS section (both tried). The resistances are the platform's: a fit
needs the extracted resistances of each net, which this script does not
read.

3. Route stage with the fitted capacitance (groute_54)
======================================================

On groute_53's clock-tree database the first global route had no
overflow and read -3.116 ns setup on the estimate, where groute_53 read
-1.537 ns. The first design repair found 417 slew and 233 capacitance
violations and inserted 403 buffers in 474 nets (groute_53: 163 in 213),
the second 71 in 99; the setup repair went from -2.282 ns to +0.051 ns
with 499 buffers (137 rebuffer cells then removed), and the hold repair
inserted 6 buffers. The stage ended with no overflow at:

.. code-block:: text

   wns_slow                 -1.193
   tns_slow                 -8.982
   hold_slow                0.247
   hold_fast                0.064
   sram_read_slow           1.388
   sram_input_setup_slow    0.777
   sram_input_hold_fast     0.080

The worst path, ``u_fft.out_index[11]_reg`` to
``u_buffer.macro_addr[0][12]_reg``, runs through a sg13g2_nand2b_1 that
drives 0.311 pF at 2.88 ns of slew. The repairs place their cells outside
the router's incremental mode, so they judge a new net by its placement
estimate; the incremental route after legalization made that net and its
neighbours long. The route stage therefore repairs a second time on the
routed nets of the first round's cells (``flow/groute.tcl``), first
judged in signoff_6. groute_54's detailed route was started and stopped
by the machine's memory limit in its first iteration, when the sign-off
run of signoff_4 took 19 GB.

4. Metal5 band at the macros' pin edges (groute_55 to groute_57)
================================================================

Every short left by the detailed router on groute_49's, groute_53's and
signoff_3's routes is a Metal5 wire of 0.2 um that crosses the SRAM grid's
strap nearest a macro's pin edge. In signoff_3's ECO route, ``_26136_``
runs on Metal5 at y = 159.18 um, over ``u_fft.fft_d64.u_macro`` (top edge
163.43 um, flipped, so its pins face north) and south of the VDD strap at
160.36 to 162.56 um, from x = 883.96 um to 1445.76 um, where it drops to
Metal4 in the gap east of the macro; at its west end it jogs across the
strap to reach the channel. Over a macro Metal4 is the macro's, so a
track between two straps can only be left at the macro's ends. The global
router's gcells over the edge take in tracks on both sides of the strap.

groute_55 held back capacity in a band 10 um into the channel and 15 um
over the macro along each pin edge (Metal2 0.5, Metal3 0.4, Metal4 0.3,
Metal5 0.5). The router warned ``GRT-0114 Underflow in reduce`` 22 times
and its resource table read 93,755,855 tracks on Metal2 (569,176
before), so the run was stopped. groute_56, with Metal3 and Metal4 held
back in the channel only, underflowed the same way (594 warnings,
19,333,213 tracks on Metal3). With Metal5 alone (groute_57) the table was
sound (Metal5 derated by 10.16% instead of 7.31%) and the first global
route had no overflow at -2.889 ns. But its hold repair ended at -0.572 ns
(``RSZ-0064``), where groute_54 met hold, and its incremental global route
after the first repair round had not ended after 17 minutes, so the band
was withdrawn before the clean run. That route was stopped after
44 minutes, still in the same call; the run that reaches the same step
without the band (groute_54) finished its whole stage in about
20 minutes. The shorts stay open (``signoff/pending``, review R38).

5. Full sign-off of the flow before these changes (signoff_4)
=============================================================

The first sign-off run of ``make signoff`` was stopped when the machine
ran out of memory: its own Python process held 19 GB beside two flow
runs, and was ended by the kernel after the power check. The run was made
again alone with ``-j 8 --record`` and the lock compared. Its summary line:

.. code-block:: text

   SIGNOFF FAIL tbaq (not signed off): 17 passed; failed: gatesim, equiv,
   power, ir, record; open: rtl, routing, antenna, drc, lvs, slack, clocks,
   electrical; not applicable: frozen, rebuilt, levels, faults

Failed here means that the item passed and its pending row had to go:
``nothing fails under the pending row tbaq:gatesim: remove the row``, the
same for equiv, power, ir and record. So the bench passes on the final
netlist (review R31), the final netlist equals the synthesized one, and
power and IR have figures: 116.91 mW at the workload, 13.77 mV (1.15%)
of drop with the ten supply pins as sources. The open items:

.. code-block:: text

   routing     fail shorts: 4 shorts: VDD to _26132_ on Metal5 at 168.920
               161.460 um, VSS to _14020_ on Metal5 at 519.880 781.120 um,
               VSS to buf_gather_1[28] on Metal5 at 572.360 781.120 um,
               VDD to _26136_ on Metal5 at 883.960 161.460 um
   lvs         fail shorts: 2 shorts: VDD [...] with _26132_ [...] with _26136_
   antenna     fail nets: 18 nets break an antenna rule: [...] net29220 on
               Metal3 at _76678_/B2 (ratio 281.65, at most 200.00)
   drc         fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2
               density [%]: 25.00.'
   slack       fail setup/func/slow_1p08V_125C: -4.0921 ns (at least 0),
               u_gather_buf_1.gathered[31]_reg/Q to
               u_test.u_mbist.u_diag.addr_short_2[3]_reg/D; 261 of 20112
               endpoints miss
               fail hold/shift/fast_1p32V_m40C: -0.034002 ns (at least 0),
               scan_in[4] to u_fft.fft_d32.b_rdata[24]_reg/SCD
   clocks      fail slew/func/typ_1p20V_25C: 172.9 ps (at most 150),
               u_alloc.ring[0][855]_reg/CLK; 1 of 9524 pins over
   electrical  fail slew/func/slow_1p08V_125C: 72 pins over; worst
               eco_all_diode_41/A 5.189 ns (at most 2.507)
               fail capacitance/func/slow_1p08V_125C: 36 pins over; worst
               u_gather_buf_1.gathered[31]_reg/Q 762.3 fF (at most 300)
   rtl         fail registers: 279 of 9430 registers' next states differ
               from the RTL; fail macros: 73 of 3992 macro inputs differ

The gate-level bench ran all 11 runs from four starts each (44 logs)
on signoff_4's final netlist, and each log ends in ``BENCH PASS``. The
``mbist`` run's log (start ``ones``) prints every macro's BIST result:

.. code-block:: text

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
   6949 checks passed, 835.8 us simulated
   BENCH PASS

and the ``mbist_diag`` runs print the fault lines of each injected
macro fault. These are the hand-off BIST results of signoff_4's netlist.

DRC holds only TM2.c, so the region fill of review R36 passes the kit's
density and window rules in the sign-off deck. The setup and electrical
misses are the long nets of Section 2 after the ECO's reroute.
``runs/signoff.csv`` holds signoff_4's figures.

6. Register names of the synthesized netlist (synth_2)
======================================================

signoff_4's rtl check paired registers by name and found 45 of them
different, in ``u_alloc.ring``, ``u_alloc.lane_bits``,
``u_buffer.half_din`` and ``u_buffer.macro_addr``, and the inputs
``A_DIN[48]`` to ``A_DIN[63]`` of ``u_buffer.buf_2.u_macro`` and
``buf_3``, which ``half_din`` drives; 291 registers of the netlist had no
partner, among them ``u_alloc.lane_bits[0][4]_reg`` to ``[0][7]_reg``
and ``u_alloc.ring[0][16]_reg``. ``lane_bits`` is declared
``logic [3:0] lane_bits [LANES]``: the netlist's word 0 was 8 bits wide.
Yosys's memory inference (``memory_share``) had joined pairs of words into
one wider word, and the mapped registers took the wider word's name, so
``ring[1][0]_reg`` held the RTL's ``ring[2][0]``. synth_2 runs synth's
coarse step as its own list with ``memory -nomap -nowiden``: the netlist
then has ``lane_bits[1][0]_reg``, ``ring[1][0]_reg`` and
``half_din[1][0]_reg`` and no ``lane_bits[0][4]_reg``,
``ring[0][16]_reg`` or ``half_din[0][64]_reg``, with 9,511 registers as
before and 55,449 cells against 55,826. The rtl check has not yet run on a
layout from it (review R39); signoff_6 is the first.

7. Scan-input hold (probe_scan)
===============================

The functional constraints hold ``scan_in[*]`` at 0, and the route stage
and ECO repair in that mode with only the scan enable freed, so no repair
saw the paths from the scan inputs, which the shift mode times from 0 ns
after the mean clock arrival. With that minimum delay given on
groute_53's database the probe read:

.. code-block:: text

   u_fft.fft_d32.b_rdata[24]_reg/SCD    required 1.62  actual 1.58  -0.04 (VIOLATED)
   u_fft.fft_d32.b_rdata[17]_reg/SCD    required 1.61  actual 1.60   0.00 (VIOLATED)

the endpoint that signoff_4 reported. The route stage and the ECO now set
that budget on the scan inputs (``flow/groute.tcl``, ``flow/eco.tcl``,
review R40).

8. Clean-clone run of the changed flow (signoff_5) and thread counts
====================================================================

signoff_5 ran synthesis through the clock tree in 9 minutes: every
stage's log reads ``Using 8 thread(s)``, where signoff_3's stages through
the route stage read four. The Makefile set eight threads as target
variables of the detailed route, ECO, final and view targets, and make
passes a target's variables on to the prerequisites that it rebuilds, so
``make signoff`` from a clean checkout ran every stage with eight, while
signoff_3's route stage had been made first on its own with four. Every
stage now runs with eight (``THREADS`` in the Makefile), whichever target
is made. The clock stage of signoff_5 read -0.157 ns setup and +0.072 ns
hold at the fast corner on the placement estimate.

Its first global route ended after 100 congestion iterations with 22
gcells over capacity by one track, 21 on Metal4 and one on Metal5,
along the pin edges of ``u_buffer.buf_2``, ``buf_3`` and the power and
map macros (y = 720 to 785 um):

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal4          538648         70124           13.02%             0 /  1 / 21
   Metal5          961307        182159           18.95%             1 /  0 /  1
   Total          2425055        680158           28.05%             1 /  1 / 22

Without ``-allow_congestion`` the router kept no routes, the estimate
failed (``EST-0005``) and the stage stopped. Each global route of the
route stage was then given ``-allow_congestion``, a count of the
congested gcells in its report, and a stop above 100 (``route_and_count``
in ``flow/groute.tcl``). With the router replaced by a stub that writes a
report of 0, 22 and 101 gcells, the count passed the first two and stopped
on the third with ``Global routing left 101 congested gcells (at most
100)``. signoff_6 is the clean run of that flow.

9. Design repair on a congested route (signoff_6)
=================================================

signoff_6 rebuilt synthesis and the clock stage with the same figures as
signoff_5 (identical ``synth.v`` by MD5 and identical clock-stage report).
Its first global route again ended at 100 iterations, with 20 congested
gcells, which the count let through, and read -6.751 ns setup on the
estimate before any repair (groute_54, on the earlier netlist and four
threads: -3.116 ns). Its first design repair then stayed in its first
iteration for 16 minutes. A stack of the process at that point:

.. code-block:: text

   #1  grt::FastRouteCore::check2DEdgesUsage()
   #2  grt::FastRouteCore::getOverflow2Dmaze(int*, int*)
   #3  grt::FastRouteCore::run()
   #4  grt::GlobalRouter::findRouting(...)
   #5  grt::GlobalRouter::updateDirtyRoutes(bool)
   #6  est::EstimateParasitics::updateParasitics()
   #7  rsz::RepairDesign::repairNet(...)

With any gcell over capacity, each net that the repair changes is routed
again through the router's overflow passes, as on groute_25's congested
route (``runs/groute_24.rst``, Section 4). signoff_6 was stopped there,
in its route stage, after 20 minutes of repair. The route stage now stops
at any congested gcell after a global route, once the first route's
estimate is reported; with the stub router, 0 gcells passed and 1 and 20
stopped the stage.

10. Global-route capacity on the present netlist (groute_58, groute_59)
=======================================================================

Both runs start from signoff_6's clock-tree database with the route stage
as committed, eight threads. groute_58 held back nothing on Metal4 (0.05
before); its first global route still overflowed at the 62nd congestion
iteration and was stopped. groute_59 also took Metal2 from 0.3 to 0.25:
its first route had no overflow after 33 iterations, and no later route
of the stage had a congested gcell. The figures of its stage:

.. code-block:: text

   first route, before repair    wns_slow -5.772
   design repair                 495 slew, 243 capacitance violations;
                                 402 buffers in 488 nets
   second design repair          75 buffers in 116 nets
   setup repair                  626 endpoints from -1.940 ns; 419 buffers,
                                 650 cells resized; 57 rebuffer cells removed
   hold repair                   299 delay buffers
   end of round 1                wns_slow -0.497  tns_slow -0.714
                                 sram_input_setup_slow -0.040
   round 2                       design repair 7 buffers in 79 nets;
                                 setup repair on 21 endpoints from -0.040 ns,
                                 29 buffers; hold repair 3 buffers

and at the end of the stage:

.. code-block:: text

   wns_slow                 0.037
   tns_slow                 0.000
   hold_slow                0.190
   hold_fast                0.080
   sram_read_slow           1.391
   sram_input_setup_slow    0.728
   sram_input_hold_slow     0.197
   sram_input_hold_fast     0.081

with 74% utilization of the core (decap and fill in every free site
aside). The second round took the stage from -0.497 ns to +0.037 ns.
The settings now carry these capacity adjustments (``flow/settings.tcl``).
groute_59 is the route stage of the committed flow (it ran with the
congestion count's earlier limit of 100, which no route of the stage
reached, so the committed limit of 0 gives the same stage); the stages
before it are signoff_6's, which equal signoff_5's. Its detailed route is droute_5.

11. Detailed route of groute_59 (droute_5, not finished)
========================================================

``flow/droute.tcl`` on groute_59's database, eight threads, from 19:47
UTC. The violation count went 36,701, 16,698, 15,153, 2,319, 1,613, 1,113,
758, 664 and 567 over the first nine iterations, against droute_3's
33,148, 13,797, 12,398, 1,023, 214, 111, 49 and 13 over its first eight,
and the ninth iteration ended about 95 minutes in. The route was still running when the session's
records were written, and it ends with the session, so it has no final
count, extraction or layout picture. Its slower convergence follows a
denser route: 74% of the core is taken by cells (decap and fill aside),
the stage added 448 setup buffers (419 and 29 in its two rounds) and 302
hold buffers, and Metal2, which every
cell pin reaches, is held back by 0.25 where it was 0.3. Whether the
count falls to the Metal5 shorts alone, as droute_3's did, is not known.
