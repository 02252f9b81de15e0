#!/usr/bin/env python3
"""Restate a Verilator SAIF dumped from one window start to the run's stop as that window alone.

Verilator counts T1 and TC from $dumpvars on but states DURATION and T0 from time 0, so DURATION becomes the window
and T0 the rest of it. Each net of a cell instance one level below the scope is also listed with its toggles.
"""
import re
import sys

source, target, pins_file = sys.argv[1:4]
window_from_ns, window_to_ns = float(sys.argv[4]), float(sys.argv[5])
scope = sys.argv[6].split("/")

state = re.compile(r"\(T0 (\d+)\) \(T1 (\d+)\) \(TZ (\d+)\) \(TX (\d+)\)")
entry = re.compile(r"^\s*\((\S+) \(T0")
duration_line = re.compile(r"^\(DURATION (\d+)\)")
instance_line = re.compile(r"^\s*\(INSTANCE (\S+)")

duration = None
groups = []
nets = 0
with open(source) as saif, open(target, "w") as out, open(pins_file, "w") as pins:
    pins.write("instance\tpin\ttoggles\thigh_ps\n")
    for line in saif:
        stripped = line.strip()
        match = duration_line.match(stripped)
        if match:
            stop_ps = int(match.group(1))
            if abs(stop_ps - round(window_to_ns * 1000)) > 1:
                sys.exit(f"FAIL saif window: the dump stops at {stop_ps} ps, not at the window's end {window_to_ns} ns")
            duration = round((window_to_ns - window_from_ns) * 1000)
            out.write(f"(DURATION {duration})\n")
            continue
        if stripped == ")":
            groups.pop()
            out.write(line)
            continue
        match = state.search(line)
        if match:
            if duration is None:
                sys.exit("FAIL saif window: a net comes before DURATION")
            high, z, x = int(match.group(2)), int(match.group(3)), int(match.group(4))
            low = duration - high - z - x
            if low < 0:
                sys.exit(f"FAIL saif window: a net is high for longer than the window: {stripped}")
            line = line[:match.start()] + f"(T0 {low}) (T1 {high}) (TZ {z}) (TX {x})" + line[match.end():]
            nets += 1
            path = [name for kind, name in groups if kind == "INSTANCE"]
            if len(path) == len(scope) + 1 and path[:-1] == scope:
                name = entry.match(line).group(1)
                toggles = re.search(r"\(TC (\d+)\)", line).group(1)
                pins.write(f"{path[-1]}\t{name}\t{toggles}\t{high}\n")
        elif stripped.count("(") > stripped.count(")"):
            words = stripped[1:].split()
            groups.append((words[0], words[1] if len(words) > 1 else ""))
        out.write(line)
if duration is None:
    sys.exit("FAIL saif window: no DURATION in the dump")
if groups:
    sys.exit(f"FAIL saif window: the dump ends inside {groups[-1]}")
print(f"saif window: {nets} nets over {duration} ps")
