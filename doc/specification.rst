.. ======================================================================
.. specification.rst
.. Tickhill-TBAQ block specification
.. ======================================================================

==========================================
Tickhill-TBAQ block-adaptive quantizer
==========================================

1. Design
=========

Tickhill-TBAQ (level ``tbaq``) is the transform-domain block-adaptive
quantizer for one channel of a SAR raw-data formatter, built as one flat
block on IHP SG13G2 at 120 MHz. Complex 8-bit samples enter on a
valid/ready port at one per cycle. A 256-point radix-2² single-path delay
feedback (SDF) FFT transforms each 256-sample segment, and sixteen
segments form a block of 4,096 coefficients. While a block is written
into a ping-pong coefficient buffer, a power estimator sums each bin's
\|X\|² over the block. After the block's last FFT output the allocator
water-fills the block's bit budget across the 256 bins and writes each
bin's bit count and reciprocal scale into a map. The quantizer then reads
the block back, normalizes each coefficient by its bin's scale and
quantizes I and Q with Gaussian Lloyd-Max thresholds. The packer emits a
four-word header and the packed codes on a 32-bit valid/ready port.

Control is an AHB-Lite slave on the fabric clock ``hclk``. A 1149.1-style
TAP on ``tck`` runs a memory BIST over all 15 SRAM macros. The ports and
registers are specified in the interface document (``interface.rst``).

The units are listed in the next table in data-flow order.

============  =================  ===================================================  ==============================
Unit          Module             Function                                             Macros
============  =================  ===================================================  ==============================
Ingest        ``tbaq_ingest``    Sample port, line framing, zero fill, flush          none
FFT           ``tbaq_fft``       R2²SDF pipeline, 3 twiddle multipliers               FFT_D128, FFT_D64, FFT_D32
Power         ``tbaq_power``     \|X\|² and read-modify-write accumulation            POWER_0, POWER_1
Buffer        ``tbaq_buffer``    Ping-pong writer and reader, interlock, half gates   BUF_0 to BUF_7
Allocator     ``tbaq_alloc``     Readout, log2, water-level search, map pass          MAP_0, MAP_1
Quantizer     ``tbaq_quant``     Scale multiply, Lloyd-Max search for I and Q         none
Packer        ``tbaq_pack``      Header, bit packing, 8-word output FIFO              none
Control       ``tbaq_ahb``,      AHB-Lite registers, configuration and status         none
              ``tbaq_ctrl``      handshakes, interrupt
Test          ``tbaq_tap``,      TAP, BIST sequencer, result registers                none
              ``tbaq_mbist``
============  =================  ===================================================  ==============================

2. Sample input and line framing
================================

2.1 Samples
-----------

A sample is accepted in a ``clk`` cycle in which ``smp_valid`` and
``smp_ready`` are both high. ``smp_i`` and ``smp_q`` are two's complement.
Each accepted sample is sign-extended to 12 bits and enters the FFT
unchanged, so that a full-scale tone reaches 2¹¹ at the FFT output and
full-scale white noise keeps its input level.

``smp_ready`` is driven from a register. It is low while the block is
disabled, while the core is in reset or has no configuration copy,
while the memory BIST runs, during zero fill and flush, for one cycle
after an early line start, and while the buffer interlock (Section 5.3)
holds the pipeline with two accepted samples waiting in the input
stage. Up to two samples are therefore accepted after the interlock
starts to hold the pipeline.

2.2 Lines
---------

A range line is opened by an accepted sample with ``smp_line_start``
high. The line length in samples is taken from the applied LINE_LENGTH
setting at that moment, so that a new length acts at the next line start
and never splits a line. The line closes after that many samples.

