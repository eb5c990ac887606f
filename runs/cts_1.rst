.. ======================================================================
.. cts_1.rst
.. First clock tree with early SRAM clocks
.. ======================================================================

===========================
Clock tree, first run
===========================

1. Run
======

The run is ``flow/cts.tcl`` on the database with the chains and spare
cells, on 22 December 2026 (RTL as committed at 22:26 UTC). Slow and fast
Liberty are loaded in one session. The tree is built with clusters of at
most 8 sinks and 60 um, buffers every 100 um, ``sg13g2_buf_16`` at the root
and ``sg13g2_buf_4`` and ``sg13g2_buf_8`` below, and no non-default rule.
The 20 SRAM clock pins are taken off the net before the tree is built.
Each SRAM then gets its own ``sg13g2_buf_8`` in front of its clock pins, fed
from the tree net whose slow-corner arrival is nearest to the registers'
mean less 0.5 ns and less the buffer's own 0.15 ns, within 400 um. After
``set ::clock_tree_built 1`` the functional constraints are read again, so
that the port budgets count from the built tree, and setup and hold are
repaired at both corners with the scan enable free (margins 0.05 ns setup,
0.08 ns hold), followed by detailed placement.

2. Results
==========

The tree took 1,810 buffers. Latency by clock, from the stage's report,
is given below.

.. code-block:: text

   clk   slow  registers  8641  latency min 2.774 mean 3.011 max 3.300 ns
   clk   fast  registers  8641  latency min 1.468 mean 1.564 max 1.793 ns
   hclk  slow  registers   216  latency min 0.500 mean 0.626 max 0.644 ns
   hclk  fast  registers   216  latency min 0.221 mean 0.275 max 0.280 ns
   tck   slow  registers   378  latency min 3.028 mean 3.106 max 3.281 ns
   tck   fast  registers   378  latency min 1.501 mean 1.569 max 1.698 ns

The SRAM clock pins arrive 0.39 to 0.57 ns before the registers' mean at the
slow corner and 0.18 to 0.27 ns before it at the fast corner (MAP_1 and
FFT_D32 are the latest). ``report_clock_skew`` gives 2.09 ns for ``clk`` at
the slow corner, but its pair is a register against the clock pin of a
clock gate, which sits above its own branch. Across the registers the
arrivals spread by 0.53 ns (slow) and 0.33 ns (fast).

Setup repair started at -0.537 ns (36 endpoints, FFT BF2II sums and twiddle
products), and hold repair found 321 endpoints (worst -0.222 ns, all on
scan inputs) and inserted 309 hold buffers. The figures after repair and
detailed placement, with the placement parasitic estimate, are compared
with the placed database in the next table.

=================================  ==========  ==========
Figure                             Placed      Tree
=================================  ==========  ==========
WNS slow (ns)                      -0.196      -0.065
TNS slow (ns)                      -0.769      -0.409
Hold slow (ns)                     -0.468      0.175
Hold fast (ns)                     -0.192      0.071
WNS fast (ns)                      2.510       2.298
Worst SRAM read, slow (ns)         0.985       1.074
Worst SRAM input hold, slow (ns)   -0.468      0.175
Worst SRAM input hold, fast (ns)   -0.192      0.076
Unconstrained endpoints            0           0
=================================  ==========  ==========

3. Findings
===========

The early SRAM clocks close the macro input hold at both corners without
hold buffers on the macro inputs. At the fast corner the lead is only about
0.2 ns, because the tree's delays shrink with the corner while the choice
was made at the slow corner.

The tree's latency of 3.0 ns at the slow corner is high for 9,200 sinks.
The TAP's 378 flops are spread over six chains' strips and several units,
so ``tck`` has a latency as long as ``clk``.

The first run stopped in setup repair with RSZ-0025 (``-max_utilization
70``), since the tool counts the macros in the utilization (73%). The limit
was dropped. The report's unconstrained endpoints first counted every scan
enable pin, because the figures were read with the scan enable free; the
report now holds it at 0 as the functional constraints do, and leaves out
the scan outputs, which those constraints hold as false paths.

The run passed ``-balance_levels``, which the tool reports as obsolete
(CTS-0132) and ignores. It has been taken out of the script.

4. Not checked
==============

Shift-mode timing, and whether the lead survives extraction, were not
measured. The setup miss of 0.065 ns stands at the placement estimate and
was carried into global routing.
