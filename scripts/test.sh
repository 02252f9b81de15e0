#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

threads=${THREADS:-8}
out=build/ci
mkdir -p "$out"
passed=0
failed=0

# each step's log goes to build/ci; a failed step shows its tail and the run goes on to the others
step() {
    local name=$1
    shift
    local start=$SECONDS
    echo "== $name"
    if "$@" > "$out/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "   passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        tail -40 "$out/$name.log"
        echo "   FAILED in $((SECONDS - start)) s, see $out/$name.log"
    fi
}

step signoff-bench signoff run signoff/zalau_dce.toml --only lock,design,bench,mutants,coverage -j $threads --out "$out/signoff"

# Each stage fails on an unconstrained endpoint, a constraint that names nothing, an illegal macro or a loose supply pin.
step flow make THREADS=$threads global-place

placed=build/zalau_dce/3_1_global_place.odb
step signoff-early signoff run signoff/zalau_dce.toml --early "$placed" -j $threads --out "$out/signoff-early"
step floorplan-check env CHECK_INPUT="$placed" openroad -no_init -exit -threads $threads scripts/check_floorplan.tcl

echo "$passed passed, $failed failed"
((failed == 0))
