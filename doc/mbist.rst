.. ======================================================================
.. mbist.rst
.. Test access port and memory BIST
.. ======================================================================

===================================
Tickhill-TBAQ test access and BIST
===================================

1. Design
=========

The test unit (``tbaq_test``) holds a 1149.1-style test access port on
``tck`` and a memory BIST on ``clk``. The BIST tests the interconnect and
the cells of all 15 SRAM macros through the BIST path of each SRAM
wrapper, which drives the same macro pins as the function. A run is
started by a command shifted into the TAP. It tests one selected macro or
all 15 in macro order, and leaves a pass vector for every macro and a line
map of the macro tested last. Both are read back through the TAP.

``tck`` and ``clk`` are asynchronous. The command crosses to ``clk`` by a
request and acknowledge handshake with the command held, and the results
cross to ``tck`` as held data that the TAP reads only while a
synchronized done flag is high (Section 4.2).

The macros are numbered as in the next table. The number is the macro's
bit in the pass vector and its code in a command.

========  ==============  ===========  =============  =============  ==========
Number    Macro           Kind         Words x bits   Address lines  Data lines
========  ==============  ===========  =============  =============  ==========
0         FFT_D128        two-port     256 x 32       8              32
1         FFT_D64         two-port     256 x 32       8              32
2         FFT_D32         two-port     256 x 32       8              32
3         POWER_0         two-port     256 x 32       8              32
4         POWER_1         two-port     256 x 32       8              32
5         MAP_0           single-port  256 x 16       8              16
6         MAP_1           single-port  256 x 16       8              16
7 to 14   BUF_0 to BUF_7  single-port  512 x 64       9              64
========  ==============  ===========  =============  =============  ==========

2. Test access port
===================

2.1 Controller
--------------

The controller is the 16-state 1149.1 state machine, clocked on the
rising edge of ``tck``. It enters Test-Logic-Reset after five ``tck``
cycles with ``tms`` high, and asynchronously while the synchronized TAP
reset ``rst_tap_n`` is low. ``tdi`` and ``tms`` are sampled on the rising
edge. ``tdo`` is driven from a register that changes on the falling edge
of ``tck``. It carries bit 0 of the instruction or data shift register in
Shift-IR and Shift-DR and is low in every other state.

A register is captured on the rising edge that leaves Capture-IR or
Capture-DR, is shifted toward ``tdo`` on every rising edge in Shift-IR or
Shift-DR, and is updated on the rising edge that leaves Update-IR or
Update-DR. Bit 0 of every register is shifted out first.

2.2 Instructions
----------------

The instruction register is 4 bits long. Capture-IR loads ``0001``, and
Test-Logic-Reset loads IDCODE. The instructions are listed in the next
table. Every code not listed selects BYPASS.

============  ======  ==========  ===============================================
Instruction   Code    DR length   Register
============  ======  ==========  ===============================================
IDCODE        0010    32          Device identification, captures 0x17BAA001
MBIST_CMD     1000    7           BIST command (Section 3)
MBIST_STATUS  1001    324         BIST status, pass vector and line map (Section 4)
BYPASS        1111    1           Captures 0
============  ======  ==========  ===============================================

The IDCODE value holds version 1 in bits 31:28, part number 0x7BAA in bits
27:12, a manufacturer field of zero in bits 11:1 and the mandatory 1 in
bit 0.

3. Commands
===========

3.1 MBIST_CMD register
----------------------

The MBIST_CMD register is 7 bits long. Its fields are given in the next
table.

=====  ============  ==============================================================
Bits   Field         Meaning
=====  ============  ==============================================================
3:0    macro         Macro number (0 to 14) of a single-macro run
4      all           1 runs all 15 macros in turn, 0 runs the macro in bits 3:0
5      stop          With all = 1, the run ends after the first macro that fails
6      start         1 starts a run at Update-DR, 0 only loads bits 5:0
=====  ============  ==============================================================

Capture-DR loads the held command in bits 5:0 and the handshake-pending
flag (MBIST_STATUS bit 2) in bit 6, so the command can be read back.

