#!/usr/bin/env bash
# ======================================================================
# formal_next_macro.sh
# Proof that the mutant check's survivor 91 changes no output of the BIST
# but the shared SRAM buses while no macro on their port is enabled, and
# the proof's run on a faulty copy, where it must fail
# ======================================================================
#
# Survivor 91 is the next-macro condition stuck at 1 in the logic of the
# macro register of rtl/tbaq_mbist.sv: at the end of every macro's test the
# register advances, whether or not the run goes on to another macro. The
# copy that this script makes advances it so. The harness is
# tests/formal/mbist_next_macro_miter.sv; k-induction of depth 12 (yices)
# must end with PASS. An error, a time-out or an unknown result fails the
# check. The faulty copy loads macro 1 in place of macro 0 at the start of
# a run over all macros, which the harness must catch.

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

out=${FORMAL_DIR:-build/checks/formal_next_macro}
limit=${FORMAL_TIMEOUT:-900}
rm -rf "$out"
mkdir -p "$out"

# ----------------------------------------------------------------------
# The two copies of the BIST
# ----------------------------------------------------------------------

python3 - "$root/rtl/tbaq_mbist.sv" "$out" <<'PY'
import sys

source, out = sys.argv[1], sys.argv[2]
text = open(source).read()

def copy(name, old, new):
    if text.count(old) != 1:
        sys.exit(f"FORMAL FAIL: the copy {name} could not be made from {source}")
    body = text.replace(old, new).replace("module tbaq_mbist\n", "module tbaq_mbist_mutant\n")
    open(f"{out}/mbist_{name}.sv", "w").write(body)

# survivor 91: the macro register advances at every macro's end
copy("survivor_91",
     "                    if (next_macro) begin\n"
     "                        macro     <= macro + 4'd1;\n",
     "                    macro <= macro + 4'd1;\n"
     "                    if (next_macro) begin\n")

# faulty copy: a run over all macros starts at macro 1
copy("start_at_1",
     "macro        <= command[4] ? 4'd0 : command[3:0];",
     "macro        <= command[4] ? 4'd1 : command[3:0];")
PY

write_sby() {
    local name=$1
    local mutant=$2
    cat > "$out/$name.sby" <<SBY
[options]
mode prove
depth 12

[engines]
smtbmc yices

[script]
read_slang --top mbist_next_macro_miter tbaq_mbist_pkg.sv tbaq_mbist_pattern.sv tbaq_mbist_seq.sv tbaq_mbist_diag.sv tbaq_mbist.sv tbaq_mbist_mutant.sv mbist_next_macro_miter.sv
prep -top mbist_next_macro_miter
setundef -zero -init

[files]
$root/rtl/tbaq_mbist_pkg.sv
$root/rtl/tbaq_mbist_pattern.sv
$root/rtl/tbaq_mbist_seq.sv
$root/rtl/tbaq_mbist_diag.sv
$root/rtl/tbaq_mbist.sv
tbaq_mbist_mutant.sv $mutant
$root/tests/formal/mbist_next_macro_miter.sv
SBY
}

run_sby() {
    local name=$1
    local rc=0
    (cd "$out" && timeout "$limit" sby -f "$name.sby" > "$name.log" 2>&1) || rc=$?
    echo "$rc"
}

write_sby next_macro "$root/$out/mbist_survivor_91.sv"
write_sby next_macro_start_at_1 "$root/$out/mbist_start_at_1.sv"

status=0

rc=$(run_sby next_macro)
if [ "$rc" -eq 0 ] && grep -q "DONE (PASS, rc=0)" "$out/next_macro.log"; then
    echo "FORMAL PASS next_macro: survivor 91 changes no BIST output but idle SRAM buses (k-induction, depth 12)"
else
    echo "FORMAL FAIL next_macro: sby returned $rc (see $out/next_macro.log)"
    grep "summary\|ERROR\|DONE" "$out/next_macro.log" | tail -5 || true
    status=1
fi

rc=$(run_sby next_macro_start_at_1)
if [ "$rc" -eq 2 ] && grep -q "DONE (FAIL, rc=2)" "$out/next_macro_start_at_1.log" \
    && grep -q "failed assertion mbist_next_macro_miter\." "$out/next_macro_start_at_1.log"; then
    echo "FORMAL PASS next_macro_start_at_1: the faulty copy fails, $(grep -o 'failed assertion [^ ]* at [^ ]* step [0-9]*' "$out/next_macro_start_at_1.log" | head -1)"
else
    echo "FORMAL FAIL next_macro_start_at_1: the faulty copy was not caught (sby returned $rc, see $out/next_macro_start_at_1.log)"
    status=1
fi

exit $status
