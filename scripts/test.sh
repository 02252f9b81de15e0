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

# the memories' run-time Liberty copies, which the sign-off configuration names
step power-views make power-views

step signoff-bench signoff run signoff/zalau_dce.toml --only lock,design,bench,mutants,coverage -j $threads --out "$out/signoff"

# sign-off builds the bench at its default of one engine, so the other accepted counts run here
step bench-engines make bench-engines ENGINES_BUILD="$out/bench-engines"

# the unit benches, and the proofs that two mutants which no bench can see change no output
step unit make unit
step proofs make -j2 proofs

# Each stage fails on an unconstrained endpoint, a constraint that names nothing, an illegal macro or a loose supply pin.
# The flow runs through the clock tree, whose database the bad-input test below needs.
step flow make THREADS=$threads cts

placed=build/zalau_dce/3_1_global_place.odb
step signoff-early signoff run signoff/zalau_dce.toml --early "$placed" -j $threads --out "$out/signoff-early"
step floorplan-check env CHECK_INPUT="$placed" openroad -no_init -exit -threads $threads scripts/check_floorplan.tcl

# each of the project's own checks, on a copy of its input with one fault put in, must reject it for that fault
step bad-inputs make check-bad-inputs CHECKS_DB=build/zalau_dce/4_1_cts.odb CHECKS_PARASITICS=placement CHECKS_THREADS=3

echo "$passed passed, $failed failed"
((failed == 0))
