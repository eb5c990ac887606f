.. ======================================================================
.. signoff_17.rst
.. Clean-checkout layout with the repaired Activ fill
.. ======================================================================

===================================================
signoff_17: layout with the repaired Activ fill
===================================================

1. Purpose
==========

signoff_16's filled GDS breaks AFil.c and AFil.d beside the SRAMs
(``runs/fill_4.rst``). The fill now keeps Activ 1.1 um from every SRAM
outline. signoff_17 rebuilds the block from an empty ``build/`` to a
filled GDS with that fill, and runs the full sign-off and the project's
own checks on it.

2. Run
======

``make build/flow/final.odb`` ran from an empty ``build/`` on 27 December
2026 with eight threads. Up to the spare-reach ECO its stages read the
sources of commit 6eb6c15, which are those of 2aaf64d and of signoff_16,
and the final stage read those of commit fef9cff, which no longer writes
the fill's die and keep-out boxes (``flow/fill_areas.tcl`` does). From
18:00 its stages ran on cores 0 to 7, beside a CI run on cores 8 to 14.
``make build/flow/final.gds`` then streamed and filled the layout with
the ``flow/fill.py`` of fef9cff.

.. code-block:: text

   synth, scan, floorplan, pdn       16:58 to 16:59
   place                             17:04
   stitch, spares, cts               17:08
   groute                            17:26
   droute                            18:40 (with its extraction)
   eco, first pass                   19:27
   eco, second pass                  19:39
   eco, antenna pass                 20:07 (three rounds)
   eco_spares, final                 20:13
   gds, fill                         20:13 to 20:29

The detailed route took 1 h 14 min against signoff_16's 2 h 19 min and
did not give signoff_16's route: it ended after iteration 20 with 16
violations where signoff_16 had 9 (README, known misses: the router's
counts change from machine to machine). The ECO's passes repaired both.

3. Flow figures
===============

The next table gives the flow's own extracted figures at each stage,
against signoff_16's (``build/flow/reports/*_timing.txt``).

========================  ================  ================
Stage                     signoff_16        signoff_17
========================  ================  ================
droute setup, slow        -0.552 ns         -0.579 ns
droute TNS, slow          -18.571 ns        -21.091 ns
droute hold, fast         +0.016 ns         +0.009 ns
droute violations         9                 16
eco_1 setup, slow         +0.022 ns         +0.095 ns
eco_1 hold, fast          +0.030 ns         +0.038 ns
final setup, slow         +0.067 ns         +0.095 ns
final hold, fast          +0.030 ns         +0.038 ns
final router violations   0                 0
========================  ================  ================

The first ECO pass put 15 buffers, 5 setup buffers, 19 resized cells,
3 delay cells and 65 diodes on 146 nets. Its antenna pass needed a third
round for one gate pin, after which the final stage's check reads
``Found 0 net violations``. The spare-reach ECO moved ``spare_060_flop``
by 14.0 um, for a worst reach of 149.2 um.

4. Fill
=======

The fill placed 3,358 Activ squares and 3,565 GatPoly bars. The fill
check (``make check-fill``) passed on the final GDS in 4.5 minutes.

.. code-block:: text

   15 SRAMs, 614888 fill shapes in 8 layers
   122 windows, 119085 um2
   CHECK_DRAWN: 60783 markers in check_drawn_CHECK_DRAWN_full.lyrdb
   CHECK_FILLED: 60783 markers in check_filled_CHECK_FILLED_full.lyrdb
   FILL-DRC PASS no marker from the fill in 122 windows

The kit's density deck (``run_drc.py --density_only``) on the whole
final GDS took 6 min 39 s and reports TM2.c alone (review R13).

.. code-block:: text

   Activ      Density % = 37.05%  [Min = 35.00%,  Max = 55.00%]
   GatPoly    Density % = 20.71%  [Min = 15.00%]
   Metal1     Density % = 40.19%  [Min = 35.00%,  Max = 60.00%]
   Metal2     Density % = 40.52%  [Min = 35.00%,  Max = 60.00%]
   Metal3     Density % = 41.56%  [Min = 35.00%,  Max = 60.00%]
   Metal4     Density % = 42.83%  [Min = 35.00%,  Max = 60.00%]
   Metal5     Density % = 46.95%  [Min = 35.00%,  Max = 60.00%]
   TopMetal1  Density % = 43.91%  [Min = 25.00%,  Max = 70.00%]
   TopMetal2  Density % =  0.00%  [Min = 25.00%,  Max = 70.00%]
   Violated rules are : {'TM2.c'}

The ``flow/fill.py`` of signoff_16 (commit 6eb6c15), run by hand on the
same unfilled GDS, placed 3,460 Activ squares, 102 more, and fails the
same check with 168 markers, as on the placed block (``runs/fill_4.rst``).

.. code-block:: text

   AFil.c: 138 markers
   AFil.d: 30 markers
   FILL-DRC FAIL 168 markers from the fill, rules AFil.c AFil.d

5. Sign-off
===========

The sign-off first ran in three parts with their own output folders,
from 20:29, and then whole, as ``make signoff SIGNOFF_ARGS=--record``,
from 20:55 to 21:52 (views included) with four checks at a time. The
whole run reads SIGNOFF OPEN with TM2.c alone open, and wrote its
figures to ``runs/signoff.csv``.

