#!/usr/bin/env bash
# ======================================================================
# scan_shift.sh
# Scan shift simulation of the stitched netlist
# ======================================================================

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

pdk=${PDK_ROOT:-/opt/pdk}
build=${BUILD:-build/flow}
out=${SCAN_DIR:-build/checks/scan}
report=${SCAN_REPORT:-$build/reports/scan_chains.txt}
threads=${SCAN_THREADS:-4}
mkdir -p "$out"

# ----------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------

# The stitched netlist, or one written here from the stitched database
netlist=${1:-}
if [ -z "$netlist" ]; then
    if [ -f "$build/stitch.v" ]; then
        netlist=$build/stitch.v
    else
        netlist=$build/stitch.odb
    fi
fi
if [ ! -f "$netlist" ]; then
    echo "SCAN FAIL: no stitched netlist or database at $netlist"
    exit 1
fi
if [[ "$netlist" == *.odb ]]; then
    printf 'read_db %s\nwrite_verilog %s\n' "$netlist" "$out/stitch.v" > "$out/write_netlist.tcl"
    openroad -no_init -exit -threads "$threads" "$out/write_netlist.tcl" > "$out/write_netlist.log" 2>&1 ||
        { tail -20 "$out/write_netlist.log"; echo "SCAN FAIL: no netlist written from $netlist"; exit 1; }
    netlist=$out/stitch.v
fi
echo "scan: $netlist"

# ----------------------------------------------------------------------
# Chains traced from the netlist, against the flow's report
# ----------------------------------------------------------------------

compare=()
if [ "$report" != "none" ]; then
    if [ ! -f "$report" ]; then
        echo "SCAN FAIL: no chain report at $report"
        exit 1
    fi
    compare=(--report "$report")
fi
python3 tests/scan/scan_chains.py "$netlist" "${compare[@]}" --expected "$out/expected.hex" ||
    { echo "SCAN FAIL: the chains do not trace as reported"; exit 1; }

# ----------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------

# Functions from the kit's Liberty, which leaves out the clock gate.
# Verilator hands a flop the new value of a latch that opens on the flop's
# own edge, so the latches get a small delay to output: a lockup latch that
# opens on the next group's edge then adds a shift cycle, as in silicon.
liberty=$pdk/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
yosys -q -p "read_liberty -ignore_miss_func -ignore_miss_dir $liberty; write_verilog -noattr $out/cells_liberty.v" \
    > "$out/cells.log" 2>&1
sed -E '/^module sg13g2_dl[lh]/,/^endmodule/ s/^  assign (Q|Q_N) = (IQ|IQN);/  assign #0.1 \1 = \2;/' \
    "$out/cells_liberty.v" > "$out/cells.v"

# ----------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------

verilator --binary --timing -j "$threads" --timescale 1ns/1ps \
    -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
    --top-module scan_tb -Mdir "$out/obj" -CFLAGS -O0 \
    tests/scan/scan_tb.sv "$netlist" "$out/cells.v" tb/cells/sg13g2_slgcp_1.v \
    tb/tbaq_tb_fault_pkg.sv tb/models/*.sv \
    > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; echo "SCAN FAIL: the bench did not build"; exit 1; }

"$out/obj/Vscan_tb" +expected="$out/expected.hex" > "$out/sim.log" 2>&1 || true
grep -v "^- " "$out/sim.log"
if ! grep -q "^SCAN PASS" "$out/sim.log"; then
    grep -q "^SCAN FAIL" "$out/sim.log" || echo "SCAN FAIL: the simulation ended without a result"
    exit 1
fi
