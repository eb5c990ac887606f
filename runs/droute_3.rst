.. ======================================================================
.. droute_3.rst
.. Reset tree, upper-level clock sinks, closer fill and the detailed
.. route of the changed flow
.. ======================================================================

=====================================================================
Reset tree, clock sinks, fill and detailed route (groute_53 onwards)
=====================================================================

1. Runs
=======

All runs were made on 24 December 2026 from 08:00 UTC. groute_53 is the
clock stage and route stage of the present flow on groute_49's spare-cell
database (the one that groute_52 started from), four threads.

============  ===========================================================
Run           What
============  ===========================================================
probe_reset   groute_52's route database, the core reset tree traced from
              ``u_rst_core``'s output, timing on the global-route estimate, then again with the
              per-unit capacitance of Metal2 to Metal5 scaled by 1.37 and
              the resistance by 1.12, then with every sg13g2_buf_1 and
              sg13g2_buf_2 of the trees made sg13g2_buf_4
probe_clock   groute_52's route database, every register clock pin listed
              whose net is a clock-tree net that also feeds tree buffers
groute_53     ``flow/cts.tcl`` and ``flow/groute.tcl`` with both changes
              below, on groute_49's spare-cell database
fill_2        ``flow/fill.py`` with three more grids of 1 um squares on
              Metal2 and Metal3, shifted by half a step, on final_1's
              unfilled GDS
fill_3        ``flow/fill.py`` with region fill on Metal2 and Metal3, on
              the same GDS, then the kit's density deck (two threads)
============  ===========================================================

2. Core reset recovery
======================

signoff_1 found the core reset's release 0.478 ns late at 68 registers
(``runs/droute_1.rst``, Section 5). In groute_52's database the core
reset tree is the test multiplexer (sg13g2_mux2_2) and 181 buffers, 174 of
them sg13g2_buf_1, in eight levels to 987 reset pins. The worst recovery
path read on the estimate:

.. code-block:: text

   estimate                          slack +1.31 ns  (arrival 9.31 ns)
   capacitance x1.37, resistance x1.12  slack -0.06 ns  (arrival 11.00 ns)
   same, tree buffers at buf_4       slack +3.04 ns  (arrival 8.06 ns)

The scale factors are the extraction's ratio of wire capacitance on nets
over 50 fF (``runs/droute_1.rst``, Section 3) and the slow corner's
resistance factor. Each buf_1 stage took 0.56 to 0.86 ns with 0.43 to
0.81 ns of output slew; at buf_4 they take 0.32 to 0.53 ns. The route
stage now makes every buffer of both reset trees at least a buf_4
(``size_reset_trees`` in ``flow/load.tcl``), after its design repair and
before timing repair. On groute_53 it resized 181 buffers, and the worst
recovery path at the end of the stage reads +3.826 ns on the estimate.

3. Registers on upper tree levels
=================================

The tree builder left 40 clock pins on branch nets that also feed the
next level's buffers: 36 flip-flops and 3 clock gates of ``clk`` and
``tck``, and the TAP's output register on its inverted clock. The
flip-flops stood up to 599 um from their driver; the one that signoff_1
reported at 206.98 ps of clock slew at the typical corner,
``u_test.u_mbist.bist_a_wen[8]_reg``, is one of them (279 um from its
driver, on ``clknet_8_45_0_clk_regs``). The clock stage now gives each such
flip-flop a sg13g2_buf_8, the tree's leaf size, beside it; the clock
gates keep their place, since the builder balanced their subtrees from it.
On groute_53's clock stage 36 buffers went in, the latency of ``clk`` at
the slow corner stayed at 2.767 to 3.554 ns (mean 3.068), and the least
``tck`` latency rose from 1.922 to 2.042 ns, the other figures within
1 ps of groute_52's.

4. Route stage (groute_53)
==========================

The first global route had no overflow and read -1.537 ns setup on the
estimate. The first design repair inserted 163 buffers in 213 nets, the
second 44 in 76, the setup repair 412 (133 rebuffer cells were then
removed), and the hold repair 14. The stage ended with no overflow at:

.. code-block:: text

   wns_slow                 -0.078
   tns_slow                 -0.165
   hold_slow                0.235
   hold_fast                0.057
   sram_read_slow           1.368
   sram_input_setup_slow    1.175
   sram_input_hold_slow     0.235
   sram_input_hold_fast     0.057

5. Fill of Metal2 and Metal3 (fill_2, fill_3)
=============================================

With one grid of 1 um squares at 1.42 um steps after the 4 um squares,
final_1's layout read 31.03% Metal2 and 34.19% Metal3 against 35%
(``runs/droute_1.rst``, Section 7). fill_2 added three grids shifted by
0.71 um in x, y and both: Metal2 went from 162,609 to 181,608 fill shapes
and Metal3 from 102,887 to 119,150, about 0.5 points each, and the fill
took 32 min 4 s instead of 21 min 34 s, so the change was not kept.

Measured in windows of 200 um over standard cells (1000-1200 x 580-760,
1800-2000 x 800-1000 and 200-400 x 200-370 um), the square fill covered
7.9 to 11.5% on Metal2 and 1.1 to 7.9% on Metal3, and all the room that lies
0.42 um from drawn metal and is at least 1 um wide came to 22.8 to 31.7%
and 5.5 to 22.5%. The router's short Metal2 and Metal3 segments leave
long gaps narrower than the 1.84 um that a square with its spacing needs
in both directions.

fill_3 therefore fills Metal2 and Metal3 by region (``region_fill`` in
``flow/fill.py``): the free room, cut by a grid of 4.56 um squares at 5 um
steps and opened by 1 um, with every piece dropped that still breaks
MFil.a1, MFil.b or MFil.c (1,289 of Metal2's and 333 of Metal3's). It
placed 72,124 and 51,363 pieces in 47 s for both layers, and the whole
fill took 16 min 32 s. The kit's density deck then read:

.. code-block:: text

   Activ      Density % = 36.96%  [Min = 35.00%,  Max = 55.00%]
   GatPoly    Density % = 20.77%  [Min = 15.00%]
   Metal1     Density % = 40.11%  [Min = 35.00%,  Max = 60.00%]
   Metal2     Density % = 40.19%  [Min = 35.00%,  Max = 60.00%]
   Metal3     Density % = 41.01%  [Min = 35.00%,  Max = 60.00%]
   Metal4     Density % = 42.83%  [Min = 35.00%,  Max = 60.00%]
   Metal5     Density % = 46.98%  [Min = 35.00%,  Max = 60.00%]
   TopMetal1  Density % = 43.92%  [Min = 25.00%,  Max = 70.00%]
   TopMetal2  Density % =  0.00%  [Min = 25.00%,  Max = 70.00%]

and its report held one item, TM2.c (review R13); the window rules of
every layer passed. A KLayout script over the whole die found the
Metal2 and Metal3 fill Manhattan, on the 5 nm grid, with no piece under
1 um wide, closer than 0.42 um to another or over 5 um. The kit's other
decks were not run on fill_3; the sign-off run's ``drc`` check judges the
fill of the final layout.
