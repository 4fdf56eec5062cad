#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# scan_shift.sh  Scan shift simulation of a stitched database
# ----------------------------------------------------------------------------

set -u

fail() {
    echo "scan_shift: FAIL ($*)"
    exit 1
}

[ $# -eq 3 ] || fail "usage: scan_shift.sh OUT_DIR CELL_MODELS DATABASE"
out=$1
cells=$2
database=$3
root=$(cd "$(dirname "$0")/.." && pwd)
for tool in openroad iverilog vvp; do
    command -v $tool >/dev/null || fail "$tool not found"
done
for file in "$cells" "$database" "$root"/tb/models/fakeram_256x128.v "$root"/tb/models/fakeram_256x64.v; do
    [ -s "$file" ] || fail "missing $file"
done
mkdir -p "$out"

# ============================================================================
# Chains and netlist
# ============================================================================

SCAN_DB=$database SCAN_CHAINS=$out/chains.txt SCAN_NETLIST=$out/netlist.v \
    openroad -no_init -no_splash -exit "$root/scripts/scan_shift.tcl" > "$out/trace.log" 2>&1 \
    || { tail -3 "$out/trace.log"; fail "chain trace failed, see $out/trace.log"; }

# ============================================================================
# Compile and run
# ============================================================================

iverilog -g2012 -o "$out/scan_shift.vvp" -s scan_shift_tb "$root/tb/scan_shift_tb.sv" "$out/netlist.v" \
    "$root/tb/models/fakeram_256x128.v" "$root/tb/models/fakeram_256x64.v" "$cells" > "$out/compile.log" 2>&1 \
    || fail "compile errors, see $out/compile.log"
vvp -n "$out/scan_shift.vvp" +chains="$out/chains.txt" > "$out/run.log" 2>&1
grep -v '\$finish called' "$out/run.log"

verdict=$(grep '^scan_shift: ' "$out/run.log" | tail -1)
[ -n "$verdict" ] || fail "no verdict in $out/run.log"
[[ $verdict == "scan_shift: PASS"* ]]
