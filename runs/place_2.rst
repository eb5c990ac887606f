.. ======================================================================
.. place_2.rst
.. Placement after the advance and BF2II path changes
.. ======================================================================

=============================
Placement, run 2
=============================

1. Run
======

The run is ``make ci-flow`` in a clean clone of commit "Add the
global-route finding to the review table" on 23 December 2026, with an
empty HOME and 8 threads, as the test command runs it. The RTL includes
the registered advance of the ingest and the BF2II pre-add candidates
(commit "Shorten the advance and BF2II pre-add paths").

2. Figures
==========

The flow's report gave these figures, beside those of run 1.

=====================================  ============  ============
Figure                                 Run 1         Run 2
=====================================  ============  ============
Setup WNS, slow corner                 −0.196 ns     −0.345 ns
Setup TNS, slow corner                 −0.769 ns     −0.819 ns
Hold, slow corner                      −0.468 ns     −0.454 ns
Hold, fast corner                      −0.192 ns     −0.186 ns
Worst SRAM read, slow corner           +0.985 ns     +0.979 ns
=====================================  ============  ============

3. Diagnosis
============

The BF2II path of run 1 no longer leads. The worst path now lies inside
the pair-1 twiddle multiplier, from the registered factor sum to the
product register of the imaginary part::

    Startpoint: u_fft.g_pair[1].g_twiddle.u_twiddle.factor_sum_q[3]_reg
    Endpoint: u_fft.g_pair[1].g_twiddle.u_twiddle.im_product_q[22]_reg
                                         8.064   data arrival time
                                        -0.345   slack (VIOLATED)

The figure stays within 5% of the period at placement. The Booth
partial-product stage and the carry-save tree share one cycle in that
multiplier, so the next change is to move the register between them or
to let the clock tree's repair take it, as it took run 1 from −0.196 to
−0.065 ns. No clock tree was built on run 2's database.
