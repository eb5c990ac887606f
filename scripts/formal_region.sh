#!/usr/bin/env bash
# ======================================================================
# formal_region.sh
# Proof that a fault in one region's BIST read-data register is never
# charged to a macro of another region (design review R24), and the
# proof's runs on two faulty copies of the compare, where it must fail
# ======================================================================
#
# The harness is tests/formal/mbist_region_miter.sv. The proof passes only
# when SymbiYosys ends with PASS; an error, a time-out or an unknown result
# fails the check. Each faulty copy must end with FAIL and a failed
# assertion of the harness, or the check fails too.

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

out=${FORMAL_DIR:-build/checks/formal_region}
limit=${FORMAL_TIMEOUT:-900}
rm -rf "$out"
mkdir -p "$out"

diag=rtl/tbaq_mbist_diag.sv

# ----------------------------------------------------------------------
# Faulty copies of the compare
# ----------------------------------------------------------------------

# or_all: the compare takes the OR of all five registers, the fault that
# the review found in the plan
sed -E 's/ *& \{64\{region_select\[[0-4]\]\}\}\)/)/' "$diag" > "$out/diag_or_all.sv"

# wrong_region: macro 10 (BUF_3) is compared against buffer half 1
sed -E 's/\|macro_bit\[14:11\], \|macro_bit\[10:7\]/|macro_bit[14:10], |macro_bit[9:7]/' "$diag" > "$out/diag_wrong_region.sv"

for copy in or_all wrong_region; do
    if cmp -s "$diag" "$out/diag_$copy.sv"; then
        echo "FORMAL FAIL: the faulty copy $copy could not be made from $diag" >&2
        exit 1
    fi
done

# ----------------------------------------------------------------------
# One SymbiYosys task for each copy of the compare
# ----------------------------------------------------------------------

write_sby() {
    local name=$1
    local diag_source=$2
    cat > "$out/$name.sby" <<SBY
[options]
mode prove

[engines]
abc pdr

[script]
read_slang --top mbist_region_miter tbaq_mbist_pkg.sv tbaq_mbist_pattern.sv tbaq_mbist_diag.sv mbist_region_miter.sv
prep -top mbist_region_miter

[files]
$root/rtl/tbaq_mbist_pkg.sv
$root/rtl/tbaq_mbist_pattern.sv
tbaq_mbist_diag.sv $diag_source
$root/tests/formal/mbist_region_miter.sv
SBY
}

run_sby() {
    local name=$1
    local rc=0
    (cd "$out" && timeout "$limit" sby -f "$name.sby" > "$name.log" 2>&1) || rc=$?
    echo "$rc"
}

write_sby region "$root/$diag"
write_sby region_or_all "$root/$out/diag_or_all.sv"
write_sby region_wrong_region "$root/$out/diag_wrong_region.sv"

status=0

# The design's compare: the proof must pass
rc=$(run_sby region)
if [ "$rc" -eq 0 ] && grep -q "DONE (PASS, rc=0)" "$out/region.log"; then
    echo "FORMAL PASS region: $(grep -c 'assert (' tests/formal/mbist_region_miter.sv) output equalities hold in every cycle (sby: $(sed -n 's/.*Elapsed clock time \[H:MM:SS (secs)\]: //p' "$out/region.log" | tail -1))"
else
    echo "FORMAL FAIL region: sby returned $rc (see $out/region.log)"
    grep "summary\|ERROR\|DONE" "$out/region.log" | tail -5 || true
    status=1
fi

# The faulty copies: the proof must find a counterexample
for copy in or_all wrong_region; do
    rc=$(run_sby "region_$copy")
    if [ "$rc" -eq 2 ] && grep -q "DONE (FAIL, rc=2)" "$out/region_$copy.log" \
        && grep -q "failed assertion mbist_region_miter\." "$out/region_$copy.log"; then
        echo "FORMAL PASS region_$copy: the faulty copy fails, $(grep -o 'failed assertion [^ ]* at [^ ]* step [0-9]*' "$out/region_$copy.log" | head -1)"
    else
        echo "FORMAL FAIL region_$copy: the faulty copy was not caught (sby returned $rc, see $out/region_$copy.log)"
        status=1
    fi
done

exit $status
