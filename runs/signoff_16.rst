.. ======================================================================
.. signoff_16.rst
.. Clean-checkout run of the repaired RTL and flow
.. ======================================================================

=================================================
signoff_16: clean-checkout run of the repaired RTL
=================================================

1. Purpose
==========

Commit c3e6b01 changed the RTL in three places (README, RTL freeze), so
every stage from synthesis on had to run again. The later commits of
the same day changed stages that run after the detailed route: the ECO's
antenna pass checks its own routes and repeats while a gate pin is over
its ratio (``flow/eco.tcl``), the hand-off views add the shift mode and
leave the keep-out open in the LEF abstract (``flow/views.tcl``), and
``make signoff`` runs the four-state simulation on the final netlist
(``make fourstate-final``). signoff_16 is the run of that state.

2. Run
======

A clone of c3e6b01, with ``build/`` a link to an empty folder, ran
``make signoff SIGNOFF_ARGS=--record`` on cores 0 to 7 with eight
threads from 16:38 UTC on 26 December 2026 (machine: 15 cores of an AMD
EPYC, 47 GiB). The later commits were pulled into the clone before any
stage that reads the files that they change had started. The make was
stopped in the ECO's first pass at 19:58 to take the ECO's setup sizing
(Section 5), and ``make signoff SIGNOFF_ARGS=--record`` of the new
commit started again at 19:58 and, after a fix, at 20:06; by their
content stamps the stages up to the detailed route were up to date and
did not run again. Synthesis reads only the RTL, ``flow/synth.tcl``,
``flow/settings.tcl`` and the file list of ``design.json``, none of
which changed after c3e6b01.

.. code-block:: text

   synth, scan, floorplan, pdn       16:39
   place                             16:45
   stitch, spares                    16:46
   cts                               16:52
   groute                            17:14
   droute                            19:33 (with its extraction)
   eco, first pass                   20:06 to 21:28 (see Section 5)
   eco, second pass                  21:28 to 21:51
   eco, antenna pass                 21:51 to 22:10 (two rounds)
   eco_spares                        22:10 to 22:18
   final, gds                        22:20
   fill                              from 22:20, stopped at 22:30
   gds, fill (again)                 23:57 to 00:23 on 27 December
   views                             00:23 to 00:27 (see Section 6)
   sign-off                          00:27 and 00:59 (stopped), 01:30 to 02:56 (Section 7)

3. Synthesis to global route
============================

The repaired RTL synthesizes to 55,592 cells with the 15 macros, 143
more than signoff_15's netlist, and its scan netlist to 987,924 um² of
cells, 1,398 um² more. The floorplan therefore grew by one site: a die
of 2,519.04 x 1,576.26 um, a core of 2,509.44 x 1,561.14 um and a
starting utilization of 52.87% (``doc/floorplan.rst``). The east strip's
macros stand 0.48 um further east, and the other macros where they
stood.

.. code-block:: text

                            signoff_15   signoff_16
   cts    wns_slow          -0.477       -0.721
   cts    hold_fast         +0.072       +0.072
   groute wns_slow          -0.005       -0.342
   groute tns_slow          -0.009       -1.166
   groute hold_fast         +0.080       +0.080

The route stage's global route has no overflow on any layer (Metal2
37.7%, Metal3 47.2%, Metal4 11.8%, Metal5 17.4% of their resources),
with 6,012,986 um of global wire. Its repair ended with five endpoints
under the global-route estimate, the worst
``u_fft.g_pair[0].g_twiddle.u_twiddle.factor_difference_q[11]_reg/D``.
Timed on the same database with the placement estimate in a separate
session, the worst setup path is the sample port's
(``smp_valid`` to ``u_ingest.entry_q[0][4]_reg/D``, -0.006 ns), which
after its 3.3 ns input budget drives a 0.44 pF fanout net. The detailed route started on this
database, since the extracted figures of earlier runs read better than
their global-route estimate once the ECO had run.

The md5 sums of this run's synthesis and scan netlists:

.. code-block:: text

   1e0213f17442fede1663a5049d154dd2  synth.v
   095a6ec5d0520921258a10ebd701baa1  scan.v

4. Detailed route
=================

The detailed route took 2 h 18 min of elapsed time (6 h 30 min of
processor time), against signoff_15's 3 h 14 min, and ended with 9
violations. Its counts after each pass:

