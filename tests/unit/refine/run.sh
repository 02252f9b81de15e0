#!/usr/bin/env bash
# usage: tests/unit/refine/run.sh [ENGINES...]
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build="$root/build/refine"
cd "$root"
mkdir -p "$build"

engine_counts=("$@")
if [ ${#engine_counts[@]} -eq 0 ]; then
  engine_counts=(1 2 3)
fi

# the cosine table is generated from the model; a missing one is made here, in the build tree only
table=rtl/zalau_cosine_table.sv
if [ ! -f "$table" ]; then
  python3 model/tables.py "$build"
  table="$build/zalau_cosine_table.sv"
fi

PYTHONDONTWRITEBYTECODE=1 python3 tests/unit/refine/cases.py "$build/cases"
count=$(cat "$build/cases/count.txt")

sources=(
  rtl/zalau_refine.sv
  rtl/zalau_engine.sv
  rtl/zalau_engine_tone.sv
  rtl/zalau_engine_rotate.sv
  rtl/zalau_engine_accumulate.sv
  rtl/zalau_newton.sv
  "$table"
  rtl/zalau_clock_gate.sv
  tb/models/ICGx2_ASAP7_75t_L.sv
  tests/unit/refine/zalau_refine_tb.sv
)

passed=0
failed=0

check() {
  local name=$1
  local log=$2
  grep -E "^(FIGURE|refine|BENCH FAIL)" "$log" | sed "s/^/$name: /" | head -25 || true
  if [ "$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    passed=$((passed + 1))
  else
    echo "$name: failed, see $log"
    failed=$((failed + 1))
  fi
}

# two-state with Verilator, four-state with Icarus so that an unknown output after reset fails
for engines in "${engine_counts[@]}"; do
  objects="$build/verilator_$engines"
  rm -rf "$objects"
  if verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
      --top-module zalau_refine_tb -GENGINES="$engines" \
      -Mdir "$objects" -o zalau_refine_tb "${sources[@]}" > "$build/verilator_$engines.build.log" 2>&1; then
    "$objects/zalau_refine_tb" +cases="$build/cases" +count="$count" > "$build/verilator_$engines.log" 2>&1 || true
    check "verilator ENGINES=$engines" "$build/verilator_$engines.log"
  else
    echo "verilator ENGINES=$engines: build failed, see $build/verilator_$engines.build.log"
    failed=$((failed + 1))
  fi

  if iverilog -g2012 -s zalau_refine_tb -P zalau_refine_tb.ENGINES="$engines" \
      -o "$build/icarus_$engines.vvp" "${sources[@]}" > "$build/icarus_$engines.build.log" 2>&1; then
    vvp -n "$build/icarus_$engines.vvp" +cases="$build/cases" +count="$count" > "$build/icarus_$engines.log" 2>&1 || true
    check "icarus ENGINES=$engines" "$build/icarus_$engines.log"
  else
    echo "icarus ENGINES=$engines: build failed, see $build/icarus_$engines.build.log"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