3.2 Starting a run
------------------

At Update-DR the TAP takes bits 5:0 as the held command. When start is
1, it also copies them into the request register, which only a later
start changes, and raises a request to ``clk``. The request register is
the command that crosses to the core. The core acknowledges the request
and starts the run in the same ``clk`` cycle. The TAP drops its request
when it sees the acknowledge, and the handshake is complete when the core
has dropped the acknowledge and the TAP has seen it low. The handshake
takes at most 8 ``tck`` cycles from Update-DR at the stated clock rates,
and MBIST_STATUS bit 2 is high meanwhile.

An Update-DR of MBIST_CMD is ignored, held command included, while the
previous handshake is pending (MBIST_STATUS bit 2 high). An Update-DR
with start at 1, all at 0 and macro 15 names no macro and is ignored in
the same way. In both cases no request is raised, and a following
Capture-DR reads the earlier held command. A command with start at 0 is
always loaded, macro 15 included.

A request that reaches the core while a run is in progress is
acknowledged and discarded, and the run in progress continues.

To start one macro, shift ``1000`` into the instruction register and then
``0b1_0_0_mmmm`` (start, stop, all, macro) into MBIST_CMD. To start all
15, shift ``0b1_0_1_0000``, or ``0b1_1_1_0000`` to stop at the first
failing macro.

4. Status and results
=====================

4.1 MBIST_STATUS register
-------------------------

MBIST_STATUS is a capture-only register of 324 bits. Shifted-in data is
discarded. Its layout is given in the next table.

=======  =============  ==================================================================
Bits     Field          Meaning
=======  =============  ==================================================================
0        busy           A run is in progress (``bist_active``, synchronized)
1        done           A run has finished and the results below are valid
2        pending        A command handshake is in progress
3        (zero)
7:4      macro          Number of the macro tested last
22:8     pass           Bit 8 + m is 1 when macro m was tested in the last run and passed
23       march A        March C- through port A found a mismatch
24       march B        March C- through port B found a mismatch (two-port macros)
25       cross          The cross-port pass found a mismatch (two-port macros)
26       stopped        The run ended early at a failing macro (stop = 1)
31:27    (zero)
177:32   line map A     Port A section of the line map (Section 5)
323:178  line map B     Port B section of the line map (Section 5)
=======  =============  ==================================================================

Bits 7:4 and 323:8 refer to the last run and read as zero while done is
low. A macro passes when every read of its test returned the expected
word. The per-macro results (bits 7:4 and 23 to 323) belong to the macro
tested last, which in a run of all macros is BUF_7, or the first failing
macro when stop is set.

4.2 Polling and the clock crossing
----------------------------------

busy, done and the acknowledge each cross from ``clk`` to ``tck`` through
a two-flop synchronizer. The core clears done and raises busy when it
accepts a request, and at the end of the run it drops busy and raises
done together. The result registers change only while a run is in
progress and at a core reset. Capture-DR of MBIST_STATUS loads them only while the
synchronized done flag is high and no handshake is pending, and loads
zeros otherwise, so a captured line map is never taken while it changes.

A run is therefore polled by repeated captures of MBIST_STATUS until bit 1
is high. Bit 1 stays low from the Update-DR that starts a run until the
run has finished, so a capture directly after the start never reads the
results of an earlier run. A capture that reads only the first 32 bits
may leave Shift-DR early.

5. Line map
===========

5.1 Layout
----------

The line map holds one 2-bit field for every line of the macro tested
last. Each port has a section of 73 fields, 9 address fields followed by
64 data fields. Field f of port A lies in MBIST_STATUS bits 32 + 2f + 1
and 32 + 2f, and field f of port B in bits 178 + 2f + 1 and 178 + 2f.

The assignment of fields to lines depends on the kind of macro, as the
next table shows. Fields without a line read as zero, and so does the
whole port B section of a single-port macro.

