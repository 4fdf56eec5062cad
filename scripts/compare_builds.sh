#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# compare_builds.sh  Stage by stage comparison of two flow builds
# ----------------------------------------------------------------------------
#
# Usage: scripts/compare_builds.sh BUILD_A BUILD_B OUT_DIR
#
# BUILD_A and BUILD_B are two build/flow folders. Each stage's database is
# compared by sha1; where the files differ, a digest by name is compared as
# well (cells and connections up to the tree stage, guides after global
# routing, wires after detailed routing and the ECO), so that a difference
# in the order of objects alone is told from one in content. The script
# prints one line a stage and fails if any stage's content differs or a
# database is missing.
set -uo pipefail
a=$1; b=$2; out=$3
mkdir -p "$out"
here=$(cd "$(dirname "$0")" && pwd)
status=0
for stage in synth floorplan gplaced placed cts grt routed eco final; do
    fa=$a/$stage.odb; fb=$b/$stage.odb
    if [ ! -f "$fa" ] || [ ! -f "$fb" ]; then
        echo "$stage: missing database ($fa or $fb)"; status=1; continue
    fi
    if cmp -s "$fa" "$fb"; then echo "$stage: same file"; continue; fi
    case $stage in
        grt) kind=guides ;;
        routed|eco|final) kind=wires ;;
        *) kind=cells ;;
    esac
    for side in a b; do
        db=$([ $side = a ] && echo "$fa" || echo "$fb")
        DIGEST_DB=$db DIGEST_OUT=$out/${stage}_$side.txt DIGEST_KIND=$kind \
            openroad -no_init -no_splash -exit "$here/wire_digest.tcl" > "$out/${stage}_$side.log" 2>&1 &
    done
    wait
    if [ ! -s "$out/${stage}_a.txt" ] || [ ! -s "$out/${stage}_b.txt" ]; then
        echo "$stage: no digest (see $out/${stage}_a.log)"; status=1; continue
    fi
    if "$here/wire_compare.tcl" "$out/${stage}_a.txt" "$out/${stage}_b.txt" "" 0 > "$out/${stage}_compare.txt" 2>&1; then
        echo "$stage: other file, same $kind by name (object order differs)"
    else
        echo "$stage: other $kind: $(grep '^other nets' "$out/${stage}_compare.txt")"; status=1
    fi
done
exit $status
