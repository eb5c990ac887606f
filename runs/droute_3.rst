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
              ``u_rst_core``'s output, timing on the global-route
              estimate, then again with the per-unit capacitance of Metal2 to Metal5 scaled by 1.37 and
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
droute_3      ``flow/droute.tcl`` on groute_53, eight threads, 64 router
              iterations, then extraction; a copy stopped at 8 iterations
              gave the same counts to its end
eco_2         ``flow/eco.tcl``, slew pass, on droute_3, seven threads
signoff_3     ``make signoff`` in a clean clone (commit "Split fanout in the
              ECO, let its global route pass congestion, route once", then
              again at "Report a hold delay cell without room instead of
              stopping the ECO; declare RTL freeze")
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

6. Detailed route of groute_53 (droute_3)
=========================================

The route took 59 min 56 s beside other runs (15 to 17 threads on 15
cores). The violation count went 33,148, 13,797, 12,398, 1,023, 214, 111,
49 and 13 over the first eight iterations, 9 at the tenth and 3 from the
38th to the 64th. groute_52's route (droute_2) had stood at 69 from the
eighth iteration, with iterations of about 20 minutes on one thread;
groute_53's slowest iteration took 6 min 37 s. The three left are shorts
of signal wires with the VDD strap of the SRAM grid on Metal5 along a
macro's north edge:

.. code-block:: text

   Short  VDD _12415_  (1910.50, 734.92) - (1910.70, 737.12)  Metal5
   Short  VDD _26128_  (277.06, 160.36) - (277.26, 162.56)    Metal5
   Short  VDD _26136_  (874.02, 160.36) - (874.22, 162.56)    Metal5

_26128_ and _26136_ are select lines of the FFT row, each a sg13g2_nand2_2
driving three o21ai gates along the 1.5 mm channel just north of the FFT
macros; _12415_ runs 400 um north from the east strip's power logic.
groute_49's route had the same kind of short (_26132_, droute_1). The
ECO stage routes these nets again.

``runs/droute_3.png`` is the routed layout, drawn by ``flow/image.py`` from
droute_3's DEF. The flow's extraction, read from the written SPEF:

.. code-block:: text

   wns_slow                 -2.117
   tns_slow                 -105.317
   hold_slow                0.104
   hold_fast                -0.041
   sram_read_slow           1.375
   sram_input_setup_slow    0.087
   sram_input_hold_slow     0.104
   sram_input_hold_fast     -0.029

The worst setup path starts at ``u_gather_buf_1.gathered[55]_reg``, whose
sg13g2_sdfrbpq_1 drives 0.521 pF of wire at 3.276 ns of slew. The report
lists 56 slew, 2 fanout and 20 capacitance violations at the slow corner;
the fanout ones are ``wire26920/X`` (13 loads) and ``_86594_/Y`` (9),
left by the route stage's removal of rebuffer chains. The worst recovery
path reads +3.105 ns.

7. ECO on droute_3 (eco_2)
==========================

The first slew pass on droute_3 stopped after its incremental global
route with GRT-0232 (congestion too high), as did the same pass on the
copy stopped at eight iterations, each after more than 20 minutes in the
router's maze passes. Three of the violating nets alone, wires destroyed,
routed again in under a second on the same database, so the incremental
router stops on the overflow that the detailed wires' usage leaves in the
gcells, not on the changed nets. ``flow/eco.tcl`` now gives that call
``-allow_congestion`` and 30 congestion iterations, and splits drivers
over the fanout limit.

eco_2 then inserted 38 buffers (two of them for fanout: 2 of 9 loads of
``_41410_`` and 6 of 13 of ``net26920``) and 65 antenna diodes and routed
136 nets again. The router warned of congestion (GRT-0115); the
detailed route went 3,585, 394, 369 and 111 over the first four
iterations, 27 at the 22nd, 5 from the 41st and 4 at the end, and took
41 min 1 s. Four shorts were left, three of them with the VSS strap of
the SRAM grid on Metal5 along a buffer macro's edge at y = 780 um and the
fourth ``_26128_``'s short with VDD again. Extracted and read back:

.. code-block:: text

   wns_slow                 -1.702
   tns_slow                 -56.835
   hold_slow                0.104
   hold_fast                -0.089
   sram_input_setup_slow    0.197
   sram_input_hold_fast     -0.089

with 61 slew and 13 capacitance pins over and none over the fanout limit.
The worst path now starts at ``u_gather_buf_1.gathered[31]_reg``, whose
net the ECO's routing lengthened to 0.496 pF; it had not been over its
limit before the pass. The ECO's rerouting of the changed nets and their
neighbours thus makes new long nets as fast as it buffers the old ones,
and a pass on the routed database does not close the gather registers'
nets. Those nets run from the BIST gather registers beside the buffer
macros to the diagnosis logic, about 1 mm, and are driven by
sg13g2_sdfrbpq_1 flops. Their cause lies before detailed routing: the
route stage repairs on estimated capacitance with 30% margin, and
detours in detailed routing exceed that. A limit on wire length in the
route stage's design repair (``repair_design -max_wire_length``) would
buffer them whatever their estimate; a run of the route stage with 700 um
was started and stopped before it reached the repair, so the change is
not judged.

8. Clean-clone sign-off run (signoff_3)
=======================================

``make signoff`` in a clean clone rebuilt synthesis through the route
stage with four threads in 29 min 14 s (groute_53's figures to the last
digit) and detailed routing with eight in 51 min 27 s: the violation
count went 33,068, 13,822, 12,777 and 1,064 over the first four
iterations, 15 at the tenth, 2 from the 40th, and left the same two Metal5
shorts with VDD as droute_3 (``_26128_`` and ``_26136_``). The flow's
extraction read:

.. code-block:: text

   wns_slow                 -2.047
   tns_slow                 -98.525
   hold_slow                0.084
   hold_fast                -0.045
   sram_input_setup_slow    0.122
   sram_input_hold_fast     -0.036

Its ECO stage (slew and hold in one session) stopped at its 19th delay
cell, which found no spacer room within 60 um of
``u_buffer.buf_5.u_macro/A_ADDR[5]``. The ECO now reports such a miss
and goes on; run again, it placed 36 buffers, 57 delay cells and 63
diodes, left that pin at -0.037 ns of hold, and began routing 241 nets.
Its detailed route took 31 min 38 s (at lowered priority beside the
CI run for its last part), went 3,724, 474, 393 and 95 over the first
four iterations, 4 from the 40th, and left four shorts with the SRAM
grid's supply straps on Metal5 (``_26132_``, ``_26136_``, ``_14020_`` and
``buf_gather_1[28]``). The flow's extraction after the ECO read:

.. code-block:: text

   wns_slow                 -3.189
   tns_slow                 -188.850
   hold_slow                0.124
   hold_fast                -0.044
   sram_input_setup_slow    0.176
   sram_input_hold_fast     -0.044

Setup is worse than before the ECO (-2.047 ns): the worst path starts at
``u_gather_buf_1.gathered[31]_reg``, whose net the ECO's rerouting took to
0.683 pF at 4.276 ns of slew, as in eco_2. The run was stopped in its final stage to leave the machine to the CI
run before the session's end, so the final database, the GDS, the views
and the sign-off run were not reached, and no sign-off report of the
present flow exists; the figures of ``signoff/pending`` remain those of
signoff_1 where no later run replaced them.