===========  ===============  ==========================================================
Kind         Fields           Lines
===========  ===============  ==========================================================
Two-port     0 to 7           Address lines ADDR[0] to ADDR[7] of the port
             8                No line
             9 to 40          Data input lines DIN[0] to DIN[31] of the port
             41 to 72         Data output lines DOUT[0] to DOUT[31] of the port
Single-port  0 to 7 (8)       Address lines ADDR[0] to ADDR[7] (ADDR[8] for 512x64)
             9 to 9 + w − 1   Data line i in field 9 + i, i = 0 to w − 1 (w = 16 or 64)
===========  ===============  ==========================================================

A single-port macro has one data input and one data output line for each
bit, and a fault on either gives the same reads. Field 9 + i therefore
stands for both lines of bit i.

5.2 Field codes
---------------

The codes are given in the next table.

=====  ====================  ====================
Code   Address field         Data field
=====  ====================  ====================
00     No fault found        No fault found
01     Stuck                 Stuck at 0
10     (not used)            Stuck at 1
11     Shorted               Shorted
=====  ====================  ====================

The stuck value of an address line cannot be told from reads (IMDA
interconnect maximal diagnosis, Section X), so an address line is
reported as stuck without a value. A shorted line is reported without its
partner, which is not stored.

6. Test sequence
================

6.1 Sequence per macro
----------------------

Each port of a two-port macro is tested alone, writing and reading
through itself, by the interconnect test and then March C-. A cross-port
pass then writes through port A and reads through port B. A single-port
macro has the interconnect test and March C- through its one port. The
passes of each kind of macro are listed in the next table in the order
in which they run.

===========  =========================================================================
Kind         Passes
===========  =========================================================================
Two-port     Interconnect A, March C- A, interconnect B, March C- B, cross-port A to B
Single-port  Interconnect, March C-
===========  =========================================================================

Every operation is one ``clk`` cycle, and operations follow each other
without gaps within a macro.

6.2 Interconnect test
---------------------

The interconnect test follows IMDA interconnect maximal diagnosis,
Sections VIII to X, in a non-adaptive form. Each step is a fixed list of
write and read pairs, and the diagnosis is made from the reads alone.
With n address lines and w data lines, all-ones means all n (or w) lines
at 1, e\ :sub:`k` is the word with only line k at 1, and C(t) is the
w-bit word made of the byte {~t[3:0], t[3:0]} repeated. During a read the
data lines carry the word of the preceding write, so that a short between
an address and a data line gives the same address in the write and the
read. The operations are listed in the next table.

=====  ============================  =============================================  ========
Step   Address                       Operation                                      Ops
=====  ============================  =============================================  ========
1.1    all-zero                      Write all-zero, read                           2
1.2    all-zero                      Write all-ones, read                           2
1.3    all-ones                      Write all-ones, read                           2
2a     ~e\ :sub:`k`, k = 0 to n−1    Write all-ones, read                           2n
2b     all-ones                      Write ~e\ :sub:`i`, read, i = 0 to w−1         2w
3.0    all-ones                      Write C(0)                                     1
3a     ~e\ :sub:`k`, then all-ones   Write C(k+1) to ~e\ :sub:`k`, read all-ones,   2n
                                     k = 0 to n−1
3b     ~e\ :sub:`k`, k = 0 to n−1    Read, expecting C(k+1)                         n
=====  ============================  =============================================  ========

The test takes 2w + 5n + 7 operations. Step 2 of the reference walks a
zero over the address lines and the data lines together. Here the two
walks are separate (2a and 2b), so that a short between ADDR[k] and DIN[k]
is not hidden by both lines being driven low at once.

6.3 March C-
------------

March C- runs over all N words of the macro through the port under test
as {⇕(w0); ⇑(r0, w1); ⇑(r1, w0); ⇓(r0, w1); ⇓(r1, w0); ⇕(r0)}, with
all-zero and all-ones words and ⇕ taken upward. It takes 10N operations.

6.4 Cross-port pass
-------------------

The cross-port pass repeats steps 1.1 to 1.3 and 2b with every write
through port A and every read through port B at the same address. Port
B's data input lines are held at all-ones in this pass. It takes 2w + 6
operations.

