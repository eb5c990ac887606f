# Tickhill-TBAQ

Tickhill-TBAQ (level `tbaq`) is the transform-domain block-adaptive
quantizer for one channel of a SAR raw-data formatter, on IHP SG13G2 at
120 MHz. Complex 8-bit samples pass through a 256-point radix-2² FFT, a
power estimator sums each bin over a block of 16 segments, an allocator
water-fills the block's bit budget across the bins, and a Lloyd-Max
quantizer and packer send the codes on a 32-bit valid/ready port. Control
is an AHB-Lite slave, and a TAP runs a memory BIST over the 15 SRAM
macros.

**The block is not signed off.** It has been taken through placement,
scan stitching, spare-cell placement, the clock tree, global and detailed
routing, fill and a trial sign-off run on an earlier route (droute_1 and
signoff_1, `runs/droute_1.rst`), whose causes were then changed in the
flow: SRAM clocks from a gated tree (review R31), slew repair on a low
estimate (R32), scan-shift constraints (R33), the core reset tree's weak
buffers (R34), registers on upper clock-tree levels (R35) and square fill
that left Metal2 and Metal3 under 35% (R36; region fill reads 40.19% and
41.01% and leaves TM2.c as the only density item on the same layout).
With these changes the flow routes cleanly at global route and to two or
three Metal5 shorts with SRAM supply straps in detailed routing
(droute_3, and the clean-clone run signoff_3, `runs/droute_3.rst`), but
the extracted setup is -2.05 ns: long nets from the BIST gather registers
come out of detailed routing over their capacitance limit, and the ECO on
the routed database (eco_2) buffers them while its rerouting lengthens
others (-1.70 ns after it). The next change is a wire-length limit in
the route stage's repair, which has not been run. `make signoff` from a
clean checkout (signoff_3) rebuilt through detailed routing; its ECO
stage first stopped for want of room for a hold delay cell (now reported
and passed over); run again it routed to four Metal5 shorts at -3.189 ns
setup, worse than before it, and the run was stopped in its final
stage before the session's end, so no final database, GDS, views or sign-off report of the
present flow exists yet. RTL freeze is declared below. Every open item stands in `signoff/pending` or in the table below.

![Congested gcells of groute_45, the last global route with overflow before the committed flow](runs/groute_45_congestion.png)

![Layout at the end of the route stage of groute_49, decap and fill in every free site](runs/groute_49.png)

![Layout of droute_1, groute_49 after detailed routing, as signoff_1 judged it](runs/droute_1.png)

![Layout of droute_3, groute_53 after detailed routing (flow/image.py on its DEF)](runs/droute_3.png)

## Targets and results

