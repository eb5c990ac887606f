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
scan stitching, spare-cell placement and the clock tree. The first global
route overflows over the buffer and power macros (27,666 overflows,
`runs/groute_1.rst`), so detailed routing, fill, the GDS and the full
sign-off run have not been made. The floorplan and the BIST read-data
wiring must change first. Every open item stands in `signoff/pending` or
in the table below.

![Placed layout](runs/place_1.png)

## Targets and results

The next table gives the specification's targets against the measured
figures, with the run that produced each. Runs are described in `runs/`.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Throughput | 1 sample a cycle, sustained | 1.0000 over 20 blocks | bench run `workload` |
| Allocation window | first read within 768 cycles of the last FFT output | 720 cycles at 8 lanes | window assertion in every bench block |
| Core clock, slow corner with 5% OCV | 8.333 ns, setup slack ≥ 0 | −0.345 ns placed on the current RTL; on the earlier RTL −0.196 ns placed and −0.065 ns after the clock tree | `runs/place_2.rst`, `runs/place_1.rst`, `runs/cts_1.rst` |
| Hold, both corners | ≥ 0 | +0.175 ns slow, +0.071 ns fast after the clock tree | `runs/cts_1.rst` |
| Routing | no overflow, no DRC | 27,666 global-route overflows; detailed route not run | `runs/groute_1.rst` |
| Size | 32,000 cells planned, 64,000 locked | 44,169 logic cells, 55,398 with ties | `runs/synth_cells.rst` |
| Outline | 1.6:1 at 53% starting utilization | 2,508.96 x 1,568.70 um die, 52.9% | `doc/floorplan.rst` |
| Keep-out | 160 x 160 um at the north-east corner, no cells, no Metal1 to Metal5 | placed and checked | `scripts/check_floorplan.tcl` |
| Scan | 16 chains balanced within 5% | 16 chains of 576 and 577 flops, 11 lockup latches, each ending on a reset flop, flushed in simulation | `runs/stitch_1.rst`, `scripts/scan_shift.sh` |
| Spare cells | every point within 150 um of a cluster | fails: worst point 220.6 um | `runs/spares_1.rst` |
| Coverage | 90% of lines and branches | 99.2% lines, 95.9% branches | `signoff run --only coverage` |
| Mutants | 85% of 30, 70% of 20 in control | 93.3% and 90% | `signoff run --only mutants` |
| Gate-level bench | every run on both netlists | passes on the synthesized and the stitched placed netlist | `runs/gatesim_1.rst` |
| Memory BIST | passes on the final netlist | passes on the stitched placed netlist, all 15 macros | `runs/gatesim_1.rst` |
| Static IR drop | 1.6% at the workload's power | not measured | |
| DRC, LVS, antennas, density | clean on the filled GDS | not run; a trial fill of the placed layout misses Activ, GatPoly and Metal1 density before decap | `runs/fill_1.rst` |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the block, one module per file |
| `tb/` | Self-checking top-level testbench and SRAM models with fault injection |
| `model/` | Bit-exact reference model, Lloyd-Max generator and test-case generator |
| `tests/cases/` | Generated stimulus and expected output of each bench case |
| `constraints/` | SDC of the modes `func`, `shift` and `mbist` |
| `flow/` | Tcl and Python scripts of each flow stage |
| `scripts/` | The project's own checks: floorplan, spares, four-state reset, scan shift |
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
simulation and the scan shift simulation. From a clean checkout it took
about 27 minutes on this machine, 21 of them in the mutant check. `make place` builds the
placed database, and `make fourstate` and `make scan-sim` run the
four-state reset simulation and the scan shift simulation. Every result
is rebuilt from the committed files into `build/`.