6.5 Cycle counts
----------------

A macro takes its operations plus 8 cycles, for setup and to drain the
read pipeline. A run takes the sum over its macros plus 3 cycles, and
``bist_active`` is high for exactly that time. The figures are given in
the next table.

=================  ==================================  ==========  ===========
Kind               Operations                          Cycles      Time at
                                                                   120 MHz
=================  ==================================  ==========  ===========
Two-port 256x32    2 x 111 + 2 x 2,560 + 70 = 5,412    5,420       45.2 us
Single 256x16      79 + 2,560 = 2,639                  2,647       22.1 us
Single 512x64      180 + 5,120 = 5,300                 5,308       44.2 us
All 15 macros                                          74,861      623.8 us
=================  ==================================  ==========  ===========

A single-macro run takes its macro's cycles plus 3.

7. Diagnosis
============

7.1 Rules
---------

The line codes of a port are derived from its interconnect test as
follows. Each data rule is applied per line, and a line that meets a
stuck rule is not also reported as shorted.

- A data line that reads 1 in step 1.1 is stuck at 1.
- A data line that reads 0 in step 1.3 is stuck at 0.
- A data line that reads 0 in step 1.2 and 1 in step 1.3 is shorted to an
  address line (set D\ :sub:`AS` of the reference).
- A read in step 2a at ~e\ :sub:`k` that returns 0 on a line of
  D\ :sub:`AS` marks ADDR[k] as shorted.
- A read in step 2b with the zero on line i that returns 0 on another
  line j, where neither line is stuck and j is not in D\ :sub:`AS`, marks
  lines i and j as shorted.
- A read of the all-ones address in step 3a that returns C(k+1), just
  written to ~e\ :sub:`k`, marks ADDR[k] as stuck.
- A read in step 3b at ~e\ :sub:`k` that does not return C(k+1) marks
  ADDR[k] as shorted, and when it returns C(l+1) for another line l, marks
  ADDR[l] as shorted too.

Step 3 results are used only when no read of steps 1 and 2 of the same
pass was in error. Under a fault on a data line the step 3 reads carry
that fault, and the reference (Section VI, Observation 1) diagnoses the
address lines only through fault-free data lines.

For a two-port macro each port's data results are then split between its
input and output lines by the cross-port pass. A data line i reported by
the pass through port A is charged to DIN[i] of port A when any read of
the cross-port pass was in error on bit i, and to DOUT[i] of port A
otherwise. A data line i reported by the pass through port B is charged
to DOUT[i] of port B when the cross-port pass was in error on bit i, and
to DIN[i] of port B otherwise. The cross-port pass only splits lines that
a port's own pass has reported.

7.2 What is diagnosed
---------------------

Shorts are taken to be of the wired-AND type, as in the reference
(Section IV). A single fault of any of the following kinds is reported on
the right line or lines with the right code, and the macro's pass bit
is 0:

- an address line of either port stuck at 0 or at 1 (code 01)
- two address lines of one port shorted together (code 11 on both)
- a data input or data output line stuck at 0 or at 1 (code 01 or 10 on
  that line, DIN or DOUT told apart on two-port macros)
- two data input lines, or two data output lines, of one port shorted
  together (code 11 on both)
- an address line shorted to a data input line of the same port (code 11
  on both)

7.3 What is not diagnosed
-------------------------

The following are detected, in that the pass bit is 0, but may be
reported on the wrong lines or with the wrong code:

- Multiple faults. A data line fault suppresses the address line
  diagnosis of step 3 in that port (masking), so an address fault that
  comes with a data fault is not reported. A stuck line in a short is
  reported as stuck, as the reference also does (Section IV). With faults
  on both ports of one data bit, the DIN and DOUT split is not defined.
- Shorts of three or more lines, and wired-OR shorts.
- Shorts between lines of different ports, between a data input and a data
  output line, and between an address line and a data output line.
- Faults inside the array, which March C- detects without a line code
  (MBIST_STATUS bits 23 and 24).