The next table gives the specification's targets against the measured
figures, with the run that produced each. Runs are described in `runs/`.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Throughput | 1 sample a cycle, sustained | 1.0000 over 20 blocks | bench run `workload` |
| Allocation window | first read within 768 cycles of the last FFT output | 720 cycles at 8 lanes | window assertion in every bench block |
| Core clock, slow corner with 5% OCV | 8.333 ns, setup slack ≥ 0 | −1.226 ns at the end of groute_49's route stage (estimate); −3.061 ns (TNS −162.8) in the flow's extraction of droute_1; −3.943 ns with 308 of 20,112 endpoints missing at sign-off on droute_1 without the ECO (signoff_1), behind slew misses (R32); on the present flow −2.047 ns (TNS −98.5) in the flow's extraction of the clean-clone route (signoff_3) and −1.702 ns after the ECO's slew pass on droute_3 (eco_2) | `runs/groute_36.rst`, `runs/droute_1.rst`, `runs/droute_3.rst` |
| Hold, both corners | ≥ 0 | −0.225 ns slow, −0.384 ns fast at the end of groute_49's route stage; −0.350 ns fast in func (10 endpoints) at sign-off on droute_1 without the ECO, and −2.133 ns in shift at D inputs before the shift constraints changed; with the present constraints the shift misses are the same scan-input ones (signoff_2, R33); on the present flow −0.045 ns fast after detailed routing (signoff_3, flow extraction) | `runs/groute_36.rst`, `runs/droute_1.rst`, `runs/droute_3.rst` |
| Routing | no overflow, no DRC | no global-route overflow (groute_49); droute_1 ended after 64 iterations with one Metal5 short of a signal net with a VDD strap, which sign-off's routing and LVS checks report; the present flow's detailed route leaves two Metal5 shorts with an SRAM VDD strap (signoff_3), and the ECO's route on droute_3 four with supply straps (eco_2) | `runs/droute_1.rst`, `runs/droute_3.rst` |
| Slew and capacitance | Liberty's and the SDC's limits | 287 slew and 122 capacitance pins over at the slow corner, worst 5.931 ns against 2.507 and 627.5 fF against 300 (signoff_1); after the ECO's slew pass on droute_3, 61 slew and 13 capacitance pins over in the flow's extraction (eco_2) | `runs/droute_1.rst`, `runs/droute_3.rst` |
| Size | 32,000 cells planned, 64,000 locked | 55,826 cells with ties on the current RTL (44,169 logic cells on the earlier RTL) | `build/flow/reports/synth_stat.txt`, `runs/synth_cells.rst` |
| Outline | 1.6:1 at 53% starting utilization | 2,519.04 x 1,576.26 um die, 52.9% | `doc/floorplan.rst` |
| Keep-out | 160 x 160 um at the north-east corner, no cells, no Metal1 to Metal5 | placed and checked | `scripts/check_floorplan.tcl` |
| Scan | 16 chains balanced within 5% | 16 chains of 594 and 595 flops, 13 lockup latches, none ending on a synchronizer or an element without reset (stitched database of groute_49); flushed in simulation on the earlier stitched netlist | `flow/stitch.tcl`, `runs/stitch_1.rst`, `scripts/scan_shift.sh` |
| Spare cells | every point within 150 um of a cluster | worst point 148.4 um on the spare-cell database of groute_49, 162 clusters | `scripts/check_spares.tcl` |
| Coverage | 90% of lines and branches | 98.7% lines, 95.9% branches | `signoff run --only coverage` |
| Mutants | 85% of 30, 70% of 20 in control | 100% (30 of 30) and 95% (19 of 20); survivor 91 listed below | `signoff run --only mutants`, with the bench of this commit |
| Gate-level bench | every run on both netlists | all 11 runs pass on the synthesized netlist; on signoff_1's final netlist only `mbist_diag` passes, because two SRAMs were clocked from a gated tree (R31, since changed) | `runs/droute_1.rst` |
| Memory BIST | passes on the final netlist | `mbist_diag` passes on signoff_1's final netlist and prints every macro's result lines; `mbist` fails there in its data check after the BIST (R31) | `runs/droute_1.rst`, `runs/gatesim_1.rst` |
| Static IR drop | 1.6% at the workload's power | not measured: the workload failed on signoff_1's final netlist (R31) | |
| DRC, LVS, antennas, density | clean on the filled GDS | signoff_1: the DRC deck finds only density items (Metal2, Metal3 and Metal5 at 26.89%, 31.54% and 33.15% against 35%, 7 windows of 800 um, and TM2.c, R13), Activ, GatPoly and Metal1 pass at 36.96%, 20.77% and 38.86%; LVS finds the one short; 59 nets over their antenna ratio. The committed fill gives 31.03%, 34.19% and 46.98% on the same layout, with one Metal2 window short (density deck alone); with region fill on Metal2 and Metal3 the density deck reads 40.19% and 41.01% on the same layout and reports TM2.c alone (fill_3) | `runs/droute_1.rst`, `runs/droute_3.rst` |

## RTL freeze