- When a line closes and the current segment is not complete, the rest
  of the segment is zero-filled at once, one pipeline advance a cycle,
  before the next sample enters the pipeline. The input stage holds up
  to two accepted samples, so the sample after the one that closes or
  ends a line can be accepted before the fill. A held sample enters the
  pipeline or is discarded after the fill. A framing error is raised
  once every sample accepted before its sample has entered the pipeline
  or been discarded and no zero fill is running, so a sample held
  through a fill or by the interlock raises it then.
- A sample with ``smp_line_start`` high that arrives while a line is
  open ends the current line early. The current segment is zero-filled
  as above, the framing-error event is raised, and the sample then opens
  a new line.
- While no line is open, samples without ``smp_line_start`` are accepted
  and discarded, and each raises the framing-error event.

Every line therefore starts on a segment boundary. Segments and blocks
run on across lines, so a block boundary may fall in mid-line.

2.3 Flush
---------

A flush is a command that acts at once, in the enabled or disabled
state. It closes the open line, zero-fills to the end of the current
block, and then keeps the pipeline advancing with zeros until that
block's last FFT output has left. Outputs after that are discarded, and
the segment count and the header's block index restart at 0. A block
that the flush's zero fill completes records the flush flag in its
header. Every block records its number of real segments r (segments that
hold at least one sample that entered the pipeline, 1 to 16). A flush on
a block boundary starts no new block and flags none, and a flush while
another is in progress joins it. A flush written after the counts have
restarted but before flush done is a new flush of the samples taken
since, and one flush done, with the ``code_last`` of the last block
outstanding when the later zero fill ended, ends both. Samples accepted
before or in the same cycle as the flush command enter the pipeline
ahead of the flush, and ``smp_ready`` stays low from the command until
the counts restart.

The flush-done event is raised with the ``code_last`` of the last block
that was outstanding when the flush finished its zero fill. When no block
is outstanding (no sample entered the pipeline since the last restart,
and every block has been sent), flush done is raised at once.

3. FFT
======

3.1 Algorithm
-------------

The FFT is a 256-point decimation-in-frequency radix-2² transform in
eight butterfly stages with 12-bit I and Q throughout. It is defined
here on an array x[0..255] that holds one segment in input order. The
SDF pipeline computes exactly these operations, so the reference model
may use either form.

Stages come in four pairs. Pair p (p = 0 to 3) works on sub-blocks of
N = 256/4^p points that start at every multiple of N.

**Stage 2p+1 (BF2I, halving).** For each sub-block base B and each
n = 0 to N/2−1, with a = x[B+n] and b = x[B+n+N/2]:

- y[B+n] = rh(a + b)
- y[B+n+N/2] = rh(a − b)

where rh(v) = (v + 1) >> 1 with an arithmetic shift, applied to I and Q
separately. The result always fits 12 bits.

**Stage 2p+2 (BF2II, no halving).** Within each half of the sub-block
(base C = B or B+N/2, span N/2) and each n = 0 to N/4−1, with
a = y[C+n] and b = y[C+n+N/4]:

- if C is the upper half (C = B+N/2), b is first multiplied by −j:
  (b_re, b_im) becomes (b_im, sat(−b_re))
- z[C+n] = sat(a + b)
- z[C+n+N/4] = sat(a − b)

where sat() limits each part to −2048 to 2047.

**Twiddle after pairs 0, 1 and 2.** The element at position
i = B + k1·N/2 + k2·N/4 + n (k1, k2 in {0, 1}, n = 0 to N/4−1) is
multiplied by W^e with e = (n·(k1 + 2·k2)·4^p) mod 256. Pair 3 has no
twiddle.

**Twiddle factors.** W^e = (wr, wi) with
wr = floor(1024·cos(2πe/256) + 0.5) and wi = floor(−1024·sin(2πe/256) + 0.5),
as 12-bit two's complement (1.0 is 1024). The product is

- re = sat((x_re·wr − x_im·wi + 512) >> 10)
- im = sat((x_re·wi + x_im·wr + 512) >> 10)

with full-precision products and an arithmetic shift. For e = 0 the
result equals the input.

