#!/usr/bin/env python3
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import plain, read_netlist  # noqa: E402

source, start_source, target, pins_file, netlist_file = sys.argv[1:6]
window_from_ns, window_to_ns, start_to_ns = float(sys.argv[6]), float(sys.argv[7]), float(sys.argv[8])
scope = sys.argv[9].split("/")

instances, aliases, ports = read_netlist(netlist_file)
if not instances:
    sys.exit(f"FAIL saif window: no instance in {netlist_file}")

# Verilator counts T1 and TC from $dumpvars on but states DURATION and T0 from time 0, so DURATION is restated as
# the window and T0 as the rest of it.
state = re.compile(r"^\s*\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ (\d+)\) \(TX (\d+)\)(?: \(TB \d+\))? \(TC (\d+)\)\)")


def read_dump(path, to_ns):
    stop_ps = None
    groups = []
    scope_nets = {}
    pin_states = {}
    with open(path) as saif:
        for line in saif:
            stripped = line.strip()
            match = re.match(r"\(DURATION (\d+)\)", stripped)
            if match:
                stop_ps = int(match.group(1))
                if abs(stop_ps - round(to_ns * 1000)) > 1:
                    sys.exit(f"FAIL saif window: {path} stops at {stop_ps} ps, not at {to_ns} ns")
                continue
            if stripped == ")":
                groups.pop()
                continue
            match = state.match(line)
            if match:
                path_names = [name for kind, name in groups if kind == "INSTANCE"]
                if path_names[:len(scope)] != scope:
                    continue
                name = plain(match.group(1))
                values = tuple(int(match.group(index)) for index in (3, 4, 5, 6))
                if len(path_names) == len(scope):
                    scope_nets[name] = values
                elif len(path_names) == len(scope) + 1:
                    pin_states[(plain(path_names[-1]), name)] = values
            elif stripped.count("(") > stripped.count(")"):
                words = stripped[1:].split()
                groups.append((words[0], words[1] if len(words) > 1 else ""))
    if stop_ps is None:
        sys.exit(f"FAIL saif window: no DURATION in {path}")
    if groups:
        sys.exit(f"FAIL saif window: {path} ends inside {groups[-1]}")
    if not scope_nets and not pin_states:
        sys.exit(f"FAIL saif window: nothing in {path} under the scope {'/'.join(scope)}")
    return scope_nets, pin_states


duration = round((window_to_ns - window_from_ns) * 1000)
scope_nets, pin_states = read_dump(source, window_to_ns)

# Verilator's first dump counts a transition on every bit that is 1, since each bit starts from 0. A second run
# dumps the window's first picosecond, in which no edge falls, so its count is that false transition alone and is
# taken off the window's. A net that switches there fails the window.
start_nets, start_pins = read_dump(start_source, start_to_ns)
start_duration = round((start_to_ns - window_from_ns) * 1000)
corrected = 0
for states, start_states in ((scope_nets, start_nets), (pin_states, start_pins)):
    if states.keys() != start_states.keys():
        sys.exit(f"FAIL saif window: {start_source} does not name the same nets as {source}")
    for key, (high, z, x, toggles) in states.items():
        start_high, first = start_states[key][0], start_states[key][3]
        if first > 1 or first > toggles or (first == 1 and start_high != start_duration):
            sys.exit(f"FAIL saif window: {key} switches {first} times in the first {start_to_ns - window_from_ns:.3f} ns "
                     f"of the window and {toggles} times in the window")
        states[key] = (high, z, x, toggles - first)
        corrected += first

# Verilator writes a net once, under any one of the names that share it, so each pin takes its net's state from
# whichever name was written.
net_states = dict(scope_nets)
for (inst, pin), values in pin_states.items():
    if inst in instances:
        net = instances[inst][1].get(pin)
        if net is not None:
            net_states.setdefault(net, values)
for port, net in aliases.items():
    if net in net_states:
        net_states.setdefault(port, net_states[net])


def entry(name, values, indent):
    high, z, x, toggles = values
    low = duration - high - z - x
    if low < 0:
        sys.exit(f"FAIL saif window: {name} is high for longer than the window")
    escaped = name.replace("[", "\\[").replace("]", "\\]")
    return f"{indent}({escaped} (T0 {low}) (T1 {high}) (TZ {z}) (TX {x}) (TC {toggles}))\n"


written = 0
missing = 0
with open(target, "w") as out, open(pins_file, "w") as pins:
    pins.write("instance\tpin\ttoggles\thigh_ps\n")
    out.write(f'(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n(DIVIDER / )\n(TIMESCALE 1ps)\n'
              f"(DURATION {duration})\n")
    for depth, name in enumerate(scope):
        out.write(" " * (depth + 1) + f"(INSTANCE {name}\n")
    indent = " " * (len(scope) + 1)
    out.write(f"{indent}(NET\n")
    for port in sorted(ports):
        if port in net_states:
            out.write(entry(port, net_states[port], indent + " "))
            written += 1
        else:
            missing += 1
    out.write(f"{indent})\n")
    for inst in sorted(instances):
        master, connections = instances[inst]
        lines = []
        for pin, net in sorted(connections.items()):
            values = net_states.get(net)
            if values is None:
                missing += 1
                continue
            lines.append(entry(pin, values, indent + "  "))
            pins.write(f"{inst}\t{pin}\t{values[3]}\t{values[0]}\n")
        if lines:
            escaped = inst.replace("[", "\\[").replace("]", "\\]")
            out.write(f"{indent}(INSTANCE {escaped}\n{indent} (NET\n{''.join(lines)}{indent} )\n{indent})\n")
            written += len(lines)
    for depth in reversed(range(len(scope))):
        out.write(" " * (depth + 1) + ")\n")
    out.write(")\n")
print(f"saif window: {duration} ps, {written} connected pins with a state, {missing} without, "
      f"{corrected} false first transitions taken off")
