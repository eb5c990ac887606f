# Tickhill-TBAQ

Tickhill-TBAQ (level `tbaq`) is the transform-domain block-adaptive
quantizer for one channel of a SAR raw-data formatter, on IHP SG13G2 at
120 MHz. Complex 8-bit samples pass through a 256-point radix-2² FFT, a
power estimator sums each bin over a block of 16 segments, an allocator
water-fills the block's bit budget across the bins, and a Lloyd-Max
quantizer and packer send the codes on a 32-bit valid/ready port. Control
is an AHB-Lite slave, and a TAP runs a memory BIST over the 15 SRAM
macros.

**The block is not signed off.** Its last full sign-off, signoff_17
(`runs/signoff_17.rst`), a `make signoff SIGNOFF_ARGS=--record` from an
empty `build/` of the present RTL and flow, reads SIGNOFF OPEN with one
open item, TM2.c (TopMetal2 density, which only the chip can meet,
review R13). Every other check passed on its filled GDS and final
netlist: setup +0.181 ns at the slow corner, hold +0.059 ns at the fast
corner, no pin over its slew, capacitance or fanout limit and every
switching input port buffered (electrical), no net over its antenna
ratio, a clean routing check and LVS, the kit's main, extra and density
rules with TM2.c alone, and bench on the final netlist with every
macro's BIST, equiv, rtl, crossings, clocks, power, IR (VDD 15.0 mV,
1.25%), coverage, mutants, structure and placement. The project's
scan-shift, four-state (on the final netlist), floorplan, spare-cell,
TopMetal2, shift-view and fill checks passed on the final database,
with a spare-cell reach of 149.2 um against 150. The hand-off views are
the LEF abstract with the keep-out open on Metal1 to Metal5, a timing
view of the functional and of the shift mode at each corner, each
written in a session of its own, and the SDC of each mode.

The sign-off's DRC takes the kit's SRAMs as black boxes. It therefore
passed signoff_16's filled GDS, which breaks the kit's AFil.c and AFil.d
beside the SRAMs on the core's west edge, where the fill kept Activ
0.42 um from SRAMs whose n-well reaches their outline
(`runs/fill_4.rst`). The fill now keeps 1.1 um from every SRAM outline,
and `make check-fill` runs the kit's main and extra rules on windows
round the SRAMs, the die and the keep-out, with and without the fill.
On signoff_17's final GDS it fails with the earlier fill (168 markers)
and passes with the new one, whose global Activ density is 37.05%
against 35%. CI runs it on the placed block.

signoff_17's stages ran from an empty `build/` with the sources of
commit 2aaf64d up to the spare-reach ECO and of fef9cff from the final
stage on; every stage's sources in this commit are those that ran, by
the stages' content stamps. Its detailed route did not repeat
signoff_16's (16 violations against 9, setup -0.579 ns), and its ECO
took the flow's extracted setup to +0.095 ns with no router violation
left (`runs/signoff_17.rst`, Sections 2 and 3).

![Final layout of signoff_17, as the full sign-off judged it (flow/image.py on its DEF)](runs/signoff_17.png)