.. code-block:: text

   pass          0       1       2      3      4     5     6     7     8     9    10    11
   signoff_15    37,487  17,634  17,232 2,742  1,186 821   746   685   574   438   202   109
   signoff_16    37,996  17,755  15,726 2,308  1,275 935   760   635   537   305   215   130

   pass          12  13  14  15  16  17  18  19
   signoff_16    70  47  47  46  46  136 10  9

The log numbers the passes 0 to 18 and the last one "20th", twenty in
all (signoff_15's had 21). After pass 11, 111 of the 130 violations lay
in the junction of the east channel and channel A beside POWER_0's
north-west corner (x 1,600 to 1,800 um, y 700 to 800 um), the cluster
of signoff_7, signoff_10 and signoff_15. Of the last nine, six are
Metal5 shorts among ``net30325``, ``net30403``, ``net36363`` and
``clknet_8_120_0_clk_regs`` at y = 773 to 779 um (five at x = 1,602 to
1,609 um in that junction, one at x = 1,339.8 um), two are Metal4
shorts of ``_26063_`` with VSS at FFT_D128's top edge (x = 200.5 um),
and one is a Metal2 short of ``_24054_`` with VSS beside POWER_0
(x = 1,752.9 um). The route has 4,900,121 um of wire and 507,482 vias.

The flow's extraction (``droute_timing.txt``):

.. code-block:: text

                      signoff_15   signoff_16
   wns_slow           -0.187       -0.552
   tns_slow           -2.253       -18.571
   hold_slow          +0.163       +0.122
   hold_fast          -0.009       +0.016

The worst setup path runs from
``u_test.u_mbist.u_diag.region_select[2]_reg`` to
``u_test.u_mbist.u_diag.addr_stuck_3[2]_reg/D``. On it, ``_86784_``
(``sg13g2_nand2_2``) drives 0.286 pF with a slew of 1.495 ns and takes
2.324 ns, so the ECO's setup buffer after the slowest edge of each miss
is the repair that applies. One macro pin breaks its slew limit
(``u_buffer.buf_2.u_macro/A_BIST_DIN[0]``, 0.51 against 0.38 ns), and
one driver its fanout limit (``fanout27748``, 9 against 8).

5. ECO
======

5.1 Setup by sizing
-------------------

The first ECO pass started at 19:34 with ``flow/eco.tcl`` as of commit
669b866. Its setup repair put a buffer after
the slowest edge of five misses, but it reported 40 more, all in
``u_test.u_mbist.u_diag`` (``addr_stuck_3``, ``addr_short_2``,
``data_short``), as missing by 0.18 to 0.48 ns "with no stage over
0.60 ns of slew left to buffer", and its first buffer moved its own
endpoint only from -0.552 to -0.482 ns before extraction:

.. code-block:: text

   ECO setup buffer eco_1_setup_1 (sg13g2_buf_8) on _41674_ after _86784_/Y (1.495 ns slew, 1 loads) for u_test.u_mbist.u_diag.addr_stuck_3[2]_reg/D at (1024.32, 1220.94): setup -0.552 ns before, -0.482 ns unextracted after
   ECO: u_test.u_mbist.u_diag.addr_stuck_3[1]_reg/D misses setup by -0.480 ns with no stage over 0.60 ns of slew left to buffer

The paths start at ``u_diag.region_select[*]_reg``, whose leaf of the
clock tree reads 3.418 ns of latency against 2.852 ns at the capturing
``addr_stuck_3[2]_reg`` (0.33 ns after reconvergence pessimism), and
run through eleven stages of mostly single-drive gates and fanout
buffers (``fanout27687``, an ``sg13g2_buf_1`` with eight loads, takes
0.516 ns). A probe on a copy of the detailed route's database, in a
session of its own with its extraction read back, ran the resizer's
``repair_timing -setup`` with the sizeup move alone:

.. code-block:: text

   before: -0.5519354018935299 hold fast 0.016336266135565564
   final |       0 |      19 |        0 |      0 |     0 |    +0.0% |    0.052 |      -10.6 |        0.0 |      0 | ...
   after: 0.05162892481891429 hold fast 0.016336266135565564
   changed 18

Its 18 resized cells were fanout and rebuffer cells and four gates
(``_88064_``, ``_88199_``, ``_88335_``, ``_88353_``), one size up each
but ``fanout27688`` (``buf_2`` to ``buf_8``). The resizer stopped with
a segmentation fault in its pin-swap and sizing moves until the global
router's incremental mode had been started, which the ECO does first.

The first pass was stopped at 19:58, and the ECO now follows its setup
buffers with that move (registers held, so that no clock net changes);
a grown cell takes spacer room like a new cell, and each net on a
resized cell is routed again (commit d61a383). Its first run stopped in
seconds with ``ECO: the setup sizing made a cell`` and a garbled name,
because the walk over the block's cells visited spacers that placing a
grown cell had destroyed; the resized cells are now listed first
(commit aa143a0). The pass then ran from 20:06:

.. code-block:: text

   ECO after sizing, changed nets unextracted slow: setup 0.051 ns, hold 0.122 ns
   ECO: 15 buffers, 5 setup buffers, 17 resized cells, 3 delay cells, 61 diodes, 137 nets to route again
   ECO after, changed nets unextracted slow: setup 0.051 ns, hold 0.157 ns
   ECO after, changed nets unextracted fast: setup 2.535 ns, hold 0.030 ns

5.2 First pass
--------------

The first pass's detailed route took 1 h 15 min, most of it in its
fifth to seventh iterations (10 to 14 minutes each, with the processor
time close to the elapsed time), which rerouted the long wire-buffer nets
of the detailed route's last Metal5 shorts (``net30325``, ``net30403``,
``net36363``, 500 to 800 um across) in the junction beside POWER_0. Its
counts:

