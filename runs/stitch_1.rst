.. ======================================================================
.. stitch_1.rst
.. First scan stitching by location
.. ======================================================================

============================
Scan stitching, first run
============================

1. Run
======

The run is ``flow/stitch.tcl`` on the placed database of 22 December 2026
(RTL as committed at 22:26 UTC), followed by ``scripts/check_floorplan.tcl``
on the stitched database. The script traces each scan flop's clock pin back
to its port through buffers, inverters and clock gates, so that the gated
clocks of the buffer halves and the allocator belong to ``clk``. Each of the
16 chains takes an upright strip of the core with an equal share of the
flops, runs north up the west half of the strip and south down the east half
in 20 um bands, and keeps the flops of one clock together. A lockup latch
(``sg13g2_dllrq_1``, RESET_B on a tie-high cell, GATE_N on the clock of the
group before it) joins two clock groups. A synchronizer's first stage is
moved off the end of a chain or group.

2. Results
==========

The stitch stage reports the chains as follows (chains 11 to 15 are like 10
and 1).

.. code-block:: text

   Scan flops: 9223
   chain  flops    latches  clocks   scan_in    first_flop
   0      577      1        tck/0,clk/0 2438       u_test.u_tap.dr\[321\]_reg
   1      576      0        clk/0    2455       u_fft.fft_d32.a_rdata\[15\]_reg
   6      576      3        tck/1,tck/0,hclk/0,clk/0 2467       u_test.u_tap.tdo_reg
   7      576      1        hclk/0,clk/0 2469       u_ahb.u_config.u_acknowledge_sync.stage2_reg
   Lockup latches: 12

The chain links add 181 mm of half-perimeter wire (HPWL 3.44 to 3.64 m).
Repair then buffered the 9,220-pin ``scan_en`` net and the links from the
south-edge ports to the strips (1,795 buffers in 142 nets). The check passed
on the stitched database:

.. code-block:: text

   PASS  scan_chains            16 of 16 chains reach their scan_out, 576 to 577 flops, at most 5% apart
   PASS  scan_coverage          9223 of 9223 scan flops on a chain, 0 unstitched
   PASS  scan_lockup            12 lockup latches, 0 clock changes without one
   PASS  scan_chain_ends        0 chains end on a synchronizer first stage

A copy of the database with 40 flops of chain 0 unstitched and the lockup
latch of chain 7 bypassed failed as intended:

.. code-block:: text

   FAIL  scan_chains            16 of 16 chains reach their scan_out, 537 to 576 flops, at most 5% apart
   FAIL  scan_coverage          9177 of 9217 scan flops on a chain, 40 unstitched
   FAIL  scan_lockup            11 lockup latches, 1 clock changes without one {u_ahb.u_ctrl.block_count\[31\]_reg (hclk/0 to clk/0)}

3. Findings
===========

The first attempt sorted the serpentine keys in the wrong precedence (the
position along a band came first), which spread each chain over its strip
and doubled the HPWL (3.44 to 6.67 m, 3.3 m of links). Sorting by half,
then band, then position gave the figures above.

Chain 6 carries a latch between the falling-edge ``tdo_reg`` and the rising
``tck`` flops, which two edges of one clock do not need. The latch holds the
bit for half a cycle, so the chain still shifts one bit a cycle, but it is
one element more than a scan pattern would expect. The script now adds a
latch only where the clock port changes. Run again on the same placed
database, it stitched 16 chains of 576 to 577 flops with 11 latches (chain 6
has two), and the check passed. The databases of the later stages in this
series were stitched before that change.

4. Not checked
==============

No shift simulation was run through the chains, and shift-mode timing was
not analysed. Hold on the scan paths was repaired in the clock-tree stage
with the scan enable left free.
