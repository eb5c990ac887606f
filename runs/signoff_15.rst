.. ======================================================================
.. signoff_15.rst
.. A clean-checkout run of one commit through every stage (in progress)
.. ======================================================================

==========================================================
signoff_15: clean-checkout run of one commit (in progress)
==========================================================

1. Purpose
==========

signoff_14 (``signoff_14.rst``) is the last full sign-off, but its
stages came from three runs: synthesis to the detailed route from
signoff_12's clean clone of a369baa, the timing ECO from signoff_13 and
the spare-reach ECO to the end from a clone of 2d6133e. No ``make
signoff`` from a clean checkout of one commit had run through every
stage since signoff_10. signoff_15 is that run, of commit 5879b1a, whose
flow sources (``flow/``, ``constraints/``, ``rtl/``, ``design.json``)
are unchanged in the later commits up to this record's.

2. Run
======

A clone of 5879b1a, with ``build/`` a link to an empty folder, ran
``make signoff SIGNOFF_ARGS=--record`` on cores 0 to 7 with eight
threads from 03:40 UTC on 26 December 2026 (machine: 15 cores of an AMD
EPYC, 47 GiB). The stages and their end times:

.. code-block:: text

   synth, scan, floorplan, pdn       03:41
   place                             03:46
   stitch, spares                    03:48
   cts                               03:52
   groute                            04:22
   droute                            07:41 (with its extraction)
   eco, first pass                   08:29
   eco, second pass                  08:40
   eco, antenna pass                 08:51
   eco_spares                        08:57
   final, gds                        08:58
   fill                              from 08:58 (see Section 7)

3. Synthesis to global route: signoff_12's figures again
=========================================================

Every figure of the clock and route stages reads as signoff_12's clean
run and signoff_10's (``signoff_12.rst``, Section 3):

.. code-block:: text

                            signoff_10   signoff_12   signoff_15
   cts    wns_slow          -0.477       -0.477       -0.477
   cts    hold_fast         +0.072       +0.072       +0.072
   groute wns_slow          -0.005       -0.005       -0.005
   groute hold_fast         +0.080       +0.080       +0.080

The route stage's global route has no overflow on any layer (Metal2
39.1%, Metal3 50.0%, Metal4 11.4%, Metal5 17.8% of their resources) and
no congested gcell, with 6,186,916 um of global wire on its first route.
The synthesized netlist has 55,449 cells with the 15 macros (55,434
without them, as signoff_14's ``synth_cells``).

The floorplan report gives 986,525.57 um² of cells after scan
replacement and a core of 2,508.96 x 1,561.14 um in a die of
2,518.56 x 1,576.26 um, at 52.82% starting utilization: the figures that
``doc/floorplan.rst`` and the README now give. The README's earlier
table (987,572 um², a die of 2,519.04 um) was made before synthesis's
memory inference changed (review R39); signoff_14's die area in
``signoff.csv`` (3.96991e+06 um²) is this outline's.

For a later run to compare against, the md5 sums of this run's
synthesis and scan netlists:

.. code-block:: text

   9f512dc3ce7acb6e945a02b9fa113131  synth.v
   af103d63a5ab60eb21f9b02b5b4b1e0c  scan.v

4. Detailed route
=================

The detailed route starts from a route stage whose figures are
signoff_12's, but its violation counts after each iteration are not
signoff_12's:

.. code-block:: text

   iteration     0       1       2      3      4     5     6     7     8     9    10    11
   signoff_10    37,271  17,681  16,983 2,585  1,233 676   502   454   386
   signoff_12    37,442  17,948  16,904 2,339  1,380 969   650   443   370
   signoff_15    37,487  17,634  17,232 2,742  1,186 821   746   685   574   438   202   109

A second detailed route of this run's route-stage database, on the same
machine in a clone of the same commit with the same eight threads on
cores 8 to 14 (05:26 to 07:16 UTC, stopped after iteration 8 to free
the cores), gave the same count after each of its nine iterations:

.. code-block:: text

   probe         37,487  17,634  17,232 2,742  1,186 821   746   685   574

The router thus repeats its result on one machine from one database,
and the three runs' differences follow the machine that each ran on
(the sessions run on machines that are replaced between them). Which
property of the machine changes the route was not found.

After iteration 11, 93 of the 109 violations lie in the junction of the
east channel and channel A beside POWER_0's north-west corner (x 1650
to 1750 um, y 700 to 800 um), 77 of them Metal2 shorts, the cluster
that signoff_7 and signoff_10 had in the same place (review R45, R47).
Iterations 0 to 11 took 7 to 27 minutes each (the probe ran beside
iterations 3 to 11); signoff_10's took about a minute each from
iteration 11 on. From iteration 12 the counts fell quickly:

.. code-block:: text

   iteration     12  13  14  15  16  17  18  19  20
   signoff_15    35  20  20  20  4   4   2   2   2

The route ended at 07:40 UTC after iteration 20 (the log numbers 21
iterations from 0; the comment in ``flow/droute.tcl`` that names
iteration 19 as the last is one short), in 3 h 14 min of elapsed time
and 9 h 54 min of processor time, with 5,048,286 um of wire and 507,305
vias. Its two violations are signoff_12's: Metal4 shorts of
``fft_bist_rdata_a[15]`` with VDD at (321.5 to 321.7, 159.9 to
163.4) um, inside the top edge of FFT_D128. The flow's extraction
(``droute_timing.txt``):

