.. ======================================================================
.. design_review.rst
.. Review findings and the tests that cover them
.. ======================================================================

===========================
Tickhill-TBAQ design review
===========================

1. Findings
===========

The plan was reviewed before design work against the requirements alone,
by working concrete cases through it. A second set of cases was later
found by reading the plan and the requirements, with nothing run. Each
finding that held is listed below with its failing case, its severity,
the change made, and the test or run that covers it. Bench runs are named
as in ``design.json``. The status column gives the result at the commit
named in Section 2.

.. list-table:: Review findings
   :header-rows: 1
   :widths: 5 30 7 30 20 8

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - Samples stop mid-block and a flush is written. The last segment's
       outputs need 255 + p more advances, which never come, so the block
       is never allocated or sent and flush done never rises.
     - High
     - A flush acts at once, zero-fills to the block end, and advances
       with zeros until the block's last output has left
       (specification Section 2.3).
     - Bench run ``flush`` (partial block, exact 4,096 samples, no
       samples, two flushes back to back)
     - Passes
   * - R2
     - At 8 bits everywhere, four header words stall the quantizer four
       cycles a block, the reader drifts and the 768-cycle window breaks
       near block 16.
     - Medium
     - The packer takes a header word and a code word in one cycle into
       its 8-word FIFO (specification Section 8).
     - Bench run ``workload`` (21 blocks, ``samples_per_cycle`` 1.0000)
       and the window assertion in ``tbaq_buffer``
     - Passes
   * - R3
     - A block flushed at r = 1 is normalized as if 16 segments were real,
       so a third of its coefficients saturate.
     - Medium
     - The scale uses log2 P − log2(r/16) (specification Section 6.3).
     - Bench run ``flush`` (r = 1 and r = 4) against the model
     - Passes
   * - R4
     - A 5,616-sample line leaves 240 samples of its last segment, which
       are padded only when the next line starts, with a stall and a false
       framing error on every line.
     - Medium
     - Line length register, zero fill right after a line's last sample,
       framing error only for an early line start (Section 2.2).
     - Bench run ``framing_stalls`` (line lengths 1,000 and 1,500)
     - Passes
   * - R5
     - An absolute water-level range misses either a budget of 65,536 at
       low power or a budget below 8,192 at full scale.
     - Medium
     - The level is anchored to the block's largest log2 P
       (Section 6.2).
     - Bench run ``budgets`` (0, 4,096, 65,536 at full scale and at
       σ = 20 LSB)
     - Passes
   * - R6
     - With ``code_ready`` low, an early line start zero-fills past the
       interlock into a macro that the reader has not read.
     - High
     - Every advance, zero fill included, waits on the interlock
       (Section 5.3).
     - Bench run ``framing_stalls`` (long ``code_ready`` stalls, early
       line starts and a flush)
     - Passes
   * - R7
     - ``hresetn`` is released while ``rst_n`` is held, the configuration
       handshake is aborted, and the core later runs disabled while the
       registers show it enabled, or keeps an old budget.
     - High
     - Either side leaving reset makes the core request a full copy and
       stay disabled until it has one, and settings read back from the
       core (interface Section 2.1).
     - Bench runs ``resets`` and ``reset_sweep`` (each reset alone,
       swept over a transfer, both boot orders)
     - Passes
   * - R8
     - With port A writing and port B reading, a stuck ``A_ADDR[3]`` is
       charged to data lines, and ``A_ADDR[k]`` and ``B_ADDR[k]`` faults
       give the same report.
     - High
     - Each port is tested alone, a cross-port pass separates input from
       output data lines, results are kept per port, and address lines
       are reported as stuck or shorted (BIST section).
     - Bench run ``mbist_diag`` (19 injected faults on FFT_D128, MAP_1
       and BUF_3)
     - Passes
   * - R9
     - A two-flop release of ``hresetn`` keeps the slave in reset in the
       cycle after release, and the master's first write is lost.
     - Medium
     - ``hresetn`` is used as delivered and timed against ``hclk``.
       ``trst_n`` keeps its synchronizer and the idle cycles are stated
       (interface Section 3).
     - Bench run ``resets`` (AHB access in the first cycle, TAP access
       at the first allowed cycle)
     - Passes
   * - R10
     - A west column of two-port macros beside two buffer columns needs
       2,332 um against a 2,281 um core, and no buffer pin channel can
       leave upright.
     - High
     - South row of FFT macros, buffer block west and centre with a west
       upright channel, east strip for power, maps and control.
     - ``scripts/check_floorplan.tcl`` before placement, first global
       route (``runs/groute_1.rst``)
     - Fails: the arrangement fits by 46 um,
       but the first global route overflows
       (27,666) over the buffer and power
       macros
   * - R11
     - Back edges of back-to-back buffer macros were over 200 um from any
       site, and the corner macro by the keep-out 160 um.
     - High
     - Back channels of at least 40 um, no buffer macro by the keep-out,
       spare clusters placed from the channel geometry, and a strip of a
       halo and two rows behind every macro on the north or south core
       edge that is too tall for a cluster to reach across (R27).
     - ``scripts/check_spares.tcl`` on every placed database
     - Passes on the final database of signoff_16: worst point
       149.2 um from a cluster, 158 clusters, after the spare-reach ECO
       moved one member (R53, ``runs/signoff_16.rst``). signoff_10's and
       signoff_13's final databases missed by 0.4 um
   * - R12
     - A 40 um pin channel between two 784 um buffer macros was 89% full
       with capture flops, multiplexers and one tie cell a pin.
     - Medium
     - Pin channels of at least 80 um, BIST multiplexers at the logic
       side, one tie cell for at most eight pins.
     - Density map of the first placement (``runs/place_1.rst``)
     - 46 to 62% in every channel
   * - R13
     - The kit's density deck holds the block to the global TopMetal2
       minimum, which only the chip can meet.
     - Medium
     - Listed as pending with its figure. A script confirms the GDS holds
       no TopMetal2 (``scripts/check_no_topmetal2.py``).
     - First full sign-off run with density
     - Open: on the trial run signoff_1 TM2.c was not the only density
       item; with region fill on Metal2 and Metal3 (R36) the kit's density
       deck reports TM2.c alone on the same layout (fill_3,
       ``runs/droute_3.rst``, Section 5), and it is the one open item of
       the full sign-offs of signoff_16 and signoff_17
       (``runs/signoff_17.rst``, Section 5)
   * - R14
     - The 512x64 read path keeps about 0.9 ns at the slow corner, and
       about 900 macro inputs need 0.85 to 1.05 ns of hold.
     - Medium
     - Capture flop at every read port with nothing between, macro clocks
       about 0.5 ns early, falling-edge launch or hold buffers.
     - Placed timing at both corners, then clock tree timing
     - Hold met after the clock tree
   * - R15
     - A line map for every macro would take about 2,000 flops, and ties
       and spares were not counted.
     - Low
     - One line map for the macro last tested plus a pass vector, ties and
       spares counted in the outline.
     - First synthesis report by unit (``runs/synth_cells.rst``)
     - Measured
   * - R16
     - Line length 1,000 is changed to 1,500 between lines. Applied at the
       next block boundary, it splits the next line at sample 1,000.
     - Medium
     - A new line length is taken when the next line start is accepted
       (Section 2.2).
     - Bench run ``framing_stalls`` (length change in mid-block)
     - Passes
   * - R17
     - After a flush of block 0 the next block is again block 0 and, with
       the half taken from the block count, overwrites the flushed block
       before it is read.
     - High
     - Buffer, power and map selects toggle after every completed block
       and are never restarted by a flush (Sections 4, 5.1).
     - Bench run ``flush`` (samples right after a flush)
     - Passes
   * - R18
     - A full-scale tone over weak noise at a budget of 65,536 leaves 255
       bins at 4 bits, because eight iterations reach only 15.875 octaves
       below the strongest bin.
     - Medium
     - Nine iterations with k from 0 to 511 (Section 6.2), 738 cycles of
       the 768 at 8 lanes.
     - Bench run ``tone``
     - Passes
   * - R19
     - After a reset of ``rst_n`` alone in mid-line, or a line of 1,001
       samples at length 1,000, samples arrive with no line open and the
       plan defines no handling.
     - Medium
     - With no line open, samples without a line start are accepted and
       discarded with a framing error (Section 2.2).
     - Bench runs ``framing_stalls`` and ``resets``
     - Passes
   * - R20
     - A flush with no block outstanding has no ``code_last`` to raise
       flush done with, so software waiting for it hangs.
     - Medium
     - Flush done is raised at once when no block is outstanding
       (Section 2.3).
     - Bench run ``flush`` (flush with no samples, second flush)
     - Passes
   * - R21
     - In scan capture all three clocks pulse together, and an ``hclk``
       flop launching handshake data into a ``clk`` flop can race through
       within the clock skew. No timing mode checks this.
     - Medium
     - Capture pulses one clock port at a time, stated in the integration
       notes as a pattern-generation constraint.
     - Integration notes, Section 4
     - Stated
   * - R22
     - The first global route overflows 27,666 times, over buffer rows 2
       to 4 and over POWER_0 and POWER_1. Upright traffic between the FFT
       channel, channels A and B and the east strip has only the two
       104 um upright channels, the BIST brings the read data of all 15
       macros to one place, and the power macros span the east strip.
     - High
     - Regional BIST read-data registers (R23), a registered read word for
       each buffer half (R24), one east upright channel and an upright
       path beside the power macros (R25), edge strips behind the FFT row
       and the north buffer row (R26), and back channels and edge strips
       blocked while the logic is placed (R27), then the power macros
       level with the buffer channels and a centre channel (R28), and the
       gather registers held in their own channels (R29), and the
       buffer trees built on the finished placement (R30). The overflow
       fell from 27,666 to 121 (groute_26) and to none (groute_49).
     - Global routes groute_4 to groute_49 (``runs/groute_4.rst``,
       ``runs/groute_15.rst``, ``runs/groute_24.rst``,
       ``runs/groute_36.rst``)
     - Global route passes (groute_49, groute_52); the detailed route of
       groute_49 ended with one short (droute_1, ``runs/droute_1.rst``)
   * - R23
     - The compare stage selected the macro under test from 1,120 bits of
       capture flops in one place, so 64 bits of every buffer macro
       crossed the buffer block.
     - High
     - Five regional read-data registers (FFT row, power macros, maps,
       each buffer half) load the OR of their ports' capture flops, each
       gated by a select that is high only for the port under test and a
       read in flight. 208 bits return (BIST description, Section 8.1).
     - Bench runs ``mbist`` and ``mbist_diag``, and the RTL assertion that
       no port is selected without a read in flight
     - Passes
   * - R24
     - A stuck bit in one region's register would be reported as a line
       fault of every macro, because the compare took the OR of all five
       registers.
     - Low
     - The compare takes only the register of the region that holds the
       macro under test.
     - Proof ``make formal-region`` (``tests/formal/mbist_region_miter.sv``):
       two copies of the compare logic, the macro under test held, every
       bit of the other regions' registers free to differ in every cycle;
       SymbiYosys (abc pdr) proves every output of the two copies equal in
       every cycle after reset. The same proof finds a counterexample on a
       copy that takes the OR of all five registers and on one that
       compares BUF_3 against buffer half 1. No bench run forces a regional
       register; the proof covers the compare logic, not the wiring of the
       gather registers in ``rtl/tbaq.sv``
     - Passes
   * - R25
     - The buffer reader selected its word from the capture flops of all
       eight macros at the prefetch FIFO in channel B, so 4 x 48 bits of
       half 0 crossed buffer rows 2 and 3.
     - High
     - Each half selects its word into a register of its own, one cycle
       before the push. The reservation count already covers the cycle.
     - Bench run ``workload`` (samples_per_cycle 1.0000) and the window
       assertion
     - Passes
   * - R26
     - Moving the west channel east does not add upright capacity, since
       the passages across a buffer row sum to the core width less two
       buffer columns, the halo gap and a two-port macro. All traffic of
       the east strip also shares the one east channel while the power
       macros stand on the core's east edge.
     - High
     - The power macros stand 60 um from the east edge, so the strip's own
       upright traffic has a path, and the east channel keeps the rest.
       Demand is cut by R23, R25 and R27. An 80 um routing channel without
       cells beside the buffer block, and registers held beside it, were
       tried and did not lower the overflow (groute_11 and groute_12).
     - Global routes groute_6 to groute_12
     - Open
   * - R27
     - A 30 um strip behind the maps costs the quantizer channel 34 um for
       no gain in spare-cell reach, and the placer fills back channels and
       edge strips with logic that can reach its neighbours only across a
       macro.
     - Medium
     - The maps stay flush with the north edge, the strips are a halo and
       two rows deep, and back channels and strips are blocked while the
       logic is placed and opened for the spare cells.
     - Floorplan check, spare-cell check, placement picture
       ``runs/place_6.png``
     - Passes
   * - R28
     - With the power macros level with buffer rows 1 and 3, the east strip
       was closed beside those rows, nets of the west column reached the
       east passages only through the 20 um gap, and the global router saw
       no Metal5 over any macro, so nothing ran east to west over them as
       the plan intends (architecture, Section 8).
     - High
     - Power macros level with channels A and B, an 80 um channel between
       the buffer columns, channels A and B of at least 200 and 160 um
       (the FFT channel sized at 0.60, since it never overflows),
       TopMetal1 in the global router's range at no capacity, and the back
       channels blocked while the clock tree is built.
     - ``make grt-probe`` (fails with Metal5 on top, passes with the
       flow's range), floorplan check, global routes groute_15 to
       groute_35 (``runs/groute_15.rst``, ``runs/groute_24.rst``)
     - Global route passes with R29 and R30 (groute_49)
   * - R29
     - Each half's BIST gather register and the compare stood in the
       centre channel's free rows beside the macros between channels A and
       B, outside the channels whose read data they take, so all 256
       read-data nets of a half ran along one macro edge of the channel
       and climbed over the macro to reach them.
     - High
     - The 64 gather registers of each half are held in the middle of
       their own channel at the centre channel during global placement
       and legalized with the rest (``flow/place.tcl``).
     - Global routes groute_24 to groute_26 (``runs/groute_24.rst``):
       546 overflows to 205 with the registers held, 121 with the taller
       channels and Metal5 at 0.05; held towards the middle of the block
       instead, 143 (groute_34)
     - Global route passes with R30 (groute_49)
   * - R30
     - The timing-driven placement kept a design repair made before the
       cells had spread, so buffer trees and the BIST multiplexers of the
       buffer macros' address and write-data pins stood in the other
       buffer half, and 21 of the overflowing nets were such buffers. The
       clock-tree repair also strung up to 44 single-fanout buffers on one
       path.
     - High
     - The placer's repairs stay virtual and the design repair builds every
       tree on the finished placement, each macro input's sole driver is
       moved beside its pin before that repair, and chains of four or more
       rebuffer cells are removed after each setup repair
       (``flow/place.tcl``, ``flow/load.tcl``).
     - Global routes groute_44 to groute_47 (``runs/groute_36.rst``): 121
       overflows to 41, then 18 with the drivers moved, and none with
       Metal2 and Metal3 at 0.3 and 0.2 (groute_49)
     - Global route passes (groute_49). On its route the stage removed
       158 rebuffer cells and met setup but for one net that the design
       repair leaves unbuffered (-1.226 ns, ``runs/groute_36.rst``)

   * - R31
     - The clock stage hung each SRAM's clock pins on the tree net of best
       arrival among every tree that carries clk. power_1 and map_1, which
       the RTL clocks from clk, were fed from the allocator's gated tree,
       so they saw edges only while that gate was open.
     - High
     - A macro's early clock buffer takes its source only among nets
       reached from the macro's original clock net through buffers
       (``flow/cts.tcl``).
     - Sign-off ``equiv`` and ``gatesim`` on the final netlist
       (``runs/droute_1.rst``, signoff_1: three macro clock pins differ,
       ten of eleven bench runs fail)
     - Passes: equiv and gatesim pass on signoff_4's final netlist
       (``runs/droute_4.rst``, Section 5)
   * - R32
     - The route stage repaired slew and capacitance on the global-route
       estimate, which put nets over 50 fF at 0.73 of their extracted wire
       capacitance; 93 nets came out over their limits after detailed
       routing, with most of the 308 setup misses behind them.
     - High
     - The route stage's design repair keeps 30% margin on slew and
       capacitance; an ECO on the routed database buffers what is left,
       then repairs hold, each pass from a fresh extraction, and puts
       antenna diodes where the detailed route broke a ratio
       (``flow/groute.tcl``, ``flow/eco.tcl``).
     - Detailed route and extraction (``runs/droute_1.rst``), sign-off
       electrical check (signoff_4, ``runs/droute_4.rst``, Section 5)
     - Open: signoff_4 has 72 slew and 36 capacitance pins over at the
       slow corner; the margin was taken against an estimate whose Metal5
       capacitance was wrong (R37)
   * - R33
     - In scan shift the D inputs keep their setup and hold checks, since
       the kit's Liberty gives them no condition on SCE, so the crossings
       into the synchronizers read as hold misses of up to 2.1 ns; the
       scan outputs had no output delay in func and mbist.
     - Medium
     - The shift constraints disable the D checks of the scan flops and
       hold both resets inactive; the func constraints give the scan
       outputs the codes' budget with their false path
       (``constraints/tbaq_shift.sdc``, ``constraints/tbaq_func.sdc``).
     - Sign-off timing checks on the routed groute_49 (signoff_2,
       ``runs/droute_1.rst``)
     - Passes: constrained and exceptions pass, and the shift-mode hold
       misses are only the scan-input ones that func has too
   * - R34
     - The core reset reached its 987 registers through eight levels of
       sg13g2_buf_1 that the design repair built, and its release missed
       recovery by 0.478 ns at 68 registers after extraction, where the
       estimate had shown +1.309 ns.
     - High
     - The route stage makes every buffer of both reset trees at least a
       sg13g2_buf_4 (``size_reset_trees``, ``flow/load.tcl``).
     - Probe on groute_52 with the estimate scaled to extraction, then
       the route stage of groute_53 (``runs/droute_3.rst``, Section 2)
     - Passes: no recovery path among signoff_4's misses
       (``runs/droute_4.rst``, Section 5)
   * - R35
     - The tree builder left 36 flip-flops on branch nets that also feed
       the next level's buffers, up to 599 um from the driver; one of them
       read 206.98 ps of clock slew at the typical corner against 150.
     - Medium
     - The clock stage gives each such flip-flop a leaf buffer of the
       tree's leaf size beside it (``flow/cts.tcl``).
     - Clock stage of groute_53 (``runs/droute_3.rst``, Section 3) and
       sign-off clocks check (signoff_4)
     - Passes for the flip-flop named; signoff_4 finds another clock pin,
       ``u_alloc.ring[0][855]_reg/CLK``, at 172.9 ps against 150 (open)
   * - R36
     - Square fill on fixed grids left Metal2 and Metal3 under their 35%
       minimum, since the routing leaves few gaps of 1.84 um in both
       directions; shifted grids added about half a point.
     - High
     - Metal2 and Metal3 are filled by region, cut at 5 um and opened at
       1 um (``flow/fill.py``).
     - Kit density deck on final_1's layout refilled (fill_3,
       ``runs/droute_3.rst``, Section 5)
     - Passes: TM2.c is the only item of signoff_4's drc check
       (``runs/droute_4.rst``, Section 5)

   * - R37
     - The global-route estimate took Metal5 at the kit flow platform's
       0.086 fF/um where extraction reads 0.200, so long nets over the
       macros, which run on Metal5, read 1.7 times too low and the route
       stage left them unrepaired: up to 0.762 pF on a sg13g2_sdfrbpq_1
       output after the ECO, and setup -4.092 ns at sign-off.
     - High
     - ``flow/rc.tcl`` takes the per-layer capacitance that
       ``scripts/fit_layer_cap.py`` fits to droute_3's extraction; the
       route stage repairs a second round on the routed nets of the
       first round's cells (``flow/groute.tcl``).
     - probe_rc, groute_54 and groute_59 (``runs/droute_4.rst``,
       Sections 2, 3 and 10)
     - Fix made; groute_54's first estimate reads -3.116 ns against
       -1.537 and its repair buffers 474 nets against 213; groute_59's
       route stage ends at +0.037 ns on the estimate; no sign-off run yet
   * - R38
     - Every short that detailed routing leaves is a Metal5 jog across the
       SRAM grid's strap nearest a macro's pin edge, by a net put on a
       Metal5 track over the macro beside the crowded pin edge.
     - High
     - None kept: a band of held-back capacity at the pin edges
       underflowed the global router's capacity on Metal2 to Metal4
       (GRT-0114) and, on Metal5 alone, slowed its incremental route
       and left hold unrepaired; it was withdrawn.
     - groute_55 to groute_57 (``runs/droute_4.rst``, Section 4);
       groute_60 (``runs/signoff_7.rst``, Section 3), straps kept 16 um
       from every pin edge, stopped in its route stage on a congested
       incremental route
     - Closed by R52: four shorts in signoff_4, nine in signoff_10, seven
       of them on the strap 8.9 um beyond the pin edge of BUF_2 and
       BUF_3; in signoff_12 the detailed route left none on Metal5 and the
       first ECO pass's reroutes made ten (R51). With each changed net
       routed in its own guides, signoff_13's first pass left one, which
       its second pass removed, and its sign-off's routing and LVS checks
       pass (``runs/signoff_13.rst``). No flow change keeps a net off the
       strap; a new route on other guides can make one again
   * - R39
     - Yosys's memory inference joined pairs of array words into wider
       words, so mapped registers were named after other bits
       (``u_alloc.ring[0][16]_reg`` held ``ring[1][0]``), and the
       sign-off rtl check read 279 registers and 73 macro inputs as
       different from the RTL.
     - Medium
     - Synthesis infers memories without widening ports
       (``flow/synth.tcl``).
     - synth_2 (``runs/droute_4.rst``, Section 6); the sign-off rtl
       check has not run on a layout from it
     - Fix made; the sign-off's rtl check passes on signoff_10
       (``runs/signoff_9.rst``, Section 8)
   * - R40
     - The flow's repairs ran with the scan inputs held at 0, so no repair
       saw their shift-mode hold paths, and scan_in[4] to
       ``u_fft.fft_d32.b_rdata[24]_reg/SCD`` missed hold by 34 ps at the
       fast corner.
     - Medium
     - The route stage and the ECO give the scan inputs the shift mode's
       input delay from the mean clock arrival (``flow/groute.tcl``,
       ``flow/eco.tcl``).
     - probe_scan and groute_59 (``runs/droute_4.rst``, Sections 7 and
       10)
     - Fix made; the probe reproduces -0.04 ns, and signoff_10's sign-off
       meets hold in shift at every corner, worst +0.044 ns at the fast
       corner at ``scan_in[15]`` (``runs/signoff_9.rst``, Section 8)
   * - R41
     - On the netlist with unwidened memory words the first global route
       left 20 to 22 gcells over by one track at SRAM pin edges, and with
       any congested gcell the design repair re-routes each touched net
       through the router's overflow passes, which did not end.
     - High
     - Metal2 at 0.25 and Metal4 at 0.0 of held-back capacity
       (``flow/settings.tcl``); the route stage stops at any congested
       gcell after reporting the first estimate (``flow/groute.tcl``).
     - signoff_5, signoff_6, groute_58 and groute_59
       (``runs/droute_4.rst``, Sections 8 to 10)
     - Fix made; groute_59 routes without overflow in every global route
       of the stage
   * - R42
     - One ECO pass leaves misses on the nets that its own detailed route
       gives new wires and on the nets of its new cells: signoff_4's
       final database held 18 nets over an antenna ratio, 15 of them not
       in the pass's own report, and 29 slew and 10 capacitance pins over.
     - High
     - The ECO runs twice, the second pass on the first pass's extraction
       (``Makefile``, ``flow/eco.tcl``).
     - eco_3 (``runs/signoff_7.rst``, Section 2)
     - Fix made; on signoff_4's database the second pass took setup from
       -3.190 to -0.912 ns, slew and capacitance pins from 39 to 2 and
       antenna nets from 18 to 6, with fast-corner hold worse (-0.135 ns)
       where delay cells found no room at two buffer macros
   * - R43
     - The route stage's congestion count read a missing report as no
       congestion, and an incremental global route can end congested
       (GRT-0115) without writing its report, so the stage went on over a
       congested route.
     - Medium
     - The count reads the router's lines too, and a GRT-0115 warning
       counts as a congested gcell (``flow/groute.tcl``).
     - groute_60 and a stub router (``runs/signoff_7.rst``, Section 3)
     - Fix made; the stub's warning alone stops the stage
   * - R44
     - The flow timed every corner with the extraction's nominal
       capacitance, where the sign-off reads its slow corner's SPEF with
       the capacitance times 1.12 and its fast corner's times 0.88, so
       the flow's repairs aimed at 0.5 ns less setup loss and fewer slew
       misses than the sign-off finds (signoff_8: -0.912 against
       -1.432 ns, 1 against 41 slew pins).
     - High
     - Per-corner capacitance in the estimate (``flow/rc.tcl``,
       ``flow/settings.tcl``) and per-corner reading of each extraction
       (``read_corner_spefs``, ``flow/load.tcl``).
     - probe_corner and groute_62 (``runs/signoff_7.rst``, Section 7)
     - Fix made; the scaled reading matches the sign-off's slews on
       signoff_8 within 0.5%; on signoff_10's final layout the flow read
       -0.361 ns and the sign-off -0.245 ns
   * - R45
     - The detailed route of signoff_7 kept 214 of its last 263
       violations where channel A turns into the east channel beside
       POWER_0's north-west corner: POWER_0 stood centred in channel A,
       so the channel's wires passed it through bands of 31.7 and
       33.1 um, and the east channel, 96.8 um wide, carried 5.9
       global-route guides a micron there against 3.75 in the east path.
     - High
     - POWER_0 stands four rows above the first buffer row, so that the
       band on its pin side is 48.2 um, and the east path gives 15 um to
       the east channel (``flow/settings.tcl``, ``flow/floorplan.tcl``).
     - signoff_9 and signoff_10 (``runs/signoff_9.rst``, Sections 2 to 4)
     - Fix made; with the corner capacitance the first global route had
       no overflow (signoff_9, with POWER_0 centred, needed 87 congestion
       iterations and then stopped with GRT-0232), the route stage ended
       at -0.005 ns, and the detailed route fell to 19 violations after
       20 iterations (signoff_7: 262 after 12, stalled), 17 of them in the
       junction, which the first ECO pass's route cleared; a cluster
       formed at the mouth of the 16.6 um band below POWER_0 and was
       gone by iteration 19; signoff_10's sign-off reads -0.245 ns of
       setup
   * - R46
     - The ECO put hold delay cells only in front of the endpoint, so a
       macro input whose pin edge had no free sites within 60 um kept
       its miss (signoff_8: -0.094 ns at ``u_buffer.buf_7.u_macro/A_DIN[10]``),
       and cells after the wrapper multiplexer delayed its BIST select
       path as well.
     - Medium
     - When the endpoint can take no delay cell, the ECO puts it in front
       of the input pin with the most setup slack among the first six up
       the worst hold path, from the startpoint's side of the launching
       clock pin (``upstream_target``, ``flow/eco.tcl``).
     - eco_5 (``runs/signoff_9.rst``, Section 3)
     - Fix made; in signoff_10 every delay cell found room at its
       endpoint, so the walk was not called; with the endpoint refused on
       purpose (eco_5), each macro input's
       cell went to the multiplexer's data input, and one such cell met
       the hold of four macro data inputs, since synthesis had merged the
       wrappers' equal multiplexers of BUF_4 to BUF_7 into one cell; the
       first trial chose a clock leaf buffer, which the walk now excludes
   * - R47
     - The detailed route ran to 64 iterations, and on the earlier
       floorplan its iterations after the eighth took up to 66 minutes
       each for a count that fell by under a third (signoff_7: 336 to
       262 in 115 minutes), so a route stage could not end within a
       session.
     - Medium
     - The detailed route ends after twenty iterations, and the ECO
       passes route the nets of its last violation report again
       (``flow/droute.tcl``, ``flow/eco.tcl``). A bound of eight was
       tried first (signoff_11) and withdrawn when signoff_10's route
       kept converging past it.
     - signoff_10 and signoff_11 (``runs/signoff_9.rst``, Sections 5 to 7)
     - Fix made; signoff_10's route ended at 19 violations in 1 h 37 min,
       and its first ECO pass left 8, all on Metal5
   * - R48
     - Ten scan inputs met the first flop of their chain with no buffer
       between (signoff_10, electrical port_buffers): the place stage's
       buffer_ports passes by inputs that the functional constraints
       hold constant, and the stitch stage joins the scan inputs later.
     - Medium
     - The ECO puts an ``sg13g2_buf_2`` beside each input port that
       switches and meets logic, for all its loads; antenna diodes stay
       on the port's net, buffers are accepted as loads, and ports that
       the functional constraints hold constant are passed by
       (``flow/eco.tcl``).
     - eco_t and signoff_12's first ECO pass (``runs/signoff_12.rst``,
       Sections 2 and 4)
     - Closed: both buffered exactly scan_in[5] to scan_in[9] and
       scan_in[11] to scan_in[15], the ports that sign-off named, and
       signoff_13's sign-off passes its electrical check, port buffers
       included (``runs/signoff_13.rst``)
   * - R49
     - The ECO counted antenna diodes as fanout, so the second pass split
       nets that the first pass's diodes had taken past eight loads, and
       it then passed over the split nets' slew and capacitance misses:
       ``u_fft.out_index[10]_reg/Q`` drove 432.4 fF against 300 at
       sign-off (signoff_10).
     - Medium
     - Fanout is counted without diodes, and a split net's driver gets a
       buffer when it still breaks a limit (``fanout_loads``,
       ``flow/eco.tcl``).
     - signoff_12's second ECO pass (``runs/signoff_12.rst``, Section 5)
     - Closed: signoff_12's second pass left seven drivers of eight loads
       and diodes unsplit, ``u_fft.out_index[10]_reg/Q`` among them;
       signoff_13's passes split none, and its sign-off finds no pin over
       its slew, capacitance or fanout limit (``runs/signoff_13.rst``)
   * - R50
     - The ECO had no setup repair: signoff_10's sign-off missed by
       -0.245 ns through an ``sg13g2_xnor2_1`` driving 0.160 pF with
       1.51 ns of slew, and no larger xnor2 exists in the library.
     - High
     - Each setup miss at the slow corner gets an ``sg13g2_buf_8``
       beside the driver of the slowest edge over 0.6 ns on its worst
       path, for every load of the net, at most 24 a pass, and none on a
       net that the pass has changed already (``flow/eco.tcl``).
     - eco_t, signoff_12's two ECO passes (``runs/signoff_12.rst``,
       Sections 2, 4 and 5)
     - Closed: signoff_12's first pass put five buffers on edges of 0.99
       to 2.00 ns, but its own diode reroutes took setup to -6.044 ns
       (R51); signoff_13's first pass put the same five, its extraction
       read +0.007 ns, and its sign-off reads +0.149 ns at the slow
       corner (``runs/signoff_13.rst``). The rule for changed nets had
       nothing to pass over in signoff_13
   * - R51
     - Antenna diodes that the ECO adds lose their net's wires, and the
       incremental route of the whole net detours and crosses the SRAM
       grid's straps: signoff_12's first pass left
       ``u_gather_buf_1.gathered[42]_reg/Q`` at 1.17 pF (-6.044 ns), and
       all ten of its route's violations are Metal5 jogs across straps on
       nets that it routed again, where the detailed route before it had
       none (the shorts of R38). The last pass's own routes were never
       checked for antennas (signoff_10: 559.12 against 200).
     - High
     - An antenna pass on the second pass's routes (``Makefile``,
       ``ECO_PASS=antenna``). The rip-up is not changed yet: the
       installed flow scripts repair antennas after detailed routing by
       ``repair_antennas`` and ``detailed_route`` in one session, with
       no wire destroyed, which is the next change to try.
     - signoff_12 (``runs/signoff_12.rst``, Sections 4 and 6)
     - Closed with R52: the rip-up is kept, and the changed nets are
       routed in their own guides. signoff_13's antenna pass put one
       diode, the final stage's check finds no net over its ratio, and
       the sign-off's antenna check passes (``runs/signoff_13.rst``).
       The in-place repair (experiment antx, ``runs/signoff_12.rst``,
       Section 8) moved 37 placed cells and was not taken further
   * - R52
     - The ECO's detailed route follows the guides that the incremental
       global route writes for each changed net, and those detour: a net
       whose pins change is routed again as a whole, wires kept or not,
       and signoff_12's first pass took ``net31809`` from Metal5 at
       y = 718 um to a route 74 um west of its westmost pin and across
       the strap at y = 780 um, with ``gathered[42]_reg/Q`` at 1.17 pF.
     - High
     - Each changed net that had guides before the pass gets them back
       in place of the incremental route's, with a bridge of gcells from
       each pin that no old guide covers to the nearest old guide; a net
       that the pass made keeps the incremental route's
       (``restore_guides``, ``flow/eco.tcl``, commit 9dcd88a).
     - eco_probe_1, eco_probe_2 and signoff_13 (``runs/signoff_13.rst``,
       Sections 2 to 4)
     - Closed: with the diodes alone, -1.926 ns with new guides and
       -0.244 ns with the old (eco_probe_1, eco_probe_2); signoff_13's
       first pass routed to one violation at +0.007 ns, its second to
       none, and its sign-off passes routing, LVS, antenna, slack and
       electrical
   * - R53
     - The spare stage places each cluster's members side by side
       eastward from the site that its cover was computed for, so the
       cluster's centre, from which the spare-cell check measures, lies
       east of that site; signoff_10's and signoff_13's final databases
       read 150.4 um at one grid point over BUF_3, against 150.
     - Medium
     - A spare-reach ECO stage on the routed database
       (``flow/eco_spares.tcl``, commit 2d6133e) moves single members of
       the clusters nearest the worst point into decap room beside their
       cluster while the worst point lies beyond 149.5 um, and routes
       their tie nets again. The spare stage is unchanged: centring its
       members (149.8 um on signoff_12's stitched database,
       ``runs/signoff_12.rst``, Section 7) changes every later stage.
     - signoff_14 and signoff_16 (``runs/signoff_14.rst``,
       ``runs/signoff_16.rst``)
     - Closed: one member moved in each (``spare_060_mux2``, 11.8 um;
       ``spare_060_flop``, 14.0 um), its nets routed again with no
       violation, and the check reads 149.4 um and 149.2 um on the final
       databases
   * - R54
     - A flush's zero fill completes block 1 with a line start offered.
       In the cycle after the advance that ends the block, smp_ready is
       high for one cycle and the sample is taken, then waits as the
       first sample of a new block; a second flush that joins the first
       never sends it, and STATUS reads 0xB after flush done.
     - High
     - The flush part of smp_ready's next value is built from the next
       flush state (``flushing_next`` in ``rtl/tbaq_ingest.sv``, commit
       c3e6b01), which covers the cycle in which the fill becomes the
       drain.
     - Bench run ``flush`` (``flush_during_drain``)
     - Passes; fails on the RTL before c3e6b01
   * - R55
     - Three samples with no line open on a block boundary raise framing
       errors charged to the next block, and a flush follows. The flush
       starts no block, but the first block after it carries the framing
       error flag.
     - Medium
     - The per-block framing error is cleared when a flush restarts the
       counts as well as at each block end (commit c3e6b01).
     - Bench run ``framing_stalls`` (``framing_error_before_flush``)
     - Passes; fails on the RTL before c3e6b01
   * - R56
     - rst_n falls up to 100 ns before the tck edge that leaves
       Capture-DR of MBIST_STATUS after a finished run. The BIST clears
       done and the results at once, but the tck side still sees done
       through its synchronizer, and the capture reads done with every
       macro failed.
     - High
     - A tck reset synchronizer of rst_n (``u_rst_tap_core``) clears the
       synchronized busy, done and acknowledge flags at once with the
       TAP reset (commit c3e6b01), and a reset crossing entry lists it.
     - Bench run ``mbist`` (``mbist_capture_at_core_reset``, nine
       trials)
     - Passes; fails on the RTL before c3e6b01
   * - R57
     - The LEF abstract, written with every occupied layer bloated over
       the die and the keep-out's own obstructions in the database,
       closes the monitor keep-out on Metal1 to Metal5.
     - High
     - The keep-out is cut out of the Metal1 to Metal5 obstructions
       after writing, once the session has found no cell, pin, wire or
       via in it (``flow/views.tcl``), and ``scripts/check_abstract.tcl``
       reads the written LEF.
     - ``make check-floorplan`` in CI on the placed database's abstract,
       ``make abstract-selftest``, and the views of ``make signoff``
     - Passes on the placed database and on signoff_16's final
       abstract; fails on an abstract written the old way
   * - R58
     - The timing views and hand-off SDC carry only the functional mode,
       so scan_in, scan_en and test_mode have no arcs for the chip's
       shift timing.
     - Medium
     - A shift view at each corner, each mode and corner in a session of
       its own, and the SDC of every mode in the hand-off
       (``flow/views.tcl``, integration notes Section 1).
     - ``make views`` in signoff_16 (``runs/signoff_16.rst``, Section 6);
       ``make check-views`` in CI (``scripts/check_views.py``), on the
       stitched database's slow-corner views
     - Passes: signoff_16's shift views give ``scan_in[0]`` setup and
       hold arcs, the functional views none, and each mode's SDC is
       handed off. The check of every scan port passes on the stitched
       database's shift view and fails on its functional view, and
       passes on signoff_17's final shift views at every corner
   * - R59
     - signoff_15's antenna pass put a diode beside ``_85934_/B``, but the
       router joined it to the net's Metal3 trunk only through Metal4,
       and the final check found the net at 320.98 against 200.
     - High
     - The antenna pass checks its own routes with check_antennas and
       repeats, up to four rounds, while a gate pin is over its ratio
       (``flow/eco.tcl``, commit 669b866).
     - A second pass by hand on a copy of signoff_15's database
       (``runs/signoff_15.rst``, Section 6), and signoff_16
     - Passes: in signoff_16 the second round's diode cleared
       ``_58281_/A_N``, and the sign-off's antenna check finds no net
   * - R60
     - ``make signoff`` ran the four-state simulation on the RTL, which
       resolves an unknown select to one branch, while its records
       reported it on the final database.
     - Medium
     - ``make signoff`` runs it on the final netlist
       (``make fourstate-final``); CI keeps the RTL run.
     - signoff_16
     - Passes on signoff_16's final netlist: 3,411 samples of 23 control
       outputs, none unknown
   * - R61
     - signoff_16's detailed route read -0.552 ns (TNS -18.6 ns) on 74
       endpoints of ``u_test.u_mbist.u_diag``, on paths from
       ``region_select`` through single-drive gates and fanout buffers.
       The ECO's setup buffer served one of them, since no other stage
       was over 0.60 ns of slew.
     - High
     - The ECO follows its setup buffers with the resizer's sizeup move
       alone (registers held), a grown cell taking spacer room like a
       new cell (``flow/eco.tcl``, commits d61a383 and aa143a0).
     - sizing_probe and signoff_16 (``runs/signoff_16.rst``, Section 5)
     - 17 cells resized in the first pass, +0.022 ns after its
       extraction and +0.067 ns after the second pass's; +0.226 ns at
       signoff_16's sign-off
   * - R62
     - signoff_16's filled GDS breaks AFil.c and AFil.d beside the
       west-edge SRAMs: the fill read no shape inside an SRAM and kept
       Activ 0.42 um from its outline, where the SRAM's n-well reaches
       the outline and its contacts lie 0.32 um inside. The sign-off's
       DRC takes the kit's SRAMs as black boxes and passed it.
     - High
     - Activ fill keeps 1.1 um from every SRAM outline
       (``flow/fill.py``). ``scripts/check_fill.py`` runs the kit's main
       and extra rules on windows round every SRAM, the die and the
       keep-out, with and without the fill, in CI on the placed block
       (``make fill-drc``, with ``make fill-drc-selftest``) and in
       ``make signoff`` on the final GDS (``make check-fill``). A
       ``tool:`` row in ``signoff/pending`` names the sign-off's gap.
     - fill_4 and signoff_17 (``runs/fill_4.rst``,
       ``runs/signoff_17.rst``)
     - Passes: 168 markers with the earlier fill (AFil.c 138, AFil.d 30)
       on the placed block and on signoff_17's final layout, none with
       the new one; Activ density 37.05% on signoff_17
   * - R63
     - A BIST that starts while coefficients wait in the quantizer must
       discard them. The ``mbist`` run started its BIST with the
       quantizer empty, so a quantizer whose clear kept its stage valid
       bits passed every run.
     - Medium
     - The ``mbist`` run holds ``code_ready`` low over a block until its
       first header word waits at the port, runs a BIST of MAP_1, and
       requires no code word until new samples come and the next case to
       match word for word.
     - ``mbist``
     - Passes on the RTL; fails on a copy whose quantizer clear leaves
       the stage valid bits set

2. Status
=========

The status column gives the result of the bench runs of
``signoff run signoff/tbaq.toml --only lock,design,bench`` and of the flow
runs recorded in ``runs/``, at the commit that last changed this table.