.. code-block:: text

   OPEN  drc          3 of 4 items passed, 2524 s
           fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1259.52, 788.13) in tbaq
   PASS  mutants      2 of 2 items passed, 3033 s
   figures: bench_samples_per_cycle=1 synth_cells=55577 die_area_um2=3.9707e+06 core_area_um2=3.9176e+06 cell_area_um2=1.178e+06 wire_length_um=4.9145e+06 power_mw=117.94 period_ns=8.333 setup_slack_ns=0.18074 hold_slack_ns=0.058888 timed_endpoints=53674 exceptions=20 excepted_endpoints=2124
   SIGNOFF OPEN tbaq (not signed off): 28 passed; open: drc; not applicable: frozen, rebuilt, levels, faults, record

Its items, from ``report.json``, are those of the parts below, and
besides them IR drop VDD 15.0 mV (1.25%) and VSS 11.8 mV (0.98%), power
117.9 mW on the workload, 44,331 logic cells, coverage of 98.7% of lines
and 95.9% of branches, and mutants 30 of 30 and 19 of 20 (survivor 91,
as before). The layout and timing part (``--only lock, placement, macros,
grid, routing, antenna, lvs, corners, parasitics, slack, clocks,
electrical, sdc, constrained, exceptions``) passed every item in 13
minutes.

.. code-block:: text

   PASS  slack        63 of 63 items passed, 418 s
   PASS  routing      6 of 6 items passed, 639 s
   PASS  lvs          12 of 12 items passed, 752 s
   PASS  electrical   28 of 28 items passed, 418 s
   figures: die_area_um2=3.9707e+06 core_area_um2=3.9176e+06 cell_area_um2=1.178e+06 wire_length_um=4.9145e+06 period_ns=8.333 setup_slack_ns=0.18074 hold_slack_ns=0.058888 timed_endpoints=53674 exceptions=20 excepted_endpoints=2124 max_delays_ns=58.333
   slack setup/func/slow_1p08V_125C pass 0.18074 ns, code_ready to u_pack.u_code_fifo.count[0]_reg/D
   slack hold/func/fast_1p32V_m40C pass 0.058906 ns, u_test.u_mbist.u_diag.zero_in_1_2[39]_reg/Q to u_test.u_mbist.u_diag.zero_in_1_3[54]_reg/SCD
   slack hold/shift/fast_1p32V_m40C pass 0.058888 ns
   electrical slew/func/slow_1p08V_125C pass 0 pins over; worst u_buffer.buf_3.u_macro/A_ADDR[3] 0.5884 ns (at most 0.5952)
   electrical capacitance/func/slow_1p08V_125C pass 0 pins over; worst _59330_/X 256.8 fF (at most 300)
   routing opens pass 0 of 59350 signal nets open
   lvs top/tbaq pass compared 140811 instances, 61262 nets and 186 ports
   antenna nets pass 0 nets break an antenna rule

The logic part (``--only gatesim, size, equiv, rtl, structure,
crossings, frozen, power, ir, rebuilt, levels, goals, faults``, three
checks at a time) passed every check that it ran. Its goals check failed
only because the bench did not run in the same run, so the goal's
figure ``bench_samples_per_cycle`` was missing; that figure reads 1 in
the bench run of the same RTL and bench (``--only lock, design, bench,
coverage, mutants``, which passed in this session with coverage of
98.7% of lines and 95.9% of branches and mutants 30 of 30 and 19 of 20).

.. code-block:: text

   PASS  gatesim      22 of 22 items passed, 478 s
   PASS  rtl          7 of 7 items passed, 698 s
   PASS  equiv        6 of 6 items passed, 112 s
   PASS  power        5 of 5 items passed, 318 s
   PASS  ir           2 of 2 items passed, 538 s
   figures: synth_cells=55577 power_mw=117.94

The DRC part ran the kit's main rules, its extra rules (in six parts)
and its density rules on the filled GDS, 862 rules in 25 minutes, and
reports TM2.c alone, which stands in ``signoff/pending`` (review R13).
It takes the kit's SRAMs as black boxes, as its note says, which is why
``make check-fill`` stands beside it.

.. code-block:: text

   OPEN  drc          3 of 4 items passed, 1522 s
           fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1259.52, 788.13) in tbaq
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x16_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)

The project's own checks on the final database passed:
``FLOORPLAN CHECK PASSED``, ``SPARE CHECK PASSED`` (worst point 149.2 um
from a cluster), ``SCAN PASS: 16 chains shift their pattern in 1280
cycles``, ``FOURSTATE PASS: 3411 samples of 23 control outputs, none
unknown``, ``TOPMETAL2 PASS`` and ``FILL-DRC PASS``. The shift-view
check ran on the final views of every corner for the first time
(``VIEWS CHECK PASSED on 3 views``, each with 18 scan inputs with setup
and hold and 16 scan outputs with a clock arc).

6. Not run
==========

The fill check covers windows at the SRAMs', the die's and the
keep-out's corners and edge midpoints, not the whole of each edge. The
ECO's antenna pass left a global-router congestion report, one gcell
over by one track on ``net36306``, in the working folder under a name of
one control character, where ``flow/eco.tcl`` names its own report
file. It was moved out of the checkout; which call wrote it was not
traced.

``signoff_17.png`` is the final layout (``flow/image.py`` on
``final.def``).