![Hand-off spare-cell map of signoff_16: each cluster's centre on the final layout with its 150 um reach, and the keep-out (make final-spares-map)](runs/signoff_16_spares.png)

## Targets and results

The next table gives the specification's targets against the measured
figures, with the run that produced each. Runs are described in `runs/`.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Throughput | 1 sample a cycle, sustained | 1.0000 over 20 blocks | bench run `workload` |
| Allocation window | first read within 768 cycles of the last FFT output | 720 cycles at 8 lanes | window assertion in every bench block |
| Core clock, slow corner with 5% OCV | 8.333 ns, setup slack ≥ 0 | +0.181 ns in func at the slow corner, `code_ready` to `u_pack.u_code_fifo.count[0]_reg/D`, at sign-off of signoff_17's final layout; the flow's own extraction read +0.095 ns on the same layout | `runs/signoff_17.rst`, `runs/signoff.csv` |
| Hold, both corners | ≥ 0 | met in every mode and corner at sign-off, worst +0.059 ns at the fast corner in func and shift, `u_test.u_mbist.u_diag.zero_in_1_2[39]_reg/Q` to `zero_in_1_3[54]_reg/SCD` (signoff_17) | `runs/signoff_17.rst` |
| Routing | no overflow, no DRC | no overflow in the route stage; 16 detailed-route violations, none after the ECO's first pass; the sign-off's routing check finds 0 shorts, 0 rule violations and 0 opens of 59,350 signal nets (signoff_17) | `runs/signoff_17.rst` |
| Slew and capacitance | Liberty's and the SDC's limits | no pin over its slew, capacitance or fanout limit in any mode or corner, worst slew 0.588 ns against 0.595 at `u_buffer.buf_3.u_macro/A_ADDR[3]` (slow), worst capacitance 256.8 fF against 300; every switching input port buffered (signoff_17) | `runs/signoff_17.rst` |
| Size | 32,000 cells planned, 64,000 locked | 55,577 cells after synthesis, 44,331 logic cells (buffers and ties aside) and 1,177,967 um² of standard cells at sign-off (signoff_17) | `runs/signoff.csv` |
| Outline | 1.6:1 at 53% starting utilization | 2,519.04 x 1,576.26 um die (1.598:1), 52.9% (signoff_16's floorplan report) | `doc/floorplan.rst` |
| Keep-out | 160 x 160 um at the north-east corner, no cells, no Metal1 to Metal5 | checked on the final database; the LEF abstract of signoff_16's final database, and of the placed database in CI, leaves it open on Metal1 to Metal5 | `scripts/check_floorplan.tcl`, `scripts/check_abstract.tcl`, `runs/signoff_16.rst` |
| Scan | 16 chains balanced within 5% | 16 chains of 594 to 595 shift cycles, 9,513 flops, 12 lockup latches, none ending on a synchronizer or an element without reset; on signoff_16's final database all 16 chains are traced and shift their pattern in simulation (`SCAN PASS: 16 chains shift their pattern in 1280 cycles`) | `flow/stitch.tcl`, `scripts/scan_shift.sh`, `runs/signoff_16.rst` |
| Spare cells | every point within 150 um of a cluster | worst point 149.2 um at (1395, 873), 0 of 156,102 grid points beyond, 158 clusters, on signoff_17's final database after the spare-reach ECO moved one member, as on signoff_16's | `scripts/check_spares.tcl`, `flow/eco_spares.tcl`, `runs/signoff_16.rst` |
| Coverage | 90% of lines and branches | 98.7% lines, 95.9% branches (signoff_17's sign-off) | `signoff run --only coverage` |
| Mutants | 85% of 30, 70% of 20 in control | 100% (30 of 30) and 95% (19 of 20); survivor 91 listed below, proved to change only idle SRAM buses (`make formal-next-macro`) | `signoff run --only mutants`, with the bench of this commit |
| Gate-level bench | every run on both netlists | the sign-off's gatesim check passes 22 of 22 items on signoff_17's final netlist and the synthesized one | `runs/signoff_17.rst` |
| Memory BIST | passes on the final netlist | every one of the 15 macros prints `pass` in the `mbist` run on signoff_17's final netlist (`MBIST macro FFT_D128 pass`, and the same for the other fourteen, in `run.mbist.ones.log`) | sign-off gatesim logs of signoff_17 |
| Static IR drop | 1.6% at the workload's power | VDD 15.0 mV, 1.25%; VSS 11.8 mV, 0.98%, at 117.9 mW with the ten supply pins as sources (signoff_17) | `runs/signoff_17.rst`, `runs/signoff.csv` |
| DRC, LVS, antennas, density | clean on the filled GDS | the DRC check, with the kit's extra rules, finds only TM2.c (R13) on signoff_17's filled GDS, and `make check-fill` no fill marker beside the SRAMs, which the DRC check takes as black boxes (R62); Activ density 37.05%; LVS compares 140,811 instances, 61,262 nets and 186 ports with no short or open; no net over its antenna ratio (signoff_17) | `runs/signoff_17.rst`, `runs/fill_4.rst` |

## RTL freeze

RTL freeze was declared at commit 465c3bc ("Gather BIST read data per
region and register each buffer half's read word", 23 December 2026).
After freeze, commit c3e6b01 changed `rtl/` for three repairs, each with
a bench check that fails on the RTL before it and passes after it:
`smp_ready` stays low in the cycle in which a flush's zero fill turns
into its drain, a flush restart drops a framing error that no block has
taken, and the core reset clears the TAP's synchronized BIST flags at
once, so that a capture of MBIST_STATUS never reads done with cleared
results. The flow's floorplan report of that RTL
(`build/flow/reports/floorplan.txt`, signoff_16's clean-clone run of
c3e6b01, 26 December 2026) is given in the next table.

| Figure | Value |
|---|---|
| Standard-cell area after scan replacement | 987,924 um² |
| Spare-cell allowance | 13,000 um² |
| Macros, halos of 10 um, keep-out | 1,738,407 + 260,334 + 25,600 um² |
| Cells and spares divided by 0.53 | 1,888,537 um² |
| Core | 2,509.44 x 1,561.14 um (3,917,587 um²) |
| Die | 2,519.04 x 1,576.26 um, 1.598:1 |
| Starting utilization of the free core | 52.87% |

After freeze an RTL change needs a reason from a report, a review row or a
failing test, as the three repairs above had. The changes of
`runs/droute_4.rst` are to the flow, among them synthesis's memory
inference (R39), which keeps the RTL and changes only the netlist's
register names and 0.7% of its cells. CI runs coverage among its
sign-off groups (`make ci`).

## Known misses

- The sign-off's DRC takes the kit's SRAMs as black boxes, so it cannot
  see fill that breaks the kit's front-end fill rules against their
  inner shapes. signoff_16's filled GDS passed it with Activ fill 0.6 um
  from the SRAMs' n-well (AFil.c, AFil.d, `runs/fill_4.rst`). The item
  stands in `signoff/pending` as a `tool:` row, and `make check-fill`
  (`scripts/check_fill.py`) stands in for it; it passes on signoff_17's
  final GDS. That check covers 30 um windows at the corners and edge
  midpoints of every SRAM, the die and the keep-out, not the whole
  length of each edge.
- CI's four-state simulation (`make fourstate`) is of the RTL, which
  resolves an unknown select to one branch; `make signoff` runs the same
  bench on the final netlist (`make fourstate-final`), which signoff_17
  passed.
- The sign-off needs most of this machine's 47 GiB: with eight checks at
  a time its RTL check's netlist reader (16 GB) was killed for want of
  memory, once beside a CI run and once alone (`runs/signoff_16.rst`,
  Section 7). `make signoff` runs four at a time (`SIGNOFF_JOBS`), which
  peaked at 38.5 GB in use; a run beside it can still starve it.
- One mutant survives the bench: the BIST's next-macro condition stuck at 1
  in the logic of the macro register (survivor 91, `rtl/tbaq_mbist.sv`,
  as the mutant check of 26 December 2026 names it). It advances the
  macro register after a run has ended, until the next run loads it
  again. `make formal-next-macro` proves, by k-induction on the BIST with
  and without the change from a start of zeros, that every output of the
  BIST is the same in every cycle except the shared SRAM address and data
  buses while no macro on their port is enabled, so no bench can tell it
  apart at the block's ports. The mutant check sets such a mutant aside
  when its own analysis finishes; on this design it does not, and 91
  stays a survivor within the check's bar (19 of 20). The two reset-synchronizer survivors of
  the earlier bench (35 and 102) are caught by the core-release trials of
  the `resets` run.
- No bench run forces a regional BIST read-data register. The rule that
  a fault there is never charged to another region's macro is proved on
  the compare logic (`make formal-region`, review R24); the wiring of the
  five gather registers into the 208-bit bus in `rtl/tbaq.sv` is outside
  the proof and rests on the bench's BIST runs and the RTL as read.
- The ECO's antenna pass checks its own routes and repeats while a
  gate pin is over its ratio (R59), because the router can join a diode
  to its net only above the violating layer. In signoff_16 the first
  diode beside `_58281_/A_N` left its net over the ratio, and the pass's
  second round cleared it (`runs/signoff_16.rst`, Section 5.4). Nothing
  makes the router join a diode below the violating layer.
- The bench check of a line start offered during a flush (R54) bounds the
  acceptance from below by the fill and drain of the case, 3,327 cycles
  after the flush command, and the repaired RTL takes the sample 3,350
  cycles after it. A sample taken in the last 23 cycles of the drain
  would pass this bound; the check's STATUS and block checks would still
  see it.
- A capture of MBIST_STATUS can still load part of the results and part
  of the zeros when `rst_n` falls within the skew between the core's and
  the TAP's reset trees of the capturing `tck` edge (BIST document,
  Section 8.2). The bench (R56) samples leads of 1 to 99 ns before the
  edge and one of 5 ns after it, in RTL simulation, where both trees
  have no delay.
- The shift views leave `scan_en` and `test_mode` free so that they carry
  arcs, while `tbaq_shift.sdc` holds both high by case analysis
  (integration notes, Section 4).
- The detailed router gives the same counts again on one machine from
  one database (a second route of signoff_15's database matched its
  first nine iterations), but signoff_10, signoff_12 and signoff_15,
  on different machines, each routed to other counts; what in the
  machine changes the route was not found.
- The IR sources in `signoff/tbaq.toml` are the supply pins' centres as
  the grid stage places them on this die; the chip's bumps are not known
  here.
- The ten scan inputs that signoff_10 found without a port buffer
  (`scan_in[5]` to `scan_in[9]` and `scan_in[11]` to `scan_in[15]`) are
  buffered by the ECO (R48), and signoff_16's electrical check passes;
  the buffers stand beside the ports at the die's south edge and drive
  the chains' first flops across the core, so the later passes gave five
  of their nets antenna diodes. They would belong in the stitch stage,
  which would need a full run.
- The spare-cell stage still places a cluster's members eastward from
  its site, so the cluster's centre lies east of where its cover was
  computed, and the final database met the reach only after the
  spare-reach ECO moved one member (R53); the margin is 0.8 um at
  (1395, 873) um on signoff_16's final database. Centring the members in
  the spare stage took the reach on signoff_12's stitched database from
  150.4 to 149.8 um, but it changes every later stage and is not in the
  flow (`runs/signoff_12.rst`, Section 7).
- The clock pin that read 172.9 ps against 150 in signoff_4 is gone: the
  worst clock pin of signoff_10 reads 58.6 ps; which change removed it
  was not traced.
- The ECO still destroys the wires of each net that it changes, and the
  detailed router routes such a net again as a whole even with its wires
  kept (eco_probe_1, `runs/signoff_13.rst`, Section 2). The nets now
  keep the guides that they had (R52); a changed net whose old guides
  run through a crowded gcell can still take a worse route than before.
- The sign-off and the flow read different setup on the same layout:
  +0.226 ns at sign-off against +0.067 ns on the flow's extraction of
  signoff_16's final layout, and +0.058 against +0.030 ns of hold at the
  fast corner. The sign-off reads the installed flow platform's
  standard-cell Liberty (revision 0.1.3) and the flow the kit's (0.1.4),
  which gave 0.18 ns of difference on signoff_8's layout
  (`runs/signoff_7.rst`, Section 7); the flow's figure is the one that
  its repairs aim at.
- The Metal5 shorts at the macros' pin edges (R38) have not stood at a
  sign-off since signoff_13 (signoff_16's routing check finds none)
  because the ECO no longer sends its changed nets along new
  guides (R52), not because anything keeps a net off those straps: the
  held-back Metal5 capacity tried before slowed the route stage's
  incremental global route past 44 minutes, and on Metal2 to Metal4 the
  router's region adjustment underflowed (`runs/droute_4.rst`, Section
  4). signoff_13's first ECO pass still left one such short
  (`fft_bist_rdata_a[15]` at y = 161.46 um over FFT_D128), which its
  second pass's route removed.
- Yosys's synth script is run as its steps with one option changed
  (`memory -nowiden`, R39); a Yosys release that changes that script
  needs the list in `flow/synth.tcl` brought in line.
- The flow's own timing after extraction was first read in the session
  that extracted, which gave +1.299 ns of setup where the written SPEF
  gives -3.061 ns; the flow now reads its SPEF back before it reports
  (`runs/droute_1.rst`, Section 3). Why the session differs was not
  found.
- The first ECO's detailed route did not converge in ten iterations
  with 93 buffers placed beside their drivers, 22 of them within
  82 x 72 um (`runs/droute_1.rst`, Section 4); the present ECO routes to
  four shorts (signoff_4).
- The route stage's design repair once re-routed the nets of every
  repeater it inserted, and on groute_25's overflowing route it ran
  2 h 10 min without finishing (a probe, `runs/groute_24.rst`, Section 4).
  The stage now repairs outside the router's incremental mode, and on
  groute_49's route it ran to its end in 13 min 38 s
  (`runs/groute_36.rst`, Section 4).
- The detailed route of the floorplan before review R45 converged
  slowly: droute_5 had 567 violations after nine iterations, and
  signoff_7, on the same route, 262 after iteration 11, most of them at
  the east channel's junction with channel A beside POWER_0's north-west
  corner (`runs/signoff_7.rst`, Section 5). With POWER_0 low in channel A
  and the east channel 15 um wider, signoff_10's first detailed route had
  386 after iteration 8 and 21 after iteration 19, 18 of them still in
  that junction, and a second cluster formed at the mouth of the 16.6 um
  band below POWER_0 (`runs/signoff_9.rst`, Sections 4 and 5). The route
  now ends after a set number of iterations and leaves the rest to the
  ECO passes (R47). `flow/droute.tcl` says that this is iteration 19,
  but signoff_15's log numbers its last iteration 20 (21 iterations from
  0), so the script's comment is one short; it stays as it is, since a
  change would make the stage run again. In signoff_15 the junction still
  held 93 of 109 violations after iteration 11, and the route spent
  3 h 14 min, of which iterations 8 to 11 took 20 to 27 minutes each
  (`runs/signoff_15.rst`, Section 4).
- The SRAM data inputs behind the buffer macros' write multiplexers
  meet a short data path (`u_buffer.half_din`) and the long BIST-select
  tree (`u_test.u_mbist.bist_active_reg`) in one multiplexer, so hold
  delay cells at the pin cost the select path its setup (groute_62,
  `runs/signoff_7.rst`, Section 8). The ECO now puts a delay cell that
  the pin cannot take in front of the multiplexer's data input (R46,
  eco_5), but the route stage's hold repair still works at the pin.
- Synthesis merges the wrappers' equal BIST multiplexers: one
  `sg13g2_mux2_1` drives `A_DIN[10]` of BUF_4 to BUF_7 (eco_5,
  `runs/signoff_9.rst`, Section 3), where the plan has a multiplexer in
  each wrapper. The BIST still drives the wires that the function uses,
  but a multiplexer shared by four macros stands beside none of them.
- The global route has little margin: the runs swing widely with small
  changes (18 to 126 overflows for changes that should not matter,
  `runs/groute_36.rst`), and the present flow's first route leaves 20 to
  22 gcells over by one track at SRAM pin edges, which the route stage
  passes to the detailed router (up to 100, `runs/droute_4.rst`,
  Section 8).
- The mutant check's proofs of equivalence take about 12.5 minutes here;
  a CI runner once stopped them at 15 minutes, which counted the proved
  mutants as survivors. The patience is now 6 (30 minutes).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the block, one module per file |
| `tb/` | Self-checking top-level testbench and SRAM models with fault injection |
| `model/` | Bit-exact reference model, Lloyd-Max generator and test-case generator |
| `tests/cases/` | Generated stimulus and expected output of each bench case |
| `tests/fourstate/`, `tests/scan/`, `tests/formal/` | Benches of the four-state and scan shift simulations, and the harnesses of the BIST proofs |
| `constraints/` | SDC of the modes `func`, `shift` and `mbist` |
| `flow/` | Tcl and Python scripts of each flow stage |
| `scripts/` | The project's own checks: floorplan, keep-out in the LEF abstract, spares, four-state reset, scan shift, global-router probe, BIST proofs, shift views, fill at the SRAM edges |
| `signoff/` | Sign-off configuration, the locked limits and the pending list |
| `doc/` | Specification, interface, BIST, floorplan, integration notes, review table |
| `runs/` | Run table and run records |

## Tools

The flow uses Yosys with its built-in `read_slang`, OpenROAD, KLayout,
Verilator 5, Icarus Verilog 13, SymbiYosys with ABC and Yices, and Python 3 with NumPy, as installed on the
build machine, and the IHP SG13G2 kit in `$PDK_ROOT`. Sign-off is the
installed command `signoff`, which the project needs and does not contain.
Only its SIGNOFF PASS counts as signed off.

## Use

The test command, which CI runs, is

    make ci

It runs `signoff run signoff/tbaq.toml --only lock,design,bench,coverage,mutants`,
the flow through placement and scan stitching with the floorplan and scan
checks, the LEF abstract of the placed database with its keep-out check,
the stitched database's functional and shift views at the slow corner
with the shift-view check, which must pass on the shift view and fail on
the functional one (`make check-views`),
`signoff run --early` on the placed database, the four-state reset
simulation, the global-router probe (`make grt-probe`, which holds the
router's model of Metal5 over a buffer SRAM), the scan shift
simulation, the TopMetal2 and abstract checks' runs on cases where they
must fail, the kit's DRC of the fill at the SRAM, die and keep-out edges
on the placed block, streamed and filled as the final stage does
(`make fill-drc`), and its run on a case where it must fail
(`make fill-drc-selftest`), and
two proofs on the BIST with their runs on faulty copies, where they must
fail (`make formal`): the compare's region rule (`make formal-region`,
review R24) and the equivalence at the BIST's outputs of mutant
survivor 91 but for idle SRAM buses (`make formal-next-macro`).
From a clean checkout with an empty HOME it passed in about 41 minutes
at commit fef9cff (27 December 2026, on seven of the machine's fifteen
cores beside a layout run on the other eight, 18 minutes of them in the
mutant check and 15 in `make fill-drc`, 10 of those in the fill); each
earlier passing run took 28 to 66 minutes. `make place` builds the
placed database, `make groute` runs the flow through the route stage,
`make droute` the detailed route with its extraction, `make eco` the ECO on
the routed database (port, fanout, slew, capacitance and setup buffers,
gate sizing for the setup misses left, hold delay cells and antenna
diodes, in two passes of one detailed route each, then an antenna pass
on the second pass's routes that repeats while a gate is over its
ratio; each changed net is routed again inside the guides that it had
before the pass), `make eco_spares` the spare-reach ECO (single
spare-cluster members moved into decap room beside their cluster until
every point of the core is within reach, and their tie nets routed
again), `make final-spares-map` the picture of the hand-off spare-cell
map, `make views` the hand-off views in `build/flow/views/` (GDS, LEF
abstract, netlist, SPEF, the SDC of each mode, and Liberty views of the
functional and shift modes at each corner, listed in the integration
notes, Section 1, the shift views checked to time every scan port), and `make signoff` rebuilds to the filled GDS,
writes the hand-off views and runs the full sign-off and the project's
own checks on the final database (scan shift, four-state reset of the
final netlist, spare cells, floorplan, no TopMetal2, and the kit's DRC of
the fill at the SRAM, die and keep-out edges, `make check-fill`); `make signoff
SIGNOFF_ARGS=--record` also writes the run's figures to
`runs/signoff.csv`, as the sign-off's record check asks after a change
that moves them, and `SIGNOFF_JOBS` (4) sets how many checks the
sign-off runs at a time. From an empty `build/` on eight cores, signoff_17
took 3 h 31 min of stages up to the filled GDS (1 h 14 min of them in
the detailed route and 1 h 27 min in the ECO) and 59 min of views,
sign-off and the project's own checks (`runs/signoff_17.rst`);
signoff_16 took 5 h 40 min and 1 h 26 min, with a detailed route of
2 h 18 min (`runs/signoff_16.rst`). `make fourstate` runs the four-state reset simulation
of the RTL, `make fourstate-final` the same bench on the final netlist,
and `make scan-sim` the scan shift simulation. Every
stage runs with eight threads (`THREADS`), since the placer, the tree
builder and the routers give the same result again only at the same
count. Every result
is rebuilt from the committed files into `build/`.