.. code-block:: text

   1,851  289  195  65  56  56  20  18  18  7  7  2  2  1  1  1  0

Extraction (``eco_1_timing.txt``):

.. code-block:: text

                      droute    eco_1
   wns_slow           -0.552    +0.022
   tns_slow           -18.571   0.000
   hold_slow          +0.122    +0.158
   hold_fast          +0.016    +0.030

Four BIST inputs of BUF_2 (``A_BIST_DIN[0]``, ``[1]``, ``A_BIST_BM[0]``,
``[1]``, 0.51 against 0.38 ns) and ``u_buffer.buf_0.u_macro/A_ADDR[5]``
(0.68 against 0.60 ns) are still over their slew limits, and
check_antennas finds 55 nets over their ratio, which the second and
antenna passes take up.

5.3 Second pass
---------------

The second pass resized one more cell (``rebuffer36841``, ``buf_1`` to
``buf_2``), added eight diodes and routed ten nets again (141, 29, 16,
5, 5 and 0 violations). Its extraction reads setup +0.067 ns at the
slow corner and hold +0.158 ns slow and +0.030 ns fast, with no slew,
capacitance or fanout miss in its report and eight nets over their
antenna ratio, which the antenna pass takes up.

5.4 Antenna pass
----------------

The antenna pass checked its own routes and ran a second round, which
the flow did not do before this run (review R59):

.. code-block:: text

   [INFO ANT-0002] Found 2 net violations.
   ECO diode eco_diode_1 on rst_tap_core_n for _86312_/B at (1452.48, 589.68)
   ECO diode eco_diode_2 on u_alloc.ring\[127\]\[2\] for _58281_/A_N at (2211.84, 548.10)
   [INFO ANT-0002] Found 1 net violations.
   ECO antenna round 2: 1 gate pins over their antenna ratio
   ECO diode eco_diode_3 on u_alloc.ring\[127\]\[2\] for _58281_/A_N at (2219.52, 555.66)
   [INFO ANT-0002] Found 0 net violations.
   ECO extracted, scan enable free slow: setup 0.067 ns, hold 0.158 ns
   ECO extracted, scan enable free fast: setup 2.535 ns, hold 0.030 ns

As in signoff_15, the first diode beside ``_58281_/A_N`` left its net
over the ratio, and the second round's diode cleared it. Each round's
route ended with no violation (21, 5, 0, then 77 and 0).

5.5 Spare reach and final stage
-------------------------------

The spare-reach ECO moved one member, as in signoff_14 and signoff_15
but another one, and routed its nets with no violation:

.. code-block:: text

   ECO spares: worst point (1390, 878) 150.4 um from a cluster with the grid slack, target 149.5 um
   ECO spares: spare_060_flop moved 14.0 um from (1304.64, 990.36) to (1312.80, 979.02); worst 149.2 um with the grid slack
   ECO spares: 1 members moved, 2 nets to route again

