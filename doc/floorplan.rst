.. ======================================================================
.. floorplan.rst
.. Outline, macro arrangement, ports and power grid
.. ======================================================================

=============================
Tickhill-TBAQ floorplan
=============================

1. Design
=========

The block is a 1.6:1 rectangle, long side east to west, holding 15 SRAM
macros and about 45,600 standard cells after scan replacement. The three
FFT delay macros form a row along the south edge with their pins facing
north into the FFT channel. The eight buffer macros stand west and centre
in two columns of four rows, the first pair of rows facing channel A and
the second pair facing channel B. The power, map and control logic share an
east strip whose north-east corner is a keep-out for the chip's process and
temperature monitor. Samples enter on the west edge, codes leave on the east
edge, and every other port is on the south edge east of the FFT row.

Every figure in this document comes from the flow's own reports
(``build/flow/reports/floorplan.txt`` and the placed timing report) for the
RTL as synthesized on 22 December 2026. The outline is derived again from
the measured cell area at every run until RTL freeze, so the figures move
with the RTL.

2. Outline
==========

2.1 Derivation
--------------

The core holds the macros, their halos, the keep-out and the standard cells
at 53% utilization of the area that remains. The cell area is the scan
netlist's, with 13,000 um² held back for the spare-cell clusters that are
added after placement. The halo is 10 um on every side of every macro. The
terms of the core area are given in the next table.

==========================================  ===============
Term                                        Area (um²)
==========================================  ===============
Macros, 5 two-port, 2 maps, 8 buffers       1,738,407
Halos of 10 um                              260,334
Keep-out, 160 x 160 um                      25,600
Standard cells after scan replacement       970,370
Spare-cell allowance                        13,000
Cells and spares divided by 0.53            1,855,415
Core area                                   3,879,757
==========================================  ===============

2.2 Dimensions
--------------

The die is the core plus a margin of ten sites (4.80 um) on the east and
west and two rows (7.56 um) on the north and south, so that rows start on
the core edge. The core width is rounded up to the 0.48 um site and its
height to the 3.78 um row. The resulting dimensions are listed below.

======================  ==========  ==========
Item                    Width (um)  Height (um)
======================  ==========  ==========
Die                     2,508.48    1,568.70
Core                    2,498.88    1,553.58
======================  ==========  ==========

The die ratio is 1.599:1. The starting utilization of the free core is
52.9% with the spare allowance and 52.3% without it.

2.3 Fit of the arrangement
--------------------------

The arrangement needs a core at least 2,452.8 um wide (two buffer columns of
784.48 um with a 20 um halo gap, one two-port macro of 702.83 um, and two
upright channels of 80 um) and 1,182.3 um high on the west side (the FFT row,
four buffer rows and the minimum FFT, A, back and B channels). The 53%
outline is 46.1 um wider and 371.3 um higher than that, so the arrangement
fits without a change of halo or channel minimum. The surplus goes to the
channels as described in Section 4.

3. Macro arrangement
====================

Each macro is found by its instance name, its master is confirmed, and it
is placed by the floorplan script at a position derived from the channel
widths. R0 leaves the pin edge facing south and MX turns it north. The
placed positions (lower-left corner in die coordinates) are given in the
next table.

=========================  =======================  ========  ========  ======  ======================
Instance                   Name                     x (um)    y (um)    Orient  Pins face
=========================  =======================  ========  ========  ======  ======================
u_fft.fft_d128.u_macro     FFT_D128                 4.80      7.56      MX      FFT channel
u_fft.fft_d64.u_macro      FFT_D64                  727.68    7.56      MX      FFT channel
u_fft.fft_d32.u_macro      FFT_D32                  1,450.56  7.56      MX      FFT channel
u_buffer.buf_0.u_macro     BUF_0                    108.48    491.40    MX      Channel A
u_buffer.buf_1.u_macro     BUF_1                    912.96    491.40    MX      Channel A
u_buffer.buf_2.u_macro     BUF_2                    108.48    820.26    R0      Channel A
u_buffer.buf_3.u_macro     BUF_3                    912.96    820.26    R0      Channel A
u_buffer.buf_4.u_macro     BUF_4                    108.48    1,054.62  MX      Channel B
u_buffer.buf_5.u_macro     BUF_5                    912.96    1,054.62  MX      Channel B
u_buffer.buf_6.u_macro     BUF_6                    108.48    1,368.36  R0      Channel B
u_buffer.buf_7.u_macro     BUF_7                    912.96    1,368.36  R0      Channel B
u_power.power_0.u_macro    POWER_0                  1,800.48  491.40    MX      Allocator channel
u_power.power_1.u_macro    POWER_1                  1,800.48  1,134.00  R0      Allocator channel
u_alloc.map_0.u_macro      MAP_0                    1,800.48  1,440.18  R0      Quantizer channel
u_alloc.map_1.u_macro      MAP_1                    2,057.28  1,440.18  R0      Quantizer channel
=========================  =======================  ========  ========  ======  ======================

