#!/usr/bin/env bash
# ======================================================================
# fourstate.sh
# Four-state reset simulation in Icarus
# ======================================================================

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

pdk=${PDK_ROOT:-/opt/pdk}
out=${FOURSTATE_DIR:-build/checks/fourstate}
mkdir -p "$out"

cells=$pdk/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$pdk/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# ----------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------

# The RTL of design.json, or the Verilog files given (a netlist)
if [ $# -eq 0 ]; then
    design="RTL"
    read -r -a sources < <(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
else
    design="$# files from $1"
    sources=("$@")
fi

# The kit's SRAM models in their functional form, which leaves out the
# timing checks that Icarus cannot apply
models=(
    "$srams/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
    "$srams/RM_IHPSG13_1P_256x16_c2_bm_bist.v"
    "$srams/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
    "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    "$srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
    "$cells/sg13g2_stdcell.v"
    "$cells/sg13g2_udp.v"
)

# ----------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------

echo "fourstate: $design"

if ! iverilog -g2012 -gsupported-assertions -DFUNCTIONAL -s fourstate_tb \
        -o "$out/fourstate.vvp" tests/fourstate/fourstate_tb.sv "${sources[@]}" "${models[@]}" \
        > "$out/compile.log" 2>&1; then
    grep -v "sorry:" "$out/compile.log" | tail -20
    echo "FOURSTATE FAIL: the bench did not compile"
    exit 1
fi

status=0
vvp -n "$out/fourstate.vvp" > "$out/sim.log" 2>&1 || status=$?
awk '/^FOURSTATE| unknown in [0-9]+ samples/ {print; next} /unknown control output/ && shown++ < 20' "$out/sim.log"

# An assertion of the design that fails counts as well
errors=$(grep -c "^ERROR:" "$out/sim.log" || true)
if [ "$errors" -gt 0 ]; then
    grep -A1 "^ERROR:" "$out/sim.log" | head -10 || true
    echo "FOURSTATE FAIL: $errors assertion failures in the design (log in $out/sim.log)"
    exit 1
fi
if [ $status -ne 0 ] || ! grep -q "^FOURSTATE PASS" "$out/sim.log"; then
    echo "FOURSTATE FAIL: simulation ended with status $status (log in $out/sim.log)"
    exit 1
fi
