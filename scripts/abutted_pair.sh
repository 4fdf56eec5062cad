#!/bin/bash
# ----------------------------------------------------------------------------
# abutted_pair.sh  Abutted pair timing at each corner
# ----------------------------------------------------------------------------

set -euo pipefail

if [[ $# -lt 2 ]]; then
    echo "usage: $0 VIEWS_DIR OUT_DIR [CORNER ...] | --shift LIB_IN LIB_OUT PIN PS" >&2
    exit 2
fi

# ============================================================================
# Arc shift for the fault run
# ============================================================================

# Adds PS to the clock-to-output delays (not the slews) of one output pin.
if [[ ${1:-} == --shift ]]; then
    awk -v pin="pin(\"$4\")" -v shift="$5" '
        /^ *pin\(/          { inside = index($0, pin) > 0 }
        /cell_(rise|fall)\(/ { delay = 1 }
        /_transition\(/     { delay = 0 }
        inside && delay && match($0, /values\("[^"]*"\)/) {
            count = split(substr($0, RSTART + 8, RLENGTH - 10), values, ",")
            list = ""
            for (i = 1; i <= count; i++) list = list (i > 1 ? "," : "") sprintf("%.5f", values[i] + shift)
            $0 = substr($0, 1, RSTART - 1) "values(\"" list "\")" substr($0, RSTART + RLENGTH)
            shifted++
        }
        { print }
        END { if (!shifted) { print "no delay table of " pin > "/dev/stderr"; exit 1 } }
    ' "$2" > "$3"
    exit 0
fi

# ============================================================================
# Timing sessions
# ============================================================================

views=$1
out=$2
shift 2
corners=${*:-ss tt ff}
tool="sta -no_init -no_splash -threads 3 -exit"

mkdir -p "$out"
: > "$out/usage.txt"
for corner in $corners; do
    mkdir -p "$out/$corner"
    rm -f "$out/$corner"/*.txt
    for step in flat model; do
        PAIR_STEP=$step PAIR_CORNER=$corner PAIR_VIEWS=$views PAIR_OUT=$out \
            /usr/bin/time -f "$corner $step %e s %M kB" -a -o "$out/usage.txt" \
            $tool scripts/abutted_pair.tcl > "$out/$corner/$step.log" 2>&1 ||
            { echo "abutted pair: the $corner $step session failed, see $out/$corner/$step.log"; exit 1; }
    done
done

# ============================================================================
# Comparison
# ============================================================================

cat "$out/usage.txt"
PAIR_STEP=compare PAIR_CORNERS="$corners" PAIR_VIEWS=$views PAIR_OUT=$out \
    $tool scripts/abutted_pair.tcl 2>&1 | tee "$out/compare.txt"
