#!/usr/bin/env python3
import re
import sys

log, windows_file = sys.argv[1], sys.argv[2]
clk_ns, hclk_ns = float(sys.argv[3]), float(sys.argv[4])

text = open(log).read()
if not re.search(r"^BENCH PASS$", text, re.M):
    sys.exit(f"FAIL power windows: the bench did not pass in {log}")
times = {name: float(value) for name, value in re.findall(r"^POWER time (\w+) (-?[\d.]+)", text, re.M)}
gates = {name: float(value) for name, value in re.findall(r"^POWER gate (\S+) last_edge (-?[\d.]+)", text, re.M)}
for name in ("reset_release", "first_result", "last_sample", "last_result", "final_read", "end"):
    if times.get(name, -1.0) < 0.0:
        sys.exit(f"FAIL power windows: no {name} time in {log}")
if not gates:
    sys.exit(f"FAIL power windows: no clock gate edges in {log}")

# Idle starts one clock after the last rising edge of any gate that closes behind the last result, so every unit has
# stopped. A gate that still opens 16 cycles later (the counter snapshot on a bus read, the writing bank's data
# register) opens in idle by design and stays in the idle figure. Idle ends when the bench drives the final read's
# address phase, half an hclk period before the edge that takes it.
closing = {name: edge for name, edge in gates.items() if edge <= times["last_result"] + 16 * clk_ns}
if not closing:
    sys.exit(f"FAIL power windows: no clock gate closes behind the last result in {log}")
last_gate = max(closing, key=closing.get)
idle_from = gates[last_gate] + clk_ns
idle_to = times["final_read"] - hclk_ns / 2.0
windows = {
    "steady": (times["first_result"], times["last_sample"]),
    "whole": (0.0, times["end"] - 0.001),
    "idle": (idle_from, idle_to),
}
for name, (start, stop) in windows.items():
    if not 0.0 <= start < stop <= times["end"]:
        sys.exit(f"FAIL power windows: {name} from {start:.3f} to {stop:.3f} ns is empty or outside the run")

with open(windows_file, "w") as out:
    for name in ("reset_release", "first_result", "last_sample", "last_result", "final_read", "end"):
        out.write(f"time {name} {times[name]:.3f}\n")
    out.write(f"time last_gate_edge {gates[last_gate]:.3f} {last_gate}\n")
    out.write(f"settle {gates[last_gate] + clk_ns - times['last_result']:.3f} ns after the last result\n")
    for name in sorted(set(gates) - set(closing)):
        out.write(f"open_in_idle {name} {gates[name]:.3f}\n")
    for name, (start, stop) in windows.items():
        out.write(f"window {name} {start:.3f} {stop:.3f} {stop - start:.3f}\n")
print(open(windows_file).read(), end="")
