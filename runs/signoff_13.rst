.. ======================================================================
.. signoff_13.rst
.. ECO routes inside the changed nets' own guides, and a full sign-off
.. ======================================================================

===================================================================
signoff_13: ECO routes inside the changed nets' own guides
===================================================================

1. Purpose
==========

signoff_12's first ECO pass (``signoff_12.rst``, Section 4) routed the
nets that it changed again as whole nets, and their new routes detoured:
``u_gather_buf_1.gathered[42]_reg/Q`` drove 1.17 pF and the pass's
extraction read -6.044 ns, and all ten violations that its detailed
route left were Metal5 jogs across the SRAM grid's straps on nets that
it had routed again (review R38, R51). This run finds where the detours
come from, changes the ECO, and takes the changed ECO through the final
stage, the GDS and a full sign-off.

2. Probes on signoff_12's detailed route
========================================

Each probe is the ECO's antenna pass (``ECO_PASS=antenna``: the opening
antenna check, a diode beside each gate pin over its ratio, the nets of
the previous violation report routed again, extraction), run from
signoff_12's ``droute.odb`` in a build folder of its own on cores 8 to
14 with seven threads, and with its detailed route ended after two
iterations (``ECO_DROUTE_END_ITER=1``). The antenna check found 65 nets
and 74 pins over their ratio, and each probe put 74 diodes.

.. code-block:: text

   probe        diode nets               violations after     extracted setup
                                         iteration 0 and 1    slow corner
   eco_probe_1  wires kept, new guides   1,867   266          -1.926 ns
   eco_probe_2  wires destroyed,         1,229   163          -0.244 ns
                own guides back

- eco_probe_1 kept the wires of the nets that took a diode. The
  detailed router routed each of them again as a whole all the same: all
  65 diode nets differ from the detailed route's (``buf_gather_1[42]``
  went from 37 route lines in the DEF to 118, ``net31809`` from 71 to
  132), while 59,463 of the 59,529 nets kept their wires. The new
  routes follow the guides that the incremental global route wrote for
  the changed nets: ``net31809``, whose detailed route ran on Metal5 at
  y = 718 um, was routed in signoff_12's first pass along Metal5 at
  y = 787 um from x = 1789 to 1218 um, 74 um west of its westmost pin,
  and down across the strap at y = 780 to 782 um, one of that pass's
  ten shorts. Slew at the slow corner reached 4.61 ns at ``_86764_/B1``.
- eco_probe_2 took each changed net's guides from before the pass,
  destroyed its wires, let the incremental global route run as before,
  and then replaced the guides that it wrote for those nets with their
  own, with a bridge of gcells from each pin that no old guide covered
  to the nearest old guide (1,545 guides of 66 nets, 33 pins bridged).
  Timing after the route stayed where the detailed route had left it
  (-0.244 against -0.241 ns), and iteration 0 left 100 Metal5 shorts
  against eco_probe_1's 494.

A first form of eco_probe_2, which added the old guides beside the new
ones, stopped with signal 11 in ``odb::dbGuide::create``; the cause was
not found. The form that ran replaces the guides and gives a guide with
no via layer its own layer as via layer. The in-place repair of
signoff_12's experiment antx (``signoff_12.rst``, Section 8) had moved
37 placed cells (its legalizer's movement summary: 37 diamond moves), so
it was not taken further.

The ECO was changed as eco_probe_2 (commit 9dcd88a, ``flow/eco.tcl``,
review R52): a net that the pass made has no old guides and keeps the
incremental route's.

eco_6, the unchanged ECO (commit 4ff19b3) on the same detailed route on
cores 0 to 7, was stopped in its first pass's detailed route after
iteration 48 at 11 violations, when eco_probe_2 had read; its counts
(2,591, 366, 305, 110, 103, 98, 67, 60, ...) are signoff_12's first
pass's again.

3. Clean run from the detailed route
====================================

Synthesis through the detailed route are signoff_12's (``signoff_12.rst``,
Section 3: ``make droute`` from a clean clone of a369baa on cores 0 to 7;
the sources of those stages are the same at 520da75 and at 9dcd88a, so
their content stamps held). A clone of 9dcd88a was given a copy of that
build folder without the ECO's databases, and ``make signoff
SIGNOFF_ARGS=--record`` ran from the ECO on cores 0 to 7 from 18:37 UTC,
with eight threads as every stage.

The first ECO pass made the same edits as signoff_12's: 13 slew and
port buffers (the ten scan inputs among them), 5 setup buffers, 4 delay
cells and 74 diodes, 108 nets to route again, of which 87 had guides
given back (1,860 guides, 50 pins bridged). Its detailed route read:

.. code-block:: text

   iteration             0    1    2    3    4    5    6    7  ...
   signoff_13 eco_1   1649  193  199   75   51   51    2    2  ...
   signoff_12 eco_1   2591  366  305  110  103   98   67   60  ...

signoff_13's first pass stood at 2 (4 at iterations 13 and 14) to
iteration 32 and at 1 from iteration 33; the router skipped iterations
48 to 64 (DRT-0200) and ended with one violation, a Metal5 short of
``fft_bist_rdata_a[15]`` with VDD at (267.22 to 267.42, 160.36 to
162.56) um, a jog from a Metal5 track at y = 159.6 um over FFT_D128 to
one at y = 163.38 um across the strap; this is the net of the detailed
route's own report, routed again with its old guides. The pass's
extraction (``eco_1_timing.txt``) read setup +0.007 ns and hold
+0.172 ns at the slow corner, hold +0.031 ns at the fast corner, and no
pin over its slew or capacitance limit (signoff_12's first pass:
-6.044 ns, ``gathered[42]_reg/Q`` at 1.17 pF).

