.. ======================================================================
.. place_1.rst
.. First placement of the full design
.. ======================================================================

=============================
Placement, run 1
=============================

1. Run
======

The run is ``make place`` on 22 December 2026 at 22:29 UTC with 8 threads,
on the RTL of commit "Hold the BIST command for the core apart from the
TAP reset". Timing is with ideal clocks, the locked uncertainty and 5%
derates early and late on cells and nets. The picture is
``runs/place_1.png``.

2. Figures
==========

The flow's report (``build/flow/reports/place_timing.txt``) gave these
figures.

=====================================  ============
Figure                                 Value
=====================================  ============
Core                                   2,499.36 x 1,553.58 um
Starting utilization                   52.9%
Setup WNS, slow corner                 −0.196 ns
Setup TNS, slow corner                 −0.769 ns
Hold, slow corner                      −0.468 ns
Hold, fast corner                      −0.192 ns
Worst SRAM read, slow corner           +0.985 ns
Worst SRAM input setup, slow corner    +3.107 ns
Unconstrained endpoints                0
=====================================  ============

3. Diagnosis
============

The worst setup path runs from ``u_fft.g_pair[1].u_bf2i.out_re`` through
the BF2II saturating adder and the pre-add of the three-multiplier
twiddle into ``u_bf2ii.out_sum``, 28 cells deep::

    u_fft.g_pair[1].u_bf2i.out_re[4]_reg/Q   0.412
    ...
    u_fft.g_pair[1].u_bf2ii.out_sum[12]_reg/D  7.943   data arrival time
    -0.196   slack (VIOLATED)

Every hold miss lies at SRAM inputs, which the clock tree stage answers
by bringing the macro clocks in about 0.5 ns early (design review R14).
The worst SRAM read path keeps 0.985 ns, because each capture flop is
moved to its macro's pins. The channel densities lie between 46% and 62%
except the west upright channel (31%) and the south-east port corner
(27%).

4. Fix that followed
====================

The BF2II path is restructured in the RTL so that the pre-add works from
the unsaturated sums in parallel. The clock tree stage brings the macro
clocks in early and repairs hold at both corners.