The FFT row and the two buffer columns stand flush with the core's south and
north edges, so no halo is spent there. POWER_0 and POWER_1 face each other
across the allocator channel. MAP_0 and MAP_1 stand on the north edge of the
east strip, west of the keep-out, with their pins facing the quantizer
channel. The nearest buffer macro (BUF_7) is 643 um from the keep-out.

4. Channels
===========

Each channel width is measured from macro edge to macro edge. A pin channel
must be at least 80 um wide, because it holds the capture flops, BIST
multiplexers, tie cells, hold buffers and spare cells of the macros that
face it. A back channel must be at least 40 um, so that 20 um of sites lie
between the halos for spare cells. The need of a channel is the cell area of
the units it serves divided by 0.53 and by the channel's length. The height
left on the west side (216.2 um) is given half to the FFT channel and a
quarter to each buffer channel. In the east strip the allocator channel gets
its need and the quantizer channel the rest. The widths are listed in the
next table.

=====================  ==========  =========  ===========  ========================================
Channel                Width (um)  Min (um)   Need (um)    Logic
=====================  ==========  =========  ===========  ========================================
FFT channel            346.9       80         235.1        FFT, ingest
Channel A              137.5       80         59.5         Buffer half 0, quantizer reads
Back channel           43.0        40                      Spare cells
Channel B              122.4       80         59.5         Buffer half 1, quantizer reads
Allocator channel      505.6       80         502.9        Allocator, power accumulation
Quantizer channel      169.2       80         377.0        Quantizer, packer
West upright channel   103.7       80                      FFT to buffer links
East upright channel   103.0       80                      Buffer, quantizer and allocator links
=====================  ==========  =========  ===========  ========================================

The quantizer channel is 207.8 um short of the need of the quantizer and
packer at 53%. The placer spreads their remaining cells into the east
upright channel and the east ends of channels A and B, which hold about
twice their own need.

The cell density of each region after detailed placement (cell area over
the area of the rows in the region) is given in the next table. It was
measured on the placed database and agrees with the layout picture, in
which the west upright channel and the south-east port corner are the
only regions with large empty stretches.

=====================  ==============  ==============  ========
Region                 Rows (um²)      Cells (um²)     Density
=====================  ==============  ==============  ========
FFT channel            817,885         455,561         55.7%
Channel A              180,188         111,152         61.7%
Back channel           30,031          15,700          52.3%
Channel B              156,163         79,275          50.8%
West upright channel   102,317         31,240          30.5%
East upright channel   96,960          53,311          55.0%
Allocator channel      340,236         209,904         61.7%
Quantizer channel      99,259          45,848          46.2%
South-east port area   46,548          12,452          26.8%
=====================  ==============  ==============  ========

5. Ports
========

The ports are placed on Metal2 (south edge) and Metal3 (west and east
edges) at a minimum spacing of 2 um. The regions are given in the next
table.

===============================================  ======  ==============================================
Ports                                            Edge    Region
===============================================  ======  ==============================================
smp_valid, smp_ready, smp_i, smp_q,              West    154.5 to 481.4 um, the FFT channel's west end
smp_line_start
code_valid, code_ready, code_data, code_last     East    1,281.0 to 1,391.1 um, beside the quantizer
                                                         channel and below the keep-out
