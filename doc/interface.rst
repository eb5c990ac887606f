.. ======================================================================
.. interface.rst
.. Ports, registers, resets and test access
.. ======================================================================

===================================
Tickhill-TBAQ interface
===================================

1. Ports
========

The block's ports are listed below by interface. Every input is sampled
on the rising edge of its clock, and every output is driven from a
register of its clock, ``irq`` included.

================  =====  =====  ======  ====================================================
Port              Dir    Width  Clock   Function
================  =====  =====  ======  ====================================================
clk               in     1              Core clock, 120 MHz
rst_n             in     1              Core reset, low active, asserted asynchronously
hclk              in     1              Fabric clock, 50 MHz
tck               in     1              TAP clock, 20 MHz
smp_valid         in     1      clk     Sample offered
smp_ready         out    1      clk     Sample accepted when high with ``smp_valid``
smp_i, smp_q      in     8      clk     Sample, two's complement
smp_line_start    in     1      clk     First sample of a range line
code_valid        out    1      clk     Code word offered
code_ready        in     1      clk     Code word accepted when high with ``code_valid``
code_data         out    32     clk     Header or packed code word
code_last         out    1      clk     Last word of a block
hresetn           in     1      hclk    AHB reset, low active, released synchronously
hsel ... hready   in            hclk    AHB-Lite slave inputs
hreadyout         out    1      hclk    AHB-Lite
hrdata            out    32     hclk    AHB-Lite
hresp             out    1      hclk    AHB-Lite, high for ERROR
irq               out    1      hclk    Interrupt, high active level
tms, tdi          in     1      tck     TAP inputs, sampled on the rising edge
tdo               out    1      tck     TAP output, changes on the falling edge
trst_n            in     1              TAP reset, low active
scan_en           in     1              Scan shift enable
test_mode         in     1              Scan test mode, held at 0 in operation
scan_in           in     16             Scan chain inputs
scan_out          out    16             Scan chain outputs
================  =====  =====  ======  ====================================================

2. Registers
============

The AHB-Lite slave decodes ``haddr[11:0]`` and answers word transfers
(``hsize`` = 2) with OKAY and no wait states. Any other size gets the
two-cycle ERROR response and has no effect. Addresses that no register
uses read as zero and ignore writes. ``htrans`` IDLE and BUSY get OKAY and
no effect.

The register map is given in the next table.

=======  ============  ======  ===========  ========================================================
Offset   Name          Access  Reset        Bits
=======  ============  ======  ===========  ========================================================
0x000    ID            RO      0x7BAA0100   Block identifier
0x004    CONTROL       RW      0            [0] enable, [1] flush (write 1, reads 0), [2] clear (write 1, reads 0)
0x008    BUDGET        RW      65536        [16:0] code bits per block, 0 to 65,536; larger values are stored as 65,536
0x00C    LINE_LENGTH   RW      256          [15:0] samples per range line, 0 means 65,536
0x010    STATUS        RO      0            see Section 2.2
0x014    IRQ_ENABLE    RW      0            [0] block done, [1] framing error, [2] flush done
0x018    IRQ_STATUS    RW1C    0            same bits as IRQ_ENABLE, set by events, cleared by writing 1
0x01C    BLOCK_COUNT   RO      0            [31:0] blocks sent since the core reset
0x020    WATER_LEVEL   RO      0            [8:0] k and [23:16] M of the last block allocated
0x024    BITS_USED     RO      0            [16:0] code bits used by the last block allocated
=======  ============  ======  ===========  ========================================================

``irq`` is high while any bit of IRQ_STATUS is set together with its bit
in IRQ_ENABLE.

2.1 Applied settings
--------------------

A write to CONTROL, BUDGET or LINE_LENGTH updates the fabric-side
register and sends a full copy of the three settings to the core by a
toggle handshake with held data. Reads of CONTROL.enable, BUDGET and
LINE_LENGTH return the copy that the core has applied, which comes back by
the status handshake, so a read that closely follows a write can still
return the earlier value. The flush and clear bits are commands and act
at once. Enable acts at once, budget at the start of the next allocation,
and line length at the next accepted line start.

2.2 STATUS
----------

======  =================================================================
Bit     Meaning
======  =================================================================
0       The core is enabled (applied enable)
1       The core holds a configuration copy taken since its last reset
2       A flush is in progress
3       A block is outstanding (samples taken and not yet sent)
4       A framing error has been raised since the last clear (sticky)
5       The memory BIST owns the macros
======  =================================================================

3. Resets
=========

Each reset is asserted asynchronously and may be asserted alone. Its
minimum length, and what the other domains see while it is asserted, are
listed below.

==========  ===========================  ===============================================================
Reset       Minimum length               Effect
==========  ===========================  ===============================================================
rst_n       100 ns (12 clk, 5 hclk)      Clears the data path and the core's configuration copy.
                                         ``smp_ready`` and ``code_valid`` are low. The fabric side
                                         aborts a handshake in flight and reports STATUS[1] low.
hresetn     3 hclk cycles (60 ns)        Clears the registers. ``hreadyout`` is high and ``irq`` low.
                                         The core keeps running, and disables itself until a new
                                         configuration copy arrives after the release.
trst_n      2 tck cycles (100 ns)        Resets the TAP to Test-Logic-Reset and aborts a BIST
                                         command in flight. A running BIST finishes.
==========  ===========================  ===============================================================

After ``rst_n`` is released, ``smp_ready`` can rise once the release has
passed its two-flop synchronizer and the core has a configuration copy.
An AHB transfer may start in the first ``hclk`` cycle after ``hresetn``
rises. A TAP access may start after ``trst_n`` has been high for two
``tck`` cycles, with TMS high while it rises as 1149.1 requires.