The second pass found no slew, capacitance, setup or hold miss; it put 7
diodes on the first pass's routes (two on port buffers' inputs, three
on their outputs) and routed 8 nets again, ``fft_bist_rdata_a[15]``
among them: 121, 12, 10 and 0 violations. Extraction: setup +0.007 ns,
hold +0.031 ns at the fast corner. The antenna pass put one diode
(``u_fft.fft_d128.a_din_mux[25]`` at ``load_slew29645/A``).

4. Final stage, GDS and sign-off
================================

The final stage's antenna check found no net and no pin over its ratio,
and its extraction read setup +0.007 ns at the slow corner and hold
+0.031 ns at the fast corner. The sign-off (``signoff 1.6d``, lock
compared, 20:57 to 22:11 UTC) ended:

.. code-block:: text

   OPEN  drc          3 of 4 items passed, 4611 s
           fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1259.28, 788.13) in tbaq [open: ...]
   figures: ... cell_area_um2=1.1851e+06 wire_length_um=5.0544e+06 power_mw=118.39 period_ns=8.333 setup_slack_ns=0.14896 hold_slack_ns=0.045629 timed_endpoints=53661 ...
   SIGNOFF FAIL tbaq (not signed off): 23 passed; failed: routing, antenna, lvs, slack, electrical; open: drc; not applicable: frozen, rebuilt, levels, faults, record

Each of the five failed checks failed on one item alone, its pending
row, for example:

.. code-block:: text

   FAIL  antenna      1 of 2 items passed, 230 s
           fail pending/*: nothing fails under the pending row tbaq:antenna: remove the row

and every other item of them passed (``report.json``):

.. code-block:: text

   slack setup/func/slow_1p08V_125C pass 0.14896 ns (at least 0), u_test.u_mbist.u_diag.region_select[4]_reg/Q to u_test.u_mbist.u_diag.addr_short_2[7]_reg/D
   slack hold/func/fast_1p32V_m40C pass 0.045635 ns (at least 0), u_test.u_mbist.u_diag.data_short[27]_reg/Q to u_test.u_mbist.u_diag.zero_in_1_2[27]_reg/SCD
   electrical slew/func/slow_1p08V_125C pass 0 pins over; worst u_buffer.buf_3.u_macro/A_ADDR[0] 0.5852 ns (at most 0.5952)
   electrical capacitance/func/slow_1p08V_125C pass 0 pins over; worst _59177_/X 251.1 fF (at most 300)
   electrical fanout/func/slow_1p08V_125C pass 0 pins over; worst fanout31696/X 8 (at most 8), wire27913/X 8 (at most 8)
   electrical port_buffers pass 0 ports meet logic with no buffer or pad between
   antenna nets pass 0 nets break an antenna rule
   routing opens pass 0 of 59551 signal nets open
   routing rules pass 0 violations
   routing shorts pass 0 shorts
   lvs opens pass 0 opens
   lvs shorts pass 0 shorts
   lvs top/tbaq pass compared 141883 instances, 61500 nets and 186 ports
   ir drop/VDD pass 1.1955 % (at most 1.6), 14.3 mV at u_fft.g_register_delay[3].u_delay.tap_q[11][19]_reg (2503.25, 320.808)
   power total pass 118.4 mW on the run workload, mode func, corner typ_1p20V_25C

The slack, electrical and lvs items shown are for func; shift and mbist
read the same or more. Every one of the 15 macros prints ``pass`` in
the gatesim check's ``mbist`` runs on the final netlist (``MBIST macro
FFT_D128 pass`` to ``MBIST macro BUF_7 pass``). The project's own checks,
run by the same ``make signoff``, read the final database, except the
four-state simulation, which the signoff target called without a
netlist, so that its line below is of the RTL:

.. code-block:: text

   SCAN PASS: 16 chains shift their pattern in 1280 cycles
   FOURSTATE PASS: 3411 samples of 23 control outputs, none unknown
   FLOORPLAN CHECK PASSED on /work/tbaq-rel14/build/flow/final.odb
   FAIL  spare_reach            worst point (1390, 878) is 150.4 um from a cluster, 1 of 156102 grid points beyond 150 um
   TOPMETAL2 PASS no shape on layer 134 in build/flow/final.gds

The spare stage is signoff_10's and signoff_12's, and so is its miss.
``signoff_13.png`` is the final layout (``flow/image.py`` on
``final.def``).

5. Pending rows
===============

With the run's report read, the pending rows of antenna, electrical,
slack, routing and lvs were removed from ``signoff/pending``; the rows
left are TM2.c (review R13) and the project's own ``implementation``
row. The five checks were then run again on the same build against that
list, in a folder of their own (``signoff run signoff/tbaq.toml --only
antenna,electrical,slack,routing,lvs --out build/signoff-pending``,
commit facbd3c, 22:29 to 22:56 UTC):

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 109 s
   PASS  electrical   28 of 28 items passed, 261 s
   PASS  slack        63 of 63 items passed, 263 s
   PASS  routing      6 of 6 items passed, 1317 s
   PASS  lvs          12 of 12 items passed, 1332 s
   SIGNOFF PARTIAL tbaq (not signed off): 5 passed; not run: lock, design, ...

No whole run with this pending list was made in the session: the DRC
check alone took 77 minutes of the full run. A whole run on this layout
would read SIGNOFF OPEN, with TM2.c its one open item, if every other
check reads as it did here; that is inferred, not run.