The final stage's extraction (``final_timing.txt``) reads setup
+0.067 ns at the slow corner and hold +0.158 ns slow and +0.030 ns fast,
and its antenna check finds no net over its ratio
(``[INFO ANT-0002] Found 0 net violations.``). The GDS was streamed at
22:20 and the fill started.

6. Fill and hand-off views
==========================

The session that ran the stages above landed at 22:30 UTC, while the
fill ran, and its processes ended. The build folder stayed on the same
machine, and the next session brought the clone to commit d5aaef5, whose
changes from aa143a0 are records and documents, and ran ``make signoff
SIGNOFF_ARGS=--record`` there again on cores 0 to 7 from 23:57. By their
content stamps every stage up to the final stage was up to date; the GDS
target, whose filled GDS had not been written, streamed the final DEF
again and filled it, ending at 00:23. The fill (``flow/fill.py``, log
``fill.log``) dropped 1,371 Metal2 and 364 Metal3 region-fill pieces at
its rule checks and wrote:

.. code-block:: text

   Metal1        20345 fill shapes
   Metal2        71686 fill shapes
   Metal3        53134 fill shapes
   Metal4       192207 fill shapes
   Metal5       238964 fill shapes
   TopMetal1     28629 fill shapes
   Activ          3460 fill shapes
   GatPoly        3565 fill shapes

The views (``flow/views.tcl``, one session for each mode and corner)
ran from 00:23 to 00:27. The abstract's session found no cell, pin,
wire or via in the keep-out and cut it out of five obstruction
rectangles, one on each of Metal1 to Metal5, and the check of the
written LEF passed (``check_abstract.log``):

.. code-block:: text

   Keep-out cut out of 5 obstruction rectangles on Metal1, Metal2, Metal3, Metal4, Metal5
   PASS  abstract_blocked       Metal5 obstructed at 39527 of 39527 points outside the keep-out
   ABSTRACT CHECK PASSED on /work/tbaq-rel18/build/flow/views/tbaq.lef

(the same line for Metal2 to Metal4, and the keep-out lines before
them). ``tbaq_shift_slow.lib``, ``tbaq_shift_typ.lib`` and
``tbaq_shift_fast.lib`` give ``scan_in[0]`` a ``hold_rising`` and a
``setup_rising`` arc, where the functional views give it none. Each
corner's view was written in a session with that corner alone: the
clock-to-output of ``code_valid`` at the smallest load reads 3.397 ns in
``tbaq_slow.lib`` and 1.451 ns in ``tbaq_fast.lib``. ``tbaq_func.sdc``,
``tbaq_shift.sdc`` and ``tbaq_mbist.sdc`` are in the hand-off folder;
the BIST mode's file equals the functional one, since
``constraints/tbaq_mbist.sdc`` reads the functional constraints whole.

7. Sign-off
===========

The first sign-off began at 00:27, beside a CI run of d5aaef5 on
cores 8 to 14. Its RTL check's netlist reader (Yosys, 16 GB) was killed
for want of memory (the kernel's log: ``Out of memory: Killed process
... (yosys.bin) ... anon-rss:15922436kB``), and the check reported
``ERROR rtl ... yosys exited with -9``; the make was stopped at 00:58,
and CI had ended at 00:54. The second began at 00:59 with the machine
otherwise idle and eight checks at a time, and the same reader was
killed again at 1,053 s; it was stopped at 01:29. Neither wrote a
record. Commit 14caa66 gives the sign-off four checks at a time
(``SIGNOFF_JOBS``), the clone was brought to it (a Makefile change that
no stage stamps), and the third ran from 01:30 to 02:56 with a peak of
38.5 GB in use on the machine (``free``, every 20 s). An earlier
``make -n signoff`` at 23:25, meant as a dry run, had started a
sign-off of the unfilled build, since the target's recipe calls
``$(MAKE)``; it was stopped at 23:57 and wrote no record.

The third run, ``signoff 1.6d``, lock compared, against the pending list
of commit 14caa66:

.. code-block:: text

   OPEN  drc          3 of 4 items passed, 4309 s
           fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1259.52, 788.13) in tbaq [open: ...]
   figures: bench_samples_per_cycle=1 synth_cells=55577 die_area_um2=3.9707e+06 core_area_um2=3.9176e+06 cell_area_um2=1.1779e+06 wire_length_um=4.9136e+06 power_mw=117.94 period_ns=8.333 setup_slack_ns=0.22594 hold_slack_ns=0.057719 timed_endpoints=53674 exceptions=20 excepted_endpoints=2124 max_delays_ns=58.333
   SIGNOFF OPEN tbaq (not signed off): 28 passed; open: drc; not applicable: frozen, rebuilt, levels, faults, record

