.. ======================================================================
.. integration.rst
.. Notes for placing the block in the formatter
.. ======================================================================

===================================
Tickhill-TBAQ integration notes
===================================

1. Instances
============

The formatter carries two instances of ``tbaq``, one for each
polarization. The block is delivered as a hard macro with its views, the
spare-cell map (each cluster's name, centre and member count on the final
layout, written by ``flow/eco_spares.tcl``) and the BIST results of the
final netlist. The next table lists the views, which ``make views``
writes into ``build/flow/views/``.

===========================  ======================================================
File                         Contents
===========================  ======================================================
``tbaq.gds``                 Filled layout
``tbaq.lef``                 Abstract with pins and obstructions (Section 5)
``tbaq.v``                   Final netlist
``tbaq.spef``                Extracted parasitics of the final layout
``tbaq_CORNER.lib``          Timing view of the functional and BIST modes at CORNER
                             (``slow``, ``typ`` or ``fast``)
``tbaq_shift_CORNER.lib``    Timing view of scan shift at CORNER (Section 4)
``tbaq_MODE.sdc``            Constraints of MODE (``func``, ``shift`` or ``mbist``)
===========================  ======================================================

Each timing view is written at its corner alone, from the final
parasitics with the capacitance scaled as the sign-off scales it. The
views carry no driving cell at the ports, because the chip counts its own
drivers. The BIST mode has the functional constraints and uses the
functional views.

2. Clocks and resets
====================

``clk``, ``hclk`` and ``tck`` are asynchronous to each other in
operation. The block needs no phase relation between them, and every
crossing inside it is synchronized. ``rst_n`` and ``trst_n`` may be
asserted and released at any time, since each is synchronized inside the
block. ``hresetn`` must be released synchronously to ``hclk``, as AHB-Lite
requires. Each reset may be asserted alone, for at least the minimum
length stated in the interface document, Section 3.

3. Port timing
==============

The port budgets are external delays counted from the mean clock arrival
at the block's port registers. The chip's drivers and loads at the ports
are taken as ``sg13g2_buf_4`` and 20 fF. The following table gives the
budgets that the chip must meet outside the block.

==============================  ==========  ==========  ======
Interface                       Input       Output      Clock
==============================  ==========  ==========  ======
Samples                         3.3 ns      3.3 ns      clk
Codes                           4.2 ns      4.2 ns      clk
AHB-Lite, hresetn and irq       10 ns       10 ns       hclk
TAP                             20 ns       20 ns       tck
==============================  ==========  ==========  ======

4. Scan
=======

In scan shift the tester drives ``clk``, ``hclk`` and ``tck`` from one
20 MHz source, and the shift mode is timed with the three clocks related.
Capture cycles must pulse one clock port at a time, with the other two
held low. Flops of different clocks launch into each other through the
clock-domain handshakes, and the block is not timed for hold between
clocks that pulse together in capture, so a simultaneous capture pulse
can race on those paths. Pattern generation must therefore use one
capture clock per pattern. ``test_mode`` must be held high through shift
and capture, because it hands the reset synchronizers to scan.

The chip times scan shift with the shift views and ``tbaq_shift.sdc``.
The shift views give each ``scan_in`` port its setup and hold at the
first flop of its chain. The block's shift constraints hold ``scan_en``
and ``test_mode`` high, but the shift views leave both free, so that the
chip can time ``scan_en`` into the scan flops and clock gates and
``test_mode`` into the reset synchronizer bypass.

5. Physical
===========

The block's supply pins are TopMetal1 shapes at 0.1, 0.3, 0.5, 0.7 and
0.9 of the block's width at mid-height, VDD and VSS side by side. The chip
feeds each from its TopMetal2 strap at mid-height. TopMetal2 is the
chip's, and the block draws nothing on it. Signals use Metal2 to Metal5.

The north-east 160 x 160 um of the block is kept out for the chip's
process and temperature monitor. It holds no cells, no wiring on Metal1
to Metal5 and no fill below TopMetal1, and the LEF abstract leaves it
open on those layers. The abstract obstructs Metal1 to TopMetal1 over the
rest of the block. TopMetal1 is obstructed over the keep-out as well,
since the grid's straps cross it.

The block's static IR drop is held within 1.6% of the supply at its
workload's power, measured from its own supply pins. The chip's drop
from its pads to those pins adds to it.