AHB-Lite, TAP, scan, clocks and resets           South   2,163.3 to 2,493.7 um, east of the FFT row
===============================================  ======  ==============================================

6. Keep-out
===========

The north-east 160 x 160 um of the core, out to the die edge, holds a hard
placement blockage and routing obstructions on Metal1 to Metal5. The rows
that reach it are cut short at its west edge, so no Metal1 rail and no
cell enters it. The TopMetal1 straps of the grid cross it, which the
keep-out allows.

7. Power grid
=============

7.1 Structure
-------------

The grid uses Metal1 rails, TopMetal1 straps over the whole core and Metal5
straps over the macros. Signals use Metal2 to Metal5, and nothing is drawn
on TopMetal2, which belongs to the chip. The layers are listed in the next
table.

==========  ============  ==========  ==========  ==================================================
Layer       Direction     Width (um)  Pitch (um)  Connection
==========  ============  ==========  ==========  ==================================================
Metal1      Horizontal    0.44        3.78        Cell rails, joined to TopMetal1 by via stacks
Metal5      Horizontal    2.2         50          Over each macro, crossing its Metal4 supply pins
TopMetal1   Vertical      5.0         125.4       VDD and VSS pairs 10 um apart, one pair every
                                                  twentieth of the die width
==========  ============  ==========  ==========  ==================================================

The macro supply pins VDD! and VDDARRAY! join VDD, and VSS! joins VSS.
check_power_grid finds every shape of VDD and VSS connected.

7.2 Supply pins
---------------

The block's supply pins are TopMetal1 shapes on the straps at mid-height
(784.35 um), 20 um long, at 0.1, 0.3, 0.5, 0.7 and 0.9 of the die width,
with VSS on the west and VDD on the east of each pair. The chip feeds each
rail at these five points from its TopMetal2 strap, and the IR drop analysis
takes the ten pins as its sources.

8. Checks
=========

The floorplan check (``scripts/check_floorplan.tcl``) holds a database to
the targets of this document and to the flow's settings. It is run on the
grid database before placement and on the placed database, and it exits
with an error if any target is missed. It judges the die ratio, the
utilization (53% within one point at the floorplan, at most 63% once
placed), each macro's position, grid, status and orientation, the pin and
back channel of every macro, the halo gap between macros, the keep-out's
blockages and contents, the distance of every buffer macro from the
keep-out, the edge and layer of every signal port, the ten supply pins,
the supply connection of every instance, the absence of TopMetal2 and the
scan replacement of every flop. Chain count and balance are judged once
the chains are stitched after placement.

On 22 December 2026 both databases passed. A copy of the grid database with
BUF_3 turned to R180, FFT_D64 moved 15 um west and one cell moved into the
keep-out failed with nine findings (orientation, two macro positions, a pin
channel, four halo gaps and the keep-out contents).

9. First placement
==================

Placement is global (timing-driven), then each SRAM read data capture flop
is moved in front of its macro pin, then design repair and detailed
placement follow. Timing below was measured with ideal clocks, the
placement parasitic estimate, 5% derates and the specification's
uncertainty, so every figure is an estimate until the clock tree and
routing exist. The results are given in the next table.

===========================================  ==========  ==========
Figure                                       Slow        Fast
===========================================  ==========  ==========
Worst setup slack (ns)                       -0.148      2.547
Total negative setup slack (ns)              -0.358      0
Worst hold slack (ns)                        -0.483      -0.198
Total negative hold slack (ns)               -45.1       -18.3
Worst SRAM read path slack (ns)              0.980
Worst SRAM input setup slack (ns)            2.221
Worst SRAM input hold slack (ns)             -0.483      -0.198
===========================================  ==========  ==========

The worst setup path is in the FFT's second BF2II stage (saturating adder
after a BF2I stage), 0.148 ns short. Every hold miss is at an SRAM input,
where the macros need up to 0.89 ns of hold at the slow corner. These are
closed by clocking the macros about 0.5 ns early and by hold buffers in the
pin channels, after the clock tree is built. Before the capture flops were
moved to the macro pins, the worst read path had 0.011 ns of slack behind
three wire buffers.