**Output order.** After stage 8 the element at position i is bin
bitrev8(i). Coefficients leave in position order, one per pipeline
advance, so each segment's bins leave in bit-reversed order.

3.2 Pipeline and advances
-------------------------

The pipeline advances only on an accepted sample or a zero-fill cycle,
and every advance waits on the buffer interlock. Input stalls freeze it
with no loss. The 128, 64 and 32 delays are two-port SRAM macros used as
circular buffers (port A writes, port B reads, bits 23:0 of 32 used), read
ahead so that a stall of any length keeps the data order. The 16 to 1
delays are registers. The first coefficient of a segment leaves L
advances after the segment's first sample entered, where L = 255 + p and
p is the number of pipeline registers outside the delays. Coefficient j
of a segment (j = 0 to 255) leaves at the advance L + j after the
segment's first sample.

4. Power estimator
==================

Each FFT output's power \|X\|² = re² + im² (two 12x12 squarers, 24 bits
unsigned) is added to its bin's 32-bit sum P in the active power macro.
Segment 0 of a block writes without reading. The largest possible sum,
16·2·2048², is 2²⁷, so P never wraps. The active macro swaps after every
completed block, flushed blocks included. Port A reads and port B writes
three cycles later, and the same bin returns 256 outputs later, so no
bypass is needed.

5. Coefficient buffer
=====================

5.1 Layout
----------

Each coefficient is stored as 24 bits (I in bits 23:12, Q in bits 11:0).
A 64-bit word holds two consecutive coefficients, the even one in bits
23:0 and the odd one in bits 47:24, with bits 63:48 written as zero. The
buffer has two halves of four 512x64 macros (BUF_0 to BUF_3 and BUF_4 to
BUF_7), and each half holds one block. Coefficient c of a block
(c = 0 to 4095, in FFT output order) lies in macro c/1024 of its half, at
word (c mod 1024)/2. The half that a block is written to toggles after
every completed block, flushed blocks included, and is never restarted by
a flush.

5.2 Reader
----------

The reader starts a block when the allocator has finished that block's
map and the reader has issued every read of the previous block. It reads
the coefficients in order, with the bin's map entry for each. With
``code_ready`` high, the first read of a block comes at most 768 cycles
after that block's last FFT output. An assertion in the RTL checks this
for every block that follows a period without back-pressure. Under
back-pressure the reader falls behind, and the interlock of Section 5.3
protects the unread coefficients instead.

5.3 Interlock
-------------

A writer and a reader never access one macro. A pipeline advance that
would emit a coefficient into a macro of a half whose earlier block is
not yet read past that macro waits, and ``smp_ready`` stays low. This
holds for samples, zero fill and flush alike. With ``code_ready`` high
the reader leads the writer by over 1,600 words, and the interlock never
acts.

6. Allocator
============

6.1 Power readout and log2
--------------------------

The readout reads the finished power macro through both ports, two sums
a cycle, and stores each bin's logarithm in eighths:

- for P = 0, L = 0
- otherwise L = 8·e + f, where e is the position of P's leading one
  (0 to 31) and f = (8·P >> e) mod 8, the three bits below the leading
  one with zeros shifted in below P's bit 0.

L is 8 bits (0 to 255). M, the block's largest L, is kept.

6.2 Water-level search
----------------------

For a search index k (0 to 511) the water level in eighths is
W(k) = M + 8 − k, and each bin's bit count is

  b(L, k) = clamp(floor((L − W(k) + 8) / 16), 0, 8)

which is round((log2 P − w)/2) with halves rounded up. A bin's codes cost
32·b bits per block (16 segments of I and Q). The block uses
B(k) = Σ 32·b over the 256 bins. B never decreases as k rises, and
B(0) = 0.