Every other check passed. Items from ``report.json``:

.. code-block:: text

   slack setup/func/slow_1p08V_125C pass 0.22594 ns (at least 0), u_test.u_mbist.u_diag.finalize_pass[0]_reg/Q to u_test.u_mbist.u_diag.map_a[79]_reg/D
   slack hold/func/fast_1p32V_m40C pass 0.057719 ns (at least 0), u_fft.out_index[3]_reg/Q to u_buffer.macro_addr[7][2]_reg/D
   slack hold/shift/fast_1p32V_m40C: 0.059288 ns (figures); setup in shift +1.296 ns at the slow corner
   electrical slew/func/slow_1p08V_125C pass 0 pins over; worst u_buffer.buf_3.u_macro/A_ADDR[3] 0.5888 ns (at most 0.5952)
   electrical capacitance/func/slow_1p08V_125C pass 0 pins over; worst u_buffer.buf_7.rdata[61]_reg/Q 255.3 fF (at most 300)
   electrical fanout/func/slow_1p08V_125C pass 0 pins over; worst u_alloc.ring[127][2]_reg/Q 7 (at most 8), u_alloc.ring[127][11]_reg/Q 7 (at most 8)
   electrical port_buffers pass 0 ports meet logic with no buffer or pad between
   antenna nets pass 0 nets break an antenna rule
   routing opens pass 0 of 59350 signal nets open
   routing shorts pass 0 shorts
   routing rules pass 0 violations
   lvs top/tbaq pass compared 140804 instances, 61262 nets and 186 ports
   ir drop/VDD pass 1.2505 % (at most 1.6), 15 mV at clkbuf_leaf_16_hclk (2470.52, 162.992)
   ir drop/VSS pass 0.98417 % (at most 1.6), 11.8 mV at clkbuf_3_2_0_clk_regs (834.677, 945.302)
   power total pass 117.9 mW on the run workload, mode func, corner typ_1p20V_25C
   size cells pass 44331 cells (at most 96000), buffers and ties aside; 64000 planned
   rtl registers pass 9623 of 9643 registers' next states proved equal to the RTL

The sign-off reads +0.226 ns of setup where the flow's final extraction
read +0.067 ns, and +0.058 ns of hold at the fast corner where the flow
read +0.030 ns. The gatesim check passed 22 of 22 items, the 11 bench
runs on the synthesized and on the final netlist, and in the ``mbist``
and ``mbist_diag`` runs on the final netlist every one of the 15 macros
prints ``pass`` (``MBIST macro FFT_D128 pass`` and the same for the
other fourteen). The mutant check drew 30 mutants, all killed, and 20 in
control logic, of which survivor 91 (Known misses in the README) lives.

The project's own checks, run by the same ``make signoff`` on the final
database and netlist (the four-state simulation of ``final.v``, by
``make fourstate-final``, for the first time):

.. code-block:: text

   SCAN CHAINS PASS: 16 chains traced
   SCAN PASS: 16 chains shift their pattern in 1280 cycles
   FOURSTATE PASS: 3411 samples of 23 control outputs, none unknown
   FLOORPLAN CHECK PASSED on /work/tbaq-rel18/build/flow/final.odb
   PASS  spare_reach            worst point (1395, 873) is 149.2 um from a cluster, 0 of 156102 grid points beyond 150 um
   SPARE CHECK PASSED on /work/tbaq-rel18/build/flow/final.odb
   TOPMETAL2 PASS no shape on layer 134 in build/flow/final.gds

The make ended with status 0. The verdict is SIGNOFF OPEN, with TM2.c
(review R13) its one open item, as in signoff_14; signoff_16 replaces
signoff_14 as the last full sign-off and is the first of the RTL of
c3e6b01. ``runs/signoff.csv`` holds its figures (``--record``).

``signoff_16.png`` is the final layout (``flow/image.py`` on
``final.def``), and ``signoff_16_spares.png`` the hand-off spare-cell
map (``make final-spares-map``): 158 clusters, each with its 150 um
reach, and the keep-out in red.
