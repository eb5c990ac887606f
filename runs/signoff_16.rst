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
EPYC, 47 GiB). The later commits were pulled into the clone while the
detailed route ran, before any stage that reads the files that they
change had started, so every stage ran on the sources of the last
commit of the run. Synthesis reads only the RTL, ``flow/synth.tcl``,
``flow/settings.tcl`` and the file list of ``design.json``, none of
which changed after c3e6b01.

.. code-block:: text

   synth, scan, floorplan, pdn       16:39
   place                             16:45
   stitch, spares                    16:46
   cts                               16:52
   groute                            17:14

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
