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
macros and about 46,000 standard cells after scan replacement. The three
FFT delay macros form a row along the south edge with their pins facing
north into the FFT channel. The eight buffer macros stand on the west edge
in two columns of four rows, the first pair of rows facing channel A and
the second pair facing channel B, with an upright channel between the
columns. East of the buffer block a second upright channel joins the FFT
channel, channels A and B and the east strip. The power, map and control
logic share the east strip, whose north-east corner is a keep-out for the
chip's process and temperature monitor. The power macros stand level with
channels A and B, so that the strip is open at the height of every buffer
row, and 45 um from the core's east edge, so that the strip has an upright
path of its own. Samples enter on the west
edge, codes leave on the east edge, and every other port is on the south
edge east of the FFT row.

Every figure in this document comes from the flow's own report
(``build/flow/reports/floorplan.txt``) and floorplan database for the RTL
of commit c3e6b01. The outline, area and channel figures are those of
signoff_16's clean run of that commit on 26 December 2026
(``runs/signoff_16.rst``). The RTL before it gave 986,526 um² of cells
and a die 0.48 um narrower (signoff_15, ``runs/signoff_15.rst``), with
the east strip's macros 0.48 um further west. The outline is derived again from the measured cell area
at every run until RTL freeze, so the figures move with the RTL.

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
Standard cells after scan replacement       987,924
Spare-cell allowance                        13,000
Cells and spares divided by 0.53            1,888,537
Core area                                   3,917,587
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
Die                     2,519.04    1,576.26
Core                    2,509.44    1,561.14
======================  ==========  ==========

The die ratio is 1.598:1. The starting utilization of the free core is
52.9% with the spare allowance (52.87% in the report).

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
u_fft.fft_d128.u_macro     FFT_D128                 4.80      26.46     MX      FFT channel
u_fft.fft_d64.u_macro      FFT_D64                  727.68    26.46     MX      FFT channel
u_fft.fft_d32.u_macro      FFT_D32                  1,450.56  26.46     MX      FFT channel
u_buffer.buf_0.u_macro     BUF_0                    4.80      378.00    MX      Channel A
u_buffer.buf_1.u_macro     BUF_1                    869.28    378.00    MX      Channel A
u_buffer.buf_2.u_macro     BUF_2                    4.80      771.12    R0      Channel A
u_buffer.buf_3.u_macro     BUF_3                    869.28    771.12    R0      Channel A
u_buffer.buf_4.u_macro     BUF_4                    4.80      1,005.48  MX      Channel B
u_buffer.buf_5.u_macro     BUF_5                    869.28    1,005.48  MX      Channel B
u_buffer.buf_6.u_macro     BUF_6                    4.80      1,357.02  R0      Channel B
u_buffer.buf_7.u_macro     BUF_7                    869.28    1,357.02  R0      Channel B
u_power.power_0.u_macro    POWER_0                  1,766.40  585.90    MX      Allocator channel
u_power.power_1.u_macro    POWER_1                  1,766.40  1,205.82  R0      Allocator channel
u_alloc.map_0.u_macro      MAP_0                    1,766.40  1,447.74  R0      Quantizer channel
u_alloc.map_1.u_macro      MAP_1                    2,023.20  1,447.74  R0      Quantizer channel
=========================  =======================  ========  ========  ======  ======================

The FFT row and buffer row 4 stand a halo and two rows (17.56 um) from the
core's south and north edges, so that spare cells can stand behind them.
The maps stand flush with the north edge, because with their halo they are
128.8 um tall and a cluster in the quantizer channel reaches across them.
The power macros face each other across the allocator channel, 45.0 um
from the core's east edge. POWER_0 stands in the height of channel A, four
rows above the first buffer row, and POWER_1 in that of channel B, centred,
so that beside every buffer row the east strip is open. POWER_0 stood
centred in channel A, and 60.4 um from the east edge, until signoff_7's
detailed route stalled at the junction of channel A and the east channel
beside its north-west corner; standing it low widens the band between its
pin edge and the second buffer row to 48.2 um, through which channel A's
traffic turns to the allocator channel, and the east channel gains 15 um
(``runs/signoff_9.rst``, Section 2). The nearest buffer macro (BUF_7) is 661 um from the
keep-out.

4. Channels
===========

Each channel width is measured from macro edge to macro edge. A pin channel
must be at least 80 um wide, because it holds the capture flops, BIST
multiplexers, tie cells, hold buffers and spare cells of the macros that
face it. A back channel must be at least 40 um, so that 20 um of sites lie
between the halos for spare cells. The need of a channel is the cell area of
the units it serves divided by 0.53 and by the channel's length. Channel A
is at least 200 um and channel B at least 160 um, for their horizontal
buses (``runs/groute_15.rst``, ``runs/groute_24.rst``), and both hold a
power macro with a row on either side. The FFT channel, which has never
overflowed, is sized at the placement density (0.60) rather than 0.53, and
takes the height that is left, less three rows that channel B keeps from
rounding. In the east strip the power macros
follow the buffer channels, the allocator channel lies between them and the
quantizer channel between POWER_1 and the maps. The widths are listed in the
next table.

