#!/bin/bash
set -o pipefail
directory=$1
from_ns=$2
to_ns=$3
mkdir -p "$directory"
rm -f "$directory"/{raw.saif,start.saif,activity.saif,pins.tsv,report.txt,instances.tsv,held.tsv}

# activity of the window
$POWER_RUN +power_saif="$directory/raw.saif" +power_from_ns="$from_ns" +power_to_ns="$to_ns" > "$directory/simulation.log" 2>&1
if grep -m 1 '^FAIL' "$directory/simulation.log"; then
    exit 1
fi
if ! grep -q '^POWER window ' "$directory/simulation.log"; then
    echo "FAIL power window: the simulation did not reach the window's end, see $directory/simulation.log"
    exit 1
fi

# state at the window's start, over its first picosecond
start_to_ns=$(awk -v from="$from_ns" -v span="${POWER_START_NS:-0.001}" 'BEGIN { printf "%.3f", from + span }')
$POWER_RUN +power_saif="$directory/start.saif" +power_from_ns="$from_ns" +power_to_ns="$start_to_ns" \
    > "$directory/start.log" 2>&1
if grep -m 1 '^FAIL' "$directory/start.log" || ! grep -q '^POWER window ' "$directory/start.log"; then
    echo "FAIL power window: the start dump did not complete, see $directory/start.log"
    exit 1
fi

python3 scripts/power/saif_window.py "$directory/raw.saif" "$directory/start.saif" "$directory/activity.saif" \
    "$directory/pins.tsv" "$POWER_NETLIST" "$from_ns" "$to_ns" "$start_to_ns" "$POWER_SCOPE" || exit 1
rm -f "$directory/raw.saif" "$directory/start.saif"

# power at TT
env POWER_SAIF="$directory/activity.saif" POWER_OUT="$directory" \
    openroad -no_init -exit -threads 1 scripts/power/power.tcl > "$directory/power.log" 2>&1
status=$?
grep -E '^(annotated|FAIL|PASS)' "$directory/power.log"
exit $status
