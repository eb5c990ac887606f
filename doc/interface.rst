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
on the rising edge of its clock. Every output is driven from a register
of its clock, ``irq`` included, except ``hrdata``, which is a multiplexer
of registers selected by a registered address. On both valid/ready ports
a transfer takes place in a cycle in which valid and ready are both
high, and an offered word (``code_data`` with ``code_last``) stays
unchanged until it is taken, unless ``rst_n`` or a BIST run clears the
data path. The sample source may withdraw or change an offered sample.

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

The AHB-Lite slave decodes ``haddr[11:0]``. A word transfer (``hsize`` = 2
with ``haddr[1:0]`` = 0) gets OKAY with no wait states. Any other size, and
a word transfer to an address that is not word aligned, gets the two-cycle
ERROR response (``hreadyout`` low with ``hresp`` high, then both high) and
has no effect. A transfer may start in the second cycle of an ERROR
response. ``htrans`` IDLE and BUSY get OKAY and have no effect. Addresses
that no register uses read as zero and ignore writes, and register bits
that the table does not list read as zero. Write data is taken
in the data phase. Read data is driven in the data phase from registers,
so a read of IRQ_ENABLE or IRQ_STATUS that directly follows a write to it
returns the new value.

The register map is given in the next table. The reset column gives the
value read after both ``hresetn`` and ``rst_n``.

=======  ============  ======  ===========  ========================================================
Offset   Name          Access  Reset        Bits
=======  ============  ======  ===========  ========================================================
0x000    ID            RO      0x7BAA0100   Block identifier
0x004    CONTROL       RW      0            [0] enable, [1] flush (write 1, reads 0), [2] clear (write 1, reads 0)
0x008    BUDGET        RW      65536        [16:0] code bits per block; a written word above 65,536 is stored as 65,536
0x00C    LINE_LENGTH   RW      256          [15:0] samples per range line, 0 means 65,536
0x010    STATUS        RO      0            see Section 2.2
0x014    IRQ_ENABLE    RW      0            [0] block done, [1] framing error, [2] flush done
0x018    IRQ_STATUS    RW1C    0            same bits as IRQ_ENABLE, set by events, cleared by writing 1
0x01C    BLOCK_COUNT   RO      0            [31:0] blocks sent since the core reset, wrapping
0x020    WATER_LEVEL   RO      0            [8:0] k and [23:16] M of the last block allocated
0x024    BITS_USED     RO      0            [16:0] code bits used by the last block allocated
=======  ============  ======  ===========  ========================================================

Reads of CONTROL[0], BUDGET and LINE_LENGTH return the settings that the
core has applied (Section 2.1), not the values last written. ``irq`` is
driven from a register. It is high from the ``hclk`` cycle after any bit
of IRQ_STATUS is set together with its bit in IRQ_ENABLE.

2.1 Applied settings
--------------------

A write to CONTROL, BUDGET or LINE_LENGTH updates the fabric-side
register and sends a full copy of enable, budget and line length to the
core by a toggle handshake with held data. The copy leaves in the
``hclk`` cycle after the write's data phase when no other copy is in
flight, and the core applies it four to six ``clk`` cycles later. The
handshake is free again three to five ``hclk`` cycles after the copy
left. Writes made while a copy is in flight are sent together in the
next copy, which carries the register values at the time it leaves, so
the core always ends with the last values written.

The core also asks for a copy whenever it holds none. This is the case
after the release of either reset, and the copy then carries the
fabric-side registers as they stand, reset values included. Until a copy
arrives the core stays disabled (STATUS[1:0] = 0). After ``rst_n`` alone
the core applies the reset values of budget and line length until then,
and after ``hresetn`` alone it keeps its earlier budget and line length
until then. Until the first snapshot after the release of ``hresetn``, at
most 150 ns, the registers that follow the core (CONTROL[0], BUDGET,
LINE_LENGTH, STATUS bits 0 to 3 and 5, BLOCK_COUNT, WATER_LEVEL and
BITS_USED) read their reset values.

The settings come back to the fabric side with every status snapshot
(Section 2.3), so a read that closely follows a write can still return
the earlier value. The fabric-side registers are updated two to four
``hclk`` cycles after each snapshot leaves the core, and a new snapshot
leaves every 60 to 130 ns. Enable acts at once in the core, budget at
the start of the next allocation, and line length at the next accepted
line start.

Flush and clear are commands. A write with CONTROL[1] = 1 sends one flush
to the core with the next copy. Flushes written while a copy is in
flight are merged into one, which the core treats like a flush that
joins one in progress (specification, Section 2.3). A flush written while
the core is in reset is discarded, and one written within 100 ns after
``rst_n`` rises can be discarded. A write with CONTROL[2] = 1 clears
STATUS[4] at once in the fabric domain. The three bits of one CONTROL
write act together, so a write of 0x7 enables, flushes and clears.

2.2 STATUS
----------

The bits of STATUS are listed in the next table. Bit 4 is kept in the
fabric domain. The other bits come from the core with each status
snapshot, and read as zero while the core is in reset.

======  =================================================================
Bit     Meaning
======  =================================================================
0       The core is enabled (applied enable)
1       The core holds a configuration copy taken since its last reset
        and since the last release of ``hresetn``
2       A flush is in progress, from the command until flush done
3       A block is outstanding (samples taken and not yet sent)
4       A framing error has been raised since the last clear (sticky)
5       The memory BIST owns the macros
======  =================================================================