RTL freeze is declared at commit 465c3bc ("Gather BIST read data per
region and register each buffer half's read word", 23 December 2026), the
last commit that changed `rtl/`. The routes of this session called for no
RTL change: the setup and recovery misses of the trial run came from
unbuffered long nets and the reset tree's buffers, which the flow now
handles (review R32, R34). On that RTL the flow's floorplan report
(`build/flow/reports/floorplan.txt`, clean-clone run of 24 December 2026)
reads:

| Figure | Value |
|---|---|
| Standard-cell area after scan replacement | 987,572 um² |
| Spare-cell allowance | 13,000 um² |
| Macros, halos of 10 um, keep-out | 1,738,407 + 260,334 + 25,600 um² |
| Cells and spares divided by 0.53 | 1,887,873 um² |
| Core | 2,509.44 x 1,561.14 um (3,917,587 um²) |
| Die | 2,519.04 x 1,576.26 um, 1.598:1 |
| Starting utilization of the free core | 52.85% |

After freeze an RTL change needs a reason from a report, a review row or a
failing test. CI runs coverage among its sign-off groups (`make ci`).

## Known misses

- One mutant survives the bench: the BIST's next-macro condition stuck at 1
  (survivor 91, `rtl/tbaq_mbist.sv`). By the RTL as read, it changes only the macro register's
  value after a run has ended, which reaches the ports only as the address
  and data of a disabled SRAM until the next run loads the register again,
  so no bench run tells it apart. The two reset-synchronizer survivors of
  the earlier bench (35 and 102) are caught by the core-release trials of
  the `resets` run.
- No bench run forces a regional BIST read-data register, so the rule that
  a fault there is never charged to another region's macro rests on the
  RTL as read (review R24).
- The hand-off views (`make views`) and `make signoff` have never run.
  The IR and power checks have no figure yet, since the only final
  netlist failed the workload (R31). The IR sources in
  `signoff/tbaq.toml` are the supply pins' centres as the grid stage
  places them on this die.
- The core reset's release missed recovery at 68 registers by up to
  0.478 ns, and one clock pin's slew was 206.98 ps against 150 ps at the
  typical corner (signoff_1). The flow now sizes the reset trees (R34,
  +3.105 ns in droute_3's extraction) and buffers registers on upper
  clock-tree levels (R35); sign-off has not judged either yet.
- The ECO on the routed database does not close the long nets: its
  rerouting lengthens other gather-register nets past their limits
  (eco_2, `runs/droute_3.rst`, Section 7), and one SRAM address pin of
  the clean-clone run found no room for a hold delay cell within 60 um.
- The flow's own timing after extraction was first read in the session
  that extracted, which gave +1.299 ns of setup where the written SPEF
  gives -3.061 ns; the flow now reads its SPEF back before it reports
  (`runs/droute_1.rst`, Section 3). Why the session differs was not
  found.
- The first ECO's detailed route did not converge in ten iterations
  with 93 buffers placed beside their drivers, 22 of them within
  82 x 72 um (`runs/droute_1.rst`, Section 4); the ECO on the flow with
  the route stage's margin has not been judged yet.
- The route stage's design repair once re-routed the nets of every
  repeater it inserted, and on groute_25's overflowing route it ran
  2 h 10 min without finishing (a probe, `runs/groute_24.rst`, Section 4).
  The stage now repairs outside the router's incremental mode, and on
  groute_49's route it ran to its end in 13 min 38 s
  (`runs/groute_36.rst`, Section 4).
- The global route of the committed flow has no overflow, but the runs
  swing widely with small changes (18 to 126 overflows for changes that
  should not matter, `runs/groute_36.rst`), so its margin is not known.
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
| `constraints/` | SDC of the modes `func`, `shift` and `mbist` |
| `flow/` | Tcl and Python scripts of each flow stage |
| `scripts/` | The project's own checks: floorplan, spares, four-state reset, scan shift, global-router probe |
| `signoff/` | Sign-off configuration, the locked limits and the pending list |
| `doc/` | Specification, interface, BIST, floorplan, integration notes, review table |
| `runs/` | Run table and run records |

## Tools

The flow uses Yosys with its built-in `read_slang`, OpenROAD, KLayout,
Verilator 5, Icarus Verilog 13 and Python 3 with NumPy, as installed on the
build machine, and the IHP SG13G2 kit in `$PDK_ROOT`. Sign-off is the
installed command `signoff`, which the project needs and does not contain.
Only its SIGNOFF PASS counts as signed off.

## Use

The test command, which CI runs, is

    make ci

It runs `signoff run signoff/tbaq.toml --only lock,design,bench,coverage,mutants`,
the flow through placement and scan stitching with the floorplan and scan
checks, `signoff run --early` on the placed database, the four-state reset
simulation, the global-router probe (`make grt-probe`, which holds the
router's model of Metal5 over a buffer SRAM), the scan shift
simulation and the TopMetal2 check's run on a case where it must fail.
From a clean checkout it took
about 28 minutes on this machine on 24 December 2026 (28 min 2 s at
commit "Add the layout picture of droute_3", beside a flow run), 20 of them in the mutant check. `make place` builds the
placed database, `make groute` runs the flow through the route stage,
`make droute` the detailed route with its extraction, `make eco` the ECO on
the routed database (fanout, slew and capacitance buffers, hold delay
cells and antenna diodes, with one detailed route), and `make signoff` rebuilds to the filled GDS,
writes the hand-off views and runs the full sign-off and the project's
own checks on the final database (scan shift, four-state reset, spare
cells, floorplan and no TopMetal2). `make fourstate` and `make scan-sim`
run the four-state reset simulation and the scan shift simulation. Every
stage runs with eight threads (`THREADS`), since the placer, the tree
builder and the routers give the same result again only at the same
count. Every result
is rebuilt from the committed files into `build/`.