The search finds the largest k with B(k) at most the block's budget, by
nine iterations of a binary search on the bits of k from bit 8 down to
bit 0: each iteration tries k with that bit set and keeps it when B fits.
At k = 511, L − W = L − M + 503 is at least 248 for every bin, so every
bin has b = 8 and a budget of 65,536 reaches 8 bits in every bin whatever
the spread of the bin powers. Eight iterations (k up to 255) would leave
bins more than 15.875 octaves below M short of 8 bits.

6.3 Map pass
------------

The map pass writes one 16-bit entry a bin into the idle map, in bin
order:

- bits 15:12: b, the bin's bit count at the final k
- bits 11:8: the scale exponent field E + 13
- bits 7:0: the scale mantissa field

The reciprocal scale is derived in sixteenths of an octave from
R = 8 + Lr − L, where Lr is the eighths logarithm of r (Section 6.1
applied to r, so Lr = 32 for r = 16). With E = R >> 4 (arithmetic) and
F = R mod 16, the scale is S = (256 + mant(F)) · 2^E / 256, where
mant(F) = floor(256·2^(F/16) + 0.5) − 256. E lies between −13 and 2 for
every possible P and r. S approximates 1/σ with σ² = P / (2r), the power
of one component of one real segment.

6.4 Cycle budget
----------------

The allocator's phases are counted from the block's last FFT output in
the next table, for the two lane counts that the design accepts. The
power unit's last write and ``sums_ready`` take the first five cycles.

=======================================  ============  =============
Phase                                    8 lanes       16 lanes
=======================================  ============  =============
Last sum written, ``sums_ready``         5             5
Power readout and log2                   132           132
Load of the first trial                  1             1
Nine search iterations                   9 x 36        9 x 20
Map pass                                 258           258
Total against 768                        720           576
=======================================  ============  =============

Each search iteration takes 256/ALLOC_LANES cycles and four of pipeline.
The level array is a ring of 128 rows, each holding bins q and q + 128,
that turns one row a cycle while the allocator is busy. Each pair of lanes
reads a fixed row of the ring, so every 256/ALLOC_LANES cycles present
every bin once and no select multiplexer is needed.

The block's budget is the applied BUDGET setting when the allocator
starts on the block.

7. Quantizer
============

For each coefficient the quantizer computes, for I and for Q alone,

  u = min(4095, floor(\|x\| · (256 + mant(F)) · 2^E))

which is \|x\|·S in units of 1/256 (a right shift for E < 0 truncates). The
code of a component with b bits (b ≥ 1) is its sign (1 for x < 0) in the
most significant bit and, below it, the magnitude index m (b − 1 bits):
the number of the level's thresholds t(b, 1) to t(b, 2^(b−1) − 1) that u
reaches (u ≥ t). A bin with b = 0 emits no code. The thresholds are
those of the Lloyd-Max quantizer with 2^b levels for a unit-variance
Gaussian, in units of 1/256, rounded to the nearest integer. They are
generated by ``model/lloyd_max.py``, which also writes the package
``rtl/tbaq_lm_pkg.sv``. The rounded values in that package are the
definition.

8. Output stream
================

Each block is sent as four header words and then the packed codes.
``code_last`` marks the block's last word.

=====  ===========  ==============================================================
Word   Bits         Content
=====  ===========  ==============================================================
0      31:16        Sync word 0xB10C
0      15:0         Block index since the last restart (reset or flush)
1      31:15        Budget used by the allocator (0 to 65,536)
1      8:0          Search index k
2      16:0         Code bits used, B(k)
3      4:0          Real segments r (1 to 16)
3      5            Block ended by a flush
3      6            A framing error was charged to the block (see below)
3      15:8         M, the block's largest eighths logarithm
=====  ===========  ==============================================================