2.3 Events and status snapshots
-------------------------------

The core sends a snapshot of its state to the fabric side by a second
toggle handshake with held data, and sends the next one as soon as the
previous one is acknowledged. A snapshot holds the applied settings,
STATUS bits 0 to 3 and 5, BLOCK_COUNT, WATER_LEVEL, BITS_USED and the
events raised since the previous snapshot. BLOCK_COUNT counts blocks in
the core. WATER_LEVEL and BITS_USED are taken from the allocator when it
finishes a block.

The events are block done (``code_last`` sent), framing error and flush
done. Each is a one-cycle pulse in the core, and pulses may come in
consecutive cycles. The core holds every event until a snapshot carries
it, so none is lost, and several events of one kind between two
snapshots set their bit once. An event sets its IRQ_STATUS bit, and a
framing error also sets STATUS[4] in the same ``hclk`` cycle, 70 to
240 ns after the core raised it.

Requests that meet on one register have the outcomes below.

- An event and a write of 1 to its IRQ_STATUS bit in the same cycle
  leave the bit set.
- A framing error and a clear in the same cycle leave STATUS[4] set.
- A settings write while a copy is in flight is sent in the next copy.

3. Resets
=========

Each reset is asserted asynchronously and may be asserted alone while
the other clocks run. ``hresetn`` is used without a synchronizer, and
``rst_n`` and ``trst_n`` are released through two-flop synchronizers in
their own domains, which ``test_mode`` bypasses. The minimum length of
each reset, and what the other domains see while it is asserted, are
listed in the next table.

==========  ===========================  ===============================================================
Reset       Minimum length               Effect
==========  ===========================  ===============================================================
rst_n       200 ns (24 clk, 10 hclk,     Clears the data path and the core's configuration copy.
            4 tck)                       ``smp_ready`` and ``code_valid`` are low. Within four
                                         ``hclk`` cycles the fabric side aborts a handshake in flight
                                         and reads as described below.
hresetn     2 hclk cycles (40 ns)        Clears the registers. ``hreadyout`` is high, ``hresp`` and
                                         ``irq`` are low. Within four ``clk`` cycles the core aborts
                                         a snapshot in flight and disables itself until a new copy
                                         arrives after the release.
trst_n      2 tck cycles (100 ns)        Resets the TAP to Test-Logic-Reset. A BIST command that the
                                         core has taken runs to completion, and one that it has not
                                         yet taken is dropped.
==========  ===========================  ===============================================================

The lengths of ``rst_n`` and ``hresetn`` follow from the handshakes
between the core and the fabric side. Each side sees the other's reset
through a two-flop synchronizer, and while it sees it, it returns its
request toggles to zero, which is the value that the reset gives the
other side's acknowledge. A reset must last until both toggles of each
handshake are zero at the reset side's synchronizers, so that no
transfer from before the reset is taken after it. Every crossing is
bounded to 8.333 ns, and a synchronizer is allowed one cycle of late
resolution.

- ``rst_n``. The fabric side returns its toggles within four ``hclk``
  cycles of the crossing, 88.3 ns after the assertion at most, and they
  reach the core 96.7 ns after it. The core's synchronizers first sample
  at the ``clk`` edge after the release of its reset synchronizer, which
  comes at least 16.7 ns after ``rst_n`` rises. The AHB handshakes
  therefore need 80 ns. The BIST command handshake from ``tck`` needs up
  to three ``tck`` cycles and two ``clk`` cycles, about 170 ns, to drop a
  request that the reset interrupted, so 200 ns is specified.
- ``hresetn``. The core returns its toggles within four ``clk`` cycles
  of the crossing, 41.7 ns after the assertion at most, and they reach
  the fabric side 50 ns after it. The release is synchronous, and the
  fabric side first samples at the ``hclk`` edge after the release, at
  least 60 ns after the assertion for a reset of two cycles.

While ``rst_n`` is asserted the fabric side reads CONTROL[0] and STATUS
bits 0 to 3 and 5 as zero, BUDGET as 65,536, LINE_LENGTH as 256, and
BLOCK_COUNT, WATER_LEVEL and BITS_USED as zero. After the release these
registers follow the core again, and CONTROL[0] and STATUS[1:0] stay zero
until the core has a new copy. AHB transfers go on without wait states,
and writes to the settings are kept and sent when the core asks for a
copy.
IRQ_ENABLE, IRQ_STATUS and STATUS[4] keep their values. Events raised in
the last 250 ns before the assertion can be lost with the snapshot that
carried them.

While ``hresetn`` is asserted the core keeps running with its applied
budget and line length, holds ``cfg_enable`` low, and continues to count
blocks in BLOCK_COUNT. Events raised while the core sees ``hresetn``
asserted are discarded, as are those in a snapshot that the reset
aborted and those that the core still holds, so that no event raised
before the core sees the release, up to 50 ns after it, reaches
IRQ_STATUS. After the release the copy carries the reset values, so the
core stays disabled until CONTROL[0] is written.

After ``rst_n`` is released, ``smp_ready`` can rise once the release has
passed its two-flop synchronizer and the core has a configuration copy,
at most 230 ns after the release when the fabric side is out of
reset. An AHB transfer may start in the first ``hclk`` cycle after
``hresetn`` rises. A TAP access may start after ``trst_n`` has been high
for two ``tck`` cycles, with TMS high while it rises as 1149.1 requires.
