#!/usr/bin/env bash
# A check passes when its command exits 0 and prints a PASS line and no FAIL line.
set -u
name=$1
log=$2
shift 2
mkdir -p "$(dirname "$log")"
"$@" > "$log" 2>&1
status=$?

grep -E "^(PASS|FAIL) |^    |^$name" "$log" | grep -v '^    \[' | head -40
if ((status == 0)) && grep -q '^PASS ' "$log" && ! grep -q '^FAIL ' "$log"; then
    exit 0
fi
if ! grep -q '^FAIL ' "$log"; then
    tail -15 "$log"
    echo "FAIL $name: the run ended with status $status and no verdict, see $log"
fi
exit 1
