#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# unit_cfg_regs.sh  Verilator run of the register-file unit testbench
# ----------------------------------------------------------------------------

set -u

fail() {
    echo "unit_cfg_regs: FAIL ($*)"
    exit 1
}

root=$(cd "$(dirname "$0")/.." && pwd)
out=${1:-$root/build/unit_cfg_regs}
rtl=${RTL_DIR:-$root/rtl}
clock_gate_model=${CLOCK_GATE_MODEL:-$root/tb/models/ICGx1_ASAP7_75t_R.v}
command -v verilator >/dev/null || fail "verilator not found"
for file in "$clock_gate_model" "$rtl/clock_gate.sv" "$rtl/cfg_regs.sv" "$root/tb/cfg_regs_tb.sv"; do
    [ -s "$file" ] || fail "missing $file"
done
mkdir -p "$out"

# ============================================================================
# Build
# ============================================================================

# The kit model of the clock gate holds timing checks that Verilator does not
# run, so a behavioural model of the same cell stands in for it.
verilator --binary --timing -j 3 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --x-initial unique --x-assign unique --top-module cfg_regs_tb -Mdir "$out/obj" -o sim \
    "$clock_gate_model" "$rtl/clock_gate.sv" "$rtl/cfg_regs.sv" "$root/tb/cfg_regs_tb.sv" \
    > "$out/build.log" 2>&1 || { grep "%Error" "$out/build.log" | head -5; fail "build errors, see $out/build.log"; }

# ============================================================================
# Run
# ============================================================================

"$out/obj/sim" > "$out/run.log" 2>&1
status=$?
grep -E '^(FAIL|clear|offsets|STATUS clear|COUNTER_CLEAR|w1c .*offsets|counter clear .*offsets|[0-9]+ passed)' "$out/run.log"

verdict=$(grep '^cfg_regs_tb: ' "$out/run.log" | tail -1)
[ -n "$verdict" ] || fail "no verdict in $out/run.log"
[ "$verdict" = "cfg_regs_tb: PASS" ] && [ $status -eq 0 ] || fail "see $out/run.log"
echo "unit_cfg_regs: PASS"