=====================  ==========  =========  ===========  ========================================
Channel                Width (um)  Min (um)   Need (um)    Logic
=====================  ==========  =========  ===========  ========================================
FFT channel            214.6       80         210.0        FFT, ingest, test access and BIST
Channel A              201.8       200        63.0         Buffer half 0, quantizer reads
Back channel           43.0        40                      Spare cells
Channel B              160.2       160        63.0         Buffer half 1, quantizer reads
Allocator channel      483.0       80         521.6        Allocator, power accumulation
Quantizer channel      105.0       80         393.2        Quantizer, packer
Centre channel         80.0        80                      Upright links of the west column
East upright channel   112.6       80                      Buffer, quantizer and BIST links
East path              45.0                                East strip's own upright links
=====================  ==========  =========  ===========  ========================================

The FFT channel's need is taken at 0.60. The quantizer channel is 288 um
short of the need of the quantizer and packer at 53%, and the allocator
channel 39 um short of its own. The placer
spreads their remaining cells into the east channel and the east ends of
channels A and B.

4.1 Upright passages
--------------------

Nothing can be routed upright over a macro: Metal2 and Metal3 are blocked
over the whole macro, and the global router counts Metal4 as blocked too,
since the SRAMs' upright supply pins touch every gcell. Nets between buffer
channels therefore cross the buffer rows through the centre channel, the
east channel and, beside rows 1 to 4, the east strip, which the power
macros leave open there. Nets whose pins lie in the west column use the
centre channel. Metal5 runs east to west over the macros. The global router
sees it there only with TopMetal1 in its range at no capacity
(``flow/settings.tcl``, ``scripts/grt_macro_probe.tcl``). Earlier global
routes of this arrangement overflowed at the edges of the macros beside
channels A and B and at the power macros (``runs/groute_24.rst``), where
nets climbed onto Metal5 over the macro edge because the channel rows
beside the macros were full (``runs/groute_36.rst``).

Back channels and edge strips hold only spare cells. They are blocked while
the logic is placed, and opened again for the spare-cell stage.

The BIST gather register of each buffer half is held in the middle of its
own channel (A for half 0, B for half 1) at the centre channel during
global placement and legalized with the rest, so that the half's read data
meet it across the channel's height (review R29, ``runs/groute_24.rst``).

After global placement each macro input's sole driver, in most cases the
BIST multiplexer of an address, write-data or mask bit, is placed beside
its pin in the macro's own channel, and the buffer trees of the shared
buses are built only then, on the finished placement (review R30,
``runs/groute_36.rst``). The global route of this arrangement has no
overflow (groute_49).

5. Ports
========

The ports are placed on Metal2 (south edge) and Metal3 (west and east
edges) at a minimum spacing of 2 um. The regions are given in the next
table.

===============================================  ======  ==============================================
Ports                                            Edge    Region
===============================================  ======  ==============================================
smp_valid, smp_ready, smp_i, smp_q,              West    173.4 to 368.0 um, the FFT channel's west end
smp_line_start
code_valid, code_ready, code_data, code_last     East    1,205.8 to 1,398.7 um, beside POWER_1 and the
                                                         quantizer channel, below the keep-out
AHB-Lite, TAP, scan, clocks and resets           South   2,163.3 to 2,504.2 um, east of the FFT row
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

A back edge that faces the core edge must have a strip of a halo and two
rows behind it, unless the macro with its halo is shorter than the
spare-cell reach less two rows. On 23 December 2026 the grid, placed and
stitched databases of the committed floorplan (groute_26) passed, and the
spare-cell check found the worst point 148.9 um from a cluster (162
clusters). On the present floorplan (review R45) the spare stage leaves
a point 150.4 um from a cluster (signoff_12's spare stage, and the final
databases of signoff_10 and signoff_13); the spare-reach ECO after the timing ECO
moves one member, and signoff_16's final database reads 149.2 um with
158 clusters (review R53, ``runs/signoff_16.rst``). On 22 December 2026
both databases passed the check as it then stood. A copy of the grid database with
BUF_3 turned to R180, FFT_D64 moved 15 um west and one cell moved into the
keep-out failed with nine findings (orientation, two macro positions, a pin
channel, four halo gaps and the keep-out contents).

9. First placement
==================

This section describes the first placement, on the floorplan of
22 December 2026 (upright channels of 104 um west and east of the buffer
block, ``runs/place_1.rst``). The later placements are recorded in
``runs/``. Placement is global (timing-driven), then each SRAM read data capture flop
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
