#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# reset_xcheck.sh  Icarus four-state reset run on RTL or netlist
# ----------------------------------------------------------------------------

set -u

fail() {
    echo "reset_xcheck: FAIL ($*)"
    exit 1
}

[ $# -ge 4 ] || fail "usage: reset_xcheck.sh OUT_DIR CELL_MODELS rtl|netlist FILE..."
out=$1
cells=$2
kind=$3
shift 3
root=$(cd "$(dirname "$0")/.." && pwd)
tools="iverilog vvp"
[ "$kind" = rtl ] && tools="$tools yosys"
for tool in $tools; do
    command -v $tool >/dev/null || fail "$tool not found"
done
for file in "$cells" "$@" "$root"/tb/models/fakeram_256x128.v "$root"/tb/models/fakeram_256x64.v; do
    [ -s "$file" ] || fail "missing $file"
done
mkdir -p "$out"

# ============================================================================
# Design
# ============================================================================

# Icarus cannot parse every construct of the RTL, so Yosys elaborates it into
# RTL cells first. The clock gate stays a kit cell instance, and the kit model
# (latch and AND) then decides what a gated register sees during reset. Every
# register becomes a flop that an unknown clock edge makes unknown.
case $kind in
rtl)
    design=$out/rtl_elaborated.v
    echo '(* blackbox *) module ICGx1_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK); endmodule' \
        > "$out/icg_stub.v"
    yosys -q -l "$out/yosys.log" -p "
        read_verilog -lib $out/icg_stub.v $root/tb/models/fakeram_256x128.v $root/tb/models/fakeram_256x64.v
        read_slang $* --top fuxin_sd
        hierarchy -top fuxin_sd
        proc
        bwmuxmap
        opt_clean
        memory
        dffunmap
        techmap -map $root/tb/reset_xcheck_map.v
        opt_clean
        select -assert-none t:\$dff t:\$dlatch t:\$adff t:\$mem*
        write_verilog -noattr $design" >/dev/null 2>&1 || fail "yosys could not elaborate the RTL, see $out/yosys.log"
    ;;
netlist)
    design=$1
    ;;
*)
    fail "unknown design kind $kind"
    ;;
esac

# ============================================================================
# Compile and run
# ============================================================================

iverilog -g2012 -o "$out/reset_xcheck.vvp" -s reset_xcheck_tb "$root/tb/reset_xcheck_tb.sv" "$design" \
    "$root/tb/reset_xcheck_flop.v" \
    "$root/tb/models/fakeram_256x128.v" "$root/tb/models/fakeram_256x64.v" "$cells" > "$out/compile.log" 2>&1 \
    || fail "compile errors, see $out/compile.log"
vvp -n "$out/reset_xcheck.vvp" > "$out/run.log" 2>&1
grep -v '^VCD\|\$finish called' "$out/run.log"

verdict=$(grep '^reset_xcheck: ' "$out/run.log" | tail -1)
[ -n "$verdict" ] || fail "no verdict in $out/run.log"
[ "$verdict" = "reset_xcheck: PASS" ]
