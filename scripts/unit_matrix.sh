#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# unit_matrix.sh  Verilator run of the matrix path unit testbench
# ----------------------------------------------------------------------------

set -u

fail() {
    echo "unit_matrix: FAIL ($*)"
    exit 1
}

root=$(cd "$(dirname "$0")/.." && pwd)
out=${1:-$root/build/checks/unit_matrix}
rtl=${RTL_DIR:-$root/rtl}
models=$root/tb/models
sources=(
    "$models/ICGx1_ASAP7_75t_R.v" "$models/fakeram_256x128.v"
    "$rtl/clock_gate.sv" "$rtl/sram_256x128.sv" "$rtl/bus_tap.sv" "$rtl/cov_accum.sv"
    "$rtl/rsqrt_unit.sv" "$rtl/matrix_engine.sv" "$rtl/matrix_unit.sv" "$rtl/matrix_store.sv"
    "$root/tb/matrix_unit_tb.sv"
)
command -v verilator >/dev/null || fail "verilator not found"
command -v python3 >/dev/null || fail "python3 not found"
for file in "${sources[@]}"; do
    [ -s "$file" ] || fail "missing $file"
done
mkdir -p "$out"

# ============================================================================
# Vectors
# ============================================================================

# The reference model gives the hand-off word and the store word of every
# bundle. The bus phase sends a one-layer, a two-layer and a second one-layer
# slot, and the hand-off phase alternates runs of the two kinds.
OMP_NUM_THREADS=1 OPENBLAS_NUM_THREADS=1 python3 - "$root/model" "$out/vectors.txt" <<'EOF' \
    > "$out/vectors.log" 2>&1 || { tail -5 "$out/vectors.log"; fail "vector generation, see $out/vectors.log"; }
import sys

import numpy as np

sys.path.insert(0, sys.argv[1])
import fuxin_model as fm
import gen_cases as gc

CARRIER = 2
RESIDUALS = 12

# Bank, two_layers, modulation and bundle count of each slot or run
BUS_SLOTS = ((0, 0, 1, 256), (1, 1, 3, 256), (0, 0, 1, 64))
HANDOFF_RUNS = ((0, 0, 1, 48), (1, 1, 3, 48), (0, 0, 1, 48), (1, 1, 3, 48))

rng = np.random.default_rng(11)
lines = ["loading %04x" % gc.LOADING, "carrier %d" % CARRIER]


def bundle_line(bank, index, bundle):
    C, cov_word = fm.cov_accum(bundle["residuals"], gc.LOADING)
    word, _ = fm.matrix_unit(C, bundle["H"], bundle["two_layers"])
    return "bundle %d %02x %d %096x %056x %096x" % (
        bank, index, bundle["two_layers"], cov_word, fm.pack_cov_channel(bundle["H"]), word)


lines.append("phase bus")
for bank, two_layers, modulation, count in BUS_SLOTS:
    settings = fm.pack_slot_start(bank, two_layers, modulation, gc.LLR_SHIFT[modulation])
    lines.append("slot %03x %032x" % (fm.make_tag(CARRIER, fm.KIND_CONTROL, fm.SLOT_START), settings))
    for index in range(count):
        bundle = gc.make_bundle(rng, modulation, two_layers, RESIDUALS)
        lines.append(bundle_line(bank, index, bundle))
        lines += ["beat %03x %032x" % beat for beat in gc.bundle_beats(bundle, CARRIER, index)]

lines.append("phase handoff")
for bank, two_layers, modulation, count in HANDOFF_RUNS:
    for index in range(count):
        lines.append(bundle_line(bank, index, gc.make_bundle(rng, modulation, two_layers, RESIDUALS)))

with open(sys.argv[2], "w") as output:
    output.write("\n".join(lines) + "\n")
EOF

# ============================================================================
# Build
# ============================================================================

# The kit model of the clock gate holds timing checks that Verilator does not
# run, so a behavioural model of the same cell stands in for it.
verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --x-initial unique --x-assign unique --top-module matrix_unit_tb -Mdir "$out/obj" -o sim \
    "${sources[@]}" > "$out/build.log" 2>&1 || { grep "%Error" "$out/build.log" | head -5; fail "build errors, see $out/build.log"; }

# ============================================================================
# Run
# ============================================================================

"$out/obj/sim" +vectors="$out/vectors.txt" > "$out/run.log" 2>&1
status=$?
grep -E '^(FAIL|budget|phase|bus|handoff| +interval)' "$out/run.log"

verdict=$(grep '^matrix_unit_tb: ' "$out/run.log" | tail -1)
[ -n "$verdict" ] || fail "no verdict in $out/run.log"
[ "$verdict" = "matrix_unit_tb: PASS" ] && [ $status -eq 0 ] || fail "see $out/run.log"
echo "unit_matrix: PASS"