Open lines behave as stuck at the value that the floating input settles
to, and are reported as such.

8. Effect on the design
=======================

8.1 Macro access
----------------

``bist_active`` rises in the ``clk`` cycle after the core accepts the
request and stays high until the run has finished. While it is high,
every SRAM wrapper takes its macro pins from the BIST bus and the
datapath units are held clear. ``smp_ready`` is low from the cycle after
it rises to the cycle after it falls. When it falls, the datapath starts
again from its reset state. The header's block index restarts at 0, and
BLOCK_COUNT, WATER_LEVEL, BITS_USED and the applied settings are kept. The contents of every tested
macro are undefined after a run.

Only the macro under test, and only its port in use, has its enable
high, and only in a cycle that carries an operation. Every other
``bist_a_men`` and ``bist_b_men`` bit stays low. A write drives men and
wen high and ren low, and a read drives men and ren high and wen low.
The shared address and data buses drive every macro, and each macro uses
their low bits. A read issued with its address in cycle c is taken from
the wrapper's capture flop in cycle c + 2, selected and registered at the
end of that cycle, and compared in cycle c + 3.

The selection is made next to the macros. Each region (the FFT row, the
power macros, the maps, buffer half 0 and buffer half 1) has one read-data
register as wide as its widest port, loaded every cycle with the OR of its
ports' capture flops, each gated by a select bit. The BIST drives one
select bit for each port, high only for the port under test and only for
a read in flight, so every other region's register reads zero. The
compare takes the register of the region that holds the macro under
test, so a fault in another region's register is never charged to that
macro. Only these five words, 208 bits in all, return to the compare
logic. The compare's part of this rule is proved: with the macro under
test held, any value in any cycle on the other regions' words leaves every
output of the compare logic unchanged (``make formal-region``, review
R24).

8.2 Resets
----------

``rst_core_n`` clears the BIST. A run in progress is abandoned,
``bist_active`` falls and done reads 0. The fall of ``rst_n`` also clears
the synchronized busy, done and acknowledge flags on the ``tck`` side at
once, through a ``tck`` reset synchronizer of its own, so a capture of
MBIST_STATUS at a core reset loads either the results whole or zeros.
Only a fall of ``rst_n`` within the skew between the two reset trees
of the capturing ``tck`` edge, well under 1 ns, can load part of each. A request that reaches the core
while it is in reset or in the first cycles after the release is
acknowledged and discarded, so a command in flight at a core reset never
starts a run later.

``rst_tap_n`` follows the fall of ``trst_n`` at once. It resets the TAP,
clears the held command and lowers the request. It does not clear the
request register, so a request that the core takes after the TAP reset
runs the command that was shifted in. A run in progress finishes and its
results can be read afterwards.

The core takes a request once its synchronizer has sampled it high, even
when the request has been lowered since. The request reaches the
synchronizer at most 8.333 ns after the rising ``tck`` edge that leaves
Update-DR, and a request held there for a whole ``clk`` cycle is always
sampled high. The outcome therefore depends on the time t from that edge
to the fall of ``trst_n``, as the next table shows.

=====================  =========================================================
t                      Outcome
=====================  =========================================================
Below 0                No request is raised and the command is dropped
0 to 16.7 ns           The command runs as shifted in, or is dropped
16.7 ns and above      The command runs as shifted in
=====================  =========================================================

A request taken in this way is treated like any other, so it is
discarded while a run is in progress (Section 3.2) or while the core is
in reset (see above). A run never tests a macro other than the commanded
one. In RTL simulation, which has no wire delay, the command runs
exactly when a rising edge of ``clk`` lies after the Update-DR edge and
before the fall of ``trst_n``, so the outcome changes once, from dropped
to run, as t rises.

After the TAP reset, MBIST_STATUS bit 2 reads 0 at once. The core has
taken or dropped the request, and lowered its acknowledge, within
41.7 ns of the fall of ``trst_n``. This is less than the minimum length
of ``trst_n`` (100 ns), so the next command never meets a request still
in flight.
