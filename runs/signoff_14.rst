.. ======================================================================
.. signoff_14.rst
.. Spare-reach ECO on signoff_13's routed database, and a full sign-off
.. ======================================================================

======================================================================
signoff_14: spare-reach ECO and a whole sign-off with the present list
======================================================================

1. Purpose
==========

signoff_13 (``signoff_13.rst``) left two things open beside TM2.c: the
project's spare-cell check missed by 0.4 um on its final database, and
no whole sign-off run had been made against the pending list that its
report called for (its five stale rows removed). This run adds a stage
that moves spare-cluster members on the routed database
(``flow/eco_spares.tcl``, review R53) and runs ``make signoff
SIGNOFF_ARGS=--record`` from that stage to the end.

2. Cause of the spare-cell miss
===============================

The spare stage picks cluster sites by a greedy cover with a radius of
137 um, and places each cluster's twelve members side by side eastward
from the site on two rows; the check measures from the mean of the
members' centres. On signoff_13's final database the worst grid point,
(1390, 878) um over BUF_3, was 146.6 um from ``spare_060`` (with the
grid's half diagonal, 150.4 um), 147.4 um from ``spare_021`` and
149.0 um from ``spare_038``: three clusters nearly equidistant, with
``spare_060``'s centre at (1296.2, 990.7) um. A reckoning of the check's
grid with one cluster centre shifted (a script outside the flow, on the
members' positions in signoff_13's ``final.odb``) gave 149.4 um for
``spare_060`` moved 2 to 6 um east, the worst point then being
(2055, 608) um elsewhere, which none of the three reaches; no shift of
one of them within 12 um reads lower.

Centring the members in the spare stage (149.8 um on signoff_12's
stitched database, ``signoff_12.rst``, Section 7) would change every
stage after it, and a full run takes longer than a session allows.

3. The spare-reach ECO stage
============================

``flow/eco_spares.tcl`` reads the timing ECO's database and, while the
worst point of the check's 5 um grid plus the grid's half diagonal lies
beyond 149.5 um, tries the three clusters nearest the worst point: every
member, at every fourth site of the decap room in the cluster's outline
grown by 12 um. It makes the move that leaves the lowest worst
distance, if that gains at least 0.05 um; the member keeps its FIRM
status and takes the place of the decap cells under it, whose gap the
final stage fills. The tie nets of moved members lose their wires, and
the incremental global route and the detailed router route them again.
The stage writes the clusters' centres (``reports/spare_map.txt``), the
hand-off spare-cell map.

A probe of the stage without its routing, on a copy of signoff_13's
``eco.odb`` with a target of 149.0 um, made six moves: the first
reached 149.4 um and the other five 149.3 um between them, each moving
another cluster's member by 1.4 to 3.8 um. The flow's target is
therefore 149.5 um, which one move meets.

4. Run
======

A clone of 2d6133e was given a copy of signoff_13's build folder
without its final database, GDS and views; the content stamps of synthesis
to the timing ECO held, so ``make signoff SIGNOFF_ARGS=--record`` ran
from the new stage on cores 0 to 7 with eight threads (23:54 UTC to
02:11 UTC on 26 December 2026). Synthesis to the detailed route are
therefore signoff_12's clean run and the timing ECO signoff_13's.

The stage (23:54 to 00:09):

.. code-block:: text

   ECO spares: worst point (1390, 878) 150.4 um from a cluster with the grid slack, target 149.5 um
   ECO spares: spare_060_mux2 moved 11.8 um from (1296.00, 990.36) to (1305.12, 982.80); worst 149.4 um with the grid slack
   ECO spares: worst point (2055, 608) 149.4 um from a cluster with the grid slack, target 149.5 um
   ECO spares: 1 members moved, 1 nets to route again
   [INFO DRT-0199]   Number of violations = 0.

The detailed route took 6 min 43 s and ended with no violation after
its first iteration. The final stage's extraction read the same timing
as signoff_13's: setup +0.007 ns at the slow corner, hold +0.031 ns at
the fast corner, and its antenna check found no net over its ratio.

5. Sign-off
===========

``signoff 1.6d``, lock compared, against the pending list of this
commit (TM2.c and the project's ``implementation`` row), 00:49 to
02:08 UTC:

.. code-block:: text

   OPEN  drc          3 of 4 items passed, 4746 s
           fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1259.28, 788.13) in tbaq [open: ...]
   figures: ... cell_area_um2=1.1851e+06 wire_length_um=5.0544e+06 power_mw=118.39 period_ns=8.333 setup_slack_ns=0.14896 hold_slack_ns=0.045629 timed_endpoints=53661 ...
   SIGNOFF OPEN tbaq (not signed off): 28 passed; open: drc; not applicable: frozen, rebuilt, levels, faults, record

Every other check passed. Items from ``report.json``:

.. code-block:: text

   slack setup/func/slow_1p08V_125C pass 0.14896 ns (at least 0), u_test.u_mbist.u_diag.region_select[4]_reg/Q to u_test.u_mbist.u_diag.addr_short_2[7]_reg/D
   slack hold/shift/fast_1p32V_m40C pass 0.045629 ns (at least 0), u_test.u_mbist.u_diag.data_short[27]_reg/Q to u_test.u_mbist.u_diag.zero_in_1_2[27]_reg/SCD
   electrical slew/func/slow_1p08V_125C pass 0 pins over; worst u_buffer.buf_3.u_macro/A_ADDR[0] 0.5852 ns (at most 0.5952)
   electrical capacitance/func/slow_1p08V_125C pass 0 pins over; worst _59177_/X 251.1 fF (at most 300)
   electrical port_buffers pass 0 ports meet logic with no buffer or pad between
   antenna nets pass 0 nets break an antenna rule
   routing opens pass 0 of 59551 signal nets open
   routing shorts pass 0 shorts
   routing rules pass 0 violations
   lvs top/tbaq pass compared 141885 instances, 61500 nets and 186 ports
   ir drop/VDD pass 1.1955 % (at most 1.6), 14.3 mV at u_fft.g_register_delay[3].u_delay.tap_q[11][19]_reg (2503.25, 320.808)
   ir drop/VSS pass 0.97217 % (at most 1.6), 11.7 mV at scan_lockup_5_2_tie (2167.16, 68.175)
   power total pass 118.4 mW on the run workload, mode func, corner typ_1p20V_25C

The figures are signoff_13's but for the wire length (5.05439e+06 um
against 5.05438e+06, ``signoff.csv``) and two more instances in LVS
(fill cells in the moved member's old place). The gatesim check passed
22 of 22 items, with every one of the 15 macros printing ``pass`` in
its ``mbist`` runs on the final netlist. The mutant check left survivor
91 (Known misses in the README) and passed.

The project's own checks, run by the same ``make signoff``. All but
the four-state simulation read the final database. The Makefile's
signoff target called the four-state simulation without a netlist, so
its line below is of the RTL, not of the final netlist. The signoff
target now runs it on the final netlist (``make fourstate-final``).

.. code-block:: text

   SCAN PASS: 16 chains shift their pattern in 1280 cycles
   FOURSTATE PASS: 3411 samples of 23 control outputs, none unknown
   FLOORPLAN CHECK PASSED on /work/tbaq-rel15/build/flow/final.odb
   PASS  spare_reach            worst point (2055, 608) is 149.4 um from a cluster, 0 of 156102 grid points beyond 150 um
   SPARE CHECK PASSED on /work/tbaq-rel15/build/flow/final.odb
   TOPMETAL2 PASS no shape on layer 134 in build/flow/final.gds

This is the first whole sign-off run with the present pending list, and
its verdict is the one that signoff_13's record inferred: SIGNOFF OPEN,
with TM2.c (review R13) its one open item.

6. Pictures
===========

``signoff_14.png`` is the final layout (``flow/image.py`` on
``final.def``). ``signoff_14_spares.png`` is the hand-off spare-cell
map: each cluster's centre on the final layout in red with its 150 um
reach in green (``flow/spares_map.py`` on ``final.def`` and
``reports/spare_map.txt``, ``make final-spares-map``).