.. code-block:: text

                      signoff_12   signoff_15
   wns_slow           -0.241       -0.187
   tns_slow           -3.360       -2.253
   hold_slow          +0.173       +0.163
   hold_fast          -0.008       -0.009

5. ECO
======

The ECO's three passes ran as in signoff_13 (``signoff_13.rst``), with
the same kinds of edit:

.. code-block:: text

   ECO before slow: setup -0.187 ns, hold 0.163 ns
   ECO before fast: setup 2.440 ns, hold -0.009 ns
   ECO: 14 buffers, 6 setup buffers, 5 delay cells, 68 diodes, 112 nets to route again
   ECO: fft_bist_rdata_a\[15\] has a detailed-routing violation and is routed again
   ...
   ECO: 1 buffers, 2 setup buffers, 0 delay cells, 10 diodes, 16 nets to route again
   ...
   ECO diode eco_diode_1 on net28292 for _85934_/B at (1265.76, 665.28)
   ECO diode eco_diode_2 on u_ahb.snapshot_send_data\[5\] for _56273_/A0 at (2323.68, 68.04)

- First pass (07:41 to 08:29 UTC): the four macro-input buffers, the
  ten scan-input port buffers of review R48 (``scan_in[5]`` to
  ``[9]`` and ``[11]`` to ``[15]``, as in signoff_12 and signoff_13),
  six setup buffers (four in ``u_test.u_mbist.u_diag``), five delay
  cells and 68 diodes. Its detailed route went from 1,928 violations
  to 2 within seven iterations and to 1 at iteration 41, and ended with
  that one after iteration 60 (48 iterations, as its log numbers
  them): a Metal5 short of
  ``fft_bist_rdata_a[15]`` with VDD at (267.2 to 267.4, 160.4 to
  162.6) um, over FFT_D128's top edge. Extraction: setup -0.027 ns
  (TNS -0.035) at the slow corner, hold +0.031 ns at the fast corner,
  10 antenna nets in its report.
- Second pass (08:29 to 08:40): one macro-input buffer, two setup
  buffers, ten diodes, and the short's net routed again. Its detailed
  route read 91, 16, 10 and 0 violations. Extraction: setup +0.038 ns,
  hold +0.164 ns slow and +0.031 ns fast, no slew, capacitance or
  fanout miss.
- Antenna pass (08:40 to 08:51): two diodes on the nets of the second
  pass's antenna report, two nets routed again (13 violations, then
  none). Extraction as the second pass's.

signoff_13's passes read +0.007 ns and one violation, then +0.007 ns
and none (``signoff_13.rst``, Sections 4 and 5): the ECO reaches the
same end from a detailed route that differs, on another machine.

6. Spare-reach ECO and final stage
==================================

The spare-reach ECO (08:51 to 08:57) made signoff_14's one move again:

.. code-block:: text

   ECO spares: worst point (1390, 878) 150.4 um from a cluster with the grid slack, target 149.5 um
   ECO spares: spare_060_mux2 moved 11.8 um from (1296.00, 990.36) to (1305.12, 982.80); worst 149.4 um with the grid slack
   ECO spares: 1 members moved, 1 nets to route again

and its route ended with no violation. The final stage (to 08:58)
read setup +0.038 ns and hold +0.164 ns at the slow corner and hold
+0.031 ns at the fast corner on its extraction, and the GDS was
streamed at 08:58. Its antenna check found one net over its ratio:

.. code-block:: text

   Net: net28292   Pin: _85934_/B (sg13g2_nand3b_1)
     Layer: Metal3   Cumulative area ratio: 320.98   Required ratio: 200.00 (Cumulative area) (VIOLATED)

This is the net to which the antenna pass gave ``eco_diode_1``, beside
``_85934_`` at (1265.76, 665.28) um, and the ratio is the one that the
second pass's report gave, so the diode did not help. In
``final.def`` the gate's pin reaches the net's 260 um Metal3 trunk at
y = 661.08 um by Metal2 and Metal3, but the diode's Metal2 and Metal3
stub, at y = 663.18 um, joins the trunk only through a Metal4 jog at
x = 1267.20 um. While Metal3 is etched the diode is therefore not on
the net, and the gate carries the trunk alone. The ECO places a diode
beside the pin and lets the router join it; nothing makes the router
join it below the violating layer, and the pass does not check the
result again before the final stage. signoff_13's antenna pass, on
other routes, left no net over its ratio.

A probe (not in the flow) ran the antenna pass once more on a copy of
the spare-reach ECO's database, with the final stage's parasitics, on
cores 8 to 14 from 09:03 UTC: ``ECO_PASS=antenna ECO_FROM=eco_spares
ECO_TO=eco_a2``. It put a second diode beside the same pin, at
(1264.32, 669.06) um, and routed the net again (5, 1, 1 and 0
violations, about 11 minutes). ``check_antennas`` on its database:

.. code-block:: text

   [INFO ANT-0002] Found 0 net violations.
   [INFO ANT-0001] Found 0 pin violations.

An antenna pass that checks its own result and runs again while a net
is over its ratio would therefore have cleared this run; the flow does
not do this yet.

7. What was not run
===================

When this record was written (09:02 UTC) the fill was running. The
fill, views and sign-off of this run had not ended, and they end with
the session; the fill and the sign-off took about 50 and 80 minutes in
signoff_14. By the flow's own final antenna check above, the sign-off's
antenna check is expected to find net28292 over its ratio (not run), a
miss that the pending list does not hold. The stage databases that this run saves let
``make signoff`` go on from the fill in a later session, on a build
folder that survives. Until then signoff_14 stays the last full
sign-off.