Bits not listed are zero. A framing error is charged to the block that
the next pipeline advance belongs to when the error is raised, so an
early line start in mid-segment marks the block that it ends, and an
error raised on a block boundary marks the next block. An error that no
block has taken when a flush restarts the counts is dropped. The codes
follow in buffer order, segment 0
first. For each coefficient the packer appends, most significant bit
first: in segment 0 the bin's 16-bit map entry, then the I code and the
Q code of b bits each. Words are filled from bit 31 down, and the last
word of a block is padded with zeros. A block therefore holds
4 + ceil((4096 + B(k)) / 32) words. All 16 segments are sent, also for a
flushed block.

The packer can take a header word and a code word in one cycle into its
8-word FIFO, so headers never stall the quantizer. With ``code_ready``
high the input is never stalled.

9. Throughput
=============

With ``code_ready`` high and no zero fill or early line start, one
complex sample is accepted every ``clk`` cycle, sustained, at every
budget. The bench's sustained workload
measures it over at least 20 blocks at 8 bits in every bin.

10. Clocks, resets and modes
============================

The block has three clocks, asynchronous to each other in operation. The
next table gives their periods in each timing mode.

=======  =====  ==========  ===========  ===============  ==============
Clock    Port   Functional  Scan shift   Setup margin     Hold margin
=======  =====  ==========  ===========  ===============  ==============
Core     clk    8.333 ns    50 ns        0.25 ns          0.05 ns
Fabric   hclk   20 ns       50 ns        0.6 ns           0.05 ns
TAP      tck    50 ns       50 ns        1.5 ns           0.05 ns
=======  =====  ==========  ===========  ===============  ==============

Every crossing between the clocks is a two-flop synchronizer, a toggle
handshake whose data is held while the toggle is synchronized, or a
reset synchronizer. The constraints bound each crossing by the faster
clock's period.

The timing modes are ``func``, ``shift`` and ``mbist``. In ``shift`` the
tester drives all three clocks from one 20 MHz source, so they are
related. ``scan_en`` and ``test_mode`` are held at 0 in ``func`` and
``mbist`` and at 1 in ``shift``. In ``mbist`` the BIST owns every macro,
the core runs at 120 MHz and the TAP at 20 MHz.

``rst_n`` and ``trst_n`` are released through two-flop reset
synchronizers in their own domains, which ``test_mode`` bypasses so that
scan controls them. ``hresetn`` is used as delivered, because AHB-Lite
releases it synchronously to ``hclk`` and lets the master start a
transfer in the next cycle. The minimum lengths and the effects of each
reset are given in the interface document, Section 3.

11. Memories
============

All 15 macros are kit SRAMs, listed with their roles below.

===============================  ====================================  ==================
Instances                        Kit cell                              Role
===============================  ====================================  ==================
FFT_D128, FFT_D64, FFT_D32       RM_IHPSG13_2P_256x32_c2_bm_bist       FFT delays
POWER_0, POWER_1                 RM_IHPSG13_2P_256x32_c2_bm_bist       Power sums
MAP_0, MAP_1                     RM_IHPSG13_1P_256x16_c2_bm_bist       Bit and scale maps
BUF_0 to BUF_7                   RM_IHPSG13_1P_512x64_c2_bm_bist       Coefficient buffer
===============================  ====================================  ==================

Every macro sits in a wrapper (``tbaq_sram_*``) that holds the BIST
multiplexer on the logic side of its inputs and a capture flop on every
read port, with no logic between the macro's output and the flop. The
macro holds its output between reads, so the capture flop reloads every
cycle without an enable. A read issued in cycle c is therefore available
from the capture flop in cycle c + 2. The macros' own BIST pins are tied
inactive, ``A_DLY`` and ``B_DLY`` are tied high and the bit masks are
tied to all ones.

12. Test
========

The memory BIST and its TAP are specified in the BIST document
(``mbist.rst``). Full scan is inserted by the flow in 16 chains, balanced
within 5%, with a lockup latch wherever a chain passes between clock
domains. Clock gates with a test enable on ``scan_en`` gate each buffer
half and the allocator, and the BIST holds them open.
