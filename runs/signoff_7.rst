.. ======================================================================
.. signoff_7.rst
.. Second ECO pass, supply straps clear of the macro pin edges and the
.. clean-clone sign-off of the present flow
.. ======================================================================

================================================================
ECO passes, pin-edge straps and the sign-off of the present flow
================================================================

1. Runs
=======

All runs were made on 24 and 25 December 2026 from 21:58 UTC, with eight
threads unless given.

============  ===========================================================
Run           What
============  ===========================================================
signoff_7     ``make signoff`` in a clean clone of commit "Write the
              detailed router's violation report after every iteration";
              after its route stage the clone was brought to the commit
              with two ECO passes (Section 2), which changed no source of
              the stages before the ECO, and ``make signoff`` went on
              from its detailed route
eco_3         ``flow/eco.tcl`` as a second pass (``ECO_FROM=eco``,
              ``ECO_TO=eco_2``) on signoff_4's ECO database and its
              extraction, four threads
droute_6      ``flow/pdn.tcl`` with the supply straps kept 16 um from each
              macro's pin edge (Section 4) on signoff_7's floorplan
              database, then the placement, scan, spare-cell, clock,
              route and detailed-route stages as committed
============  ===========================================================

2. Second ECO pass (eco_3)
==========================

signoff_4's final database held misses on nets that its single ECO pass
had routed again or made: of its 18 nets over an antenna ratio, 15 were
not in the pass's own antenna report, among them the output nets of five
of the pass's buffers, and ``u_gather_buf_1.gathered[31]_reg/Q`` read
0.68 pF after the pass where the detailed route had left it within its
limit. The pass's extraction left 29 slew and 10 capacitance pins over.

eco_3 ran the ECO once more on that database and its extraction. It
inserted 5 buffers on drivers over the fanout limit, 11 on slew and
capacitance violators, 35 hold delay cells and 17 diodes, and routed 114
nets again; its detailed route went from 1,781 violations to 5 at the
34th iteration and stayed there to the 49th. Its extracted figures,
against the first pass's:

.. code-block:: text

                                 signoff_4 ECO    eco_3
   wns_slow                      -3.190           -0.912
   tns_slow                      -188.850         -40.144
   hold_fast                     -0.049           -0.135
   slew pins over                29               1
   capacitance pins over         10               1
   nets over an antenna ratio    18               6

(``check_antennas`` on each database; the signoff_4 figures are its final
stage's). The hold at the fast corner is worse: five SRAM address and
enable inputs of ``u_buffer.buf_5`` and ``buf_7`` found no room for a
delay cell within 60 um (``ECO: no room for another delay cell``), and
the worst, ``u_buffer.buf_5.u_macro/A_ADDR[1]``, misses by 0.097 ns
before routing. The flow now runs the ECO twice (``Makefile``,
``flow/eco.tcl``); each pass names its cells after the database that it
writes. A pass that would write the database that it reads stops with
``ECO: the pass would write eco over the database that it reads`` (tried).
