#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--cells", required=True, help="cell models written from Liberty (for pin directions)")
parser.add_argument("--models", required=True, nargs="+", help="memory and clock-gate models")
parser.add_argument("--window", action="append", required=True, help="name:directory:from_ns:to_ns")
parser.add_argument("--memory-mw", type=float, default=1.2)
parser.add_argument("--clk-ns", type=float, default=0.888889)
parser.add_argument("--hclk-ns", type=float, default=2.5)
arguments = parser.parse_args()


def fail(message):
    print(f"FAIL power breakdown: {message}")
    sys.exit(1)


sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import plain, read_directions, read_netlist  # noqa: E402

outputs = read_directions([arguments.cells] + arguments.models)
instances, aliases, port_directions = read_netlist(arguments.netlist)
if not instances:
    fail(f"no instance read from {arguments.netlist}")
for name, (master, pins) in instances.items():
    if master not in outputs:
        fail(f"no model for {master} ({name})")
net_pins = collections.defaultdict(list)
for name, (master, pins) in instances.items():
    for pin, net in pins.items():
        net_pins[net].append((name, pin))
ports = set(port_directions.items())
output_ports = {name for name, direction in ports if direction == "output"}
port_aliases = {right: left for left, right in aliases.items()}


def is_output(master, pin):
    return pin.split("[")[0] in outputs[master]


def loads(net):
    return [(inst, pin) for inst, pin in net_pins.get(net, []) if not is_output(instances[inst][0], pin)]


def driven_nets(name):
    master, pins = instances[name]
    return [net for pin, net in pins.items() if is_output(master, pin)]


def is_flop(master):
    return master.startswith(("SDF", "DFF", "DHL", "DLL"))


def is_gate(master):
    return master.startswith("ICG")


def is_memory(master):
    return master.startswith("fake")


# clock trees from the ports through buffers, inverters and the gates' CLK
clock_cells = {}
clock_sinks = {}
for root in ("clk", "hclk"):
    nets = [root]
    depth = 0
    while nets:
        following = []
        for net in nets:
            for inst, pin in loads(net):
                master = instances[inst][0]
                balancing = inst.startswith("clkload")
                if (re.match(r"(BUF|INV|HB)", master) and not balancing) or (is_gate(master) and pin == "CLK"):
                    if inst not in clock_cells:
                        clock_cells[inst] = (root, depth)
                        following.extend(driven_nets(inst))
                else:
                    clock_sinks[(inst, pin)] = root
        nets = following
        depth += 1
domain = {inst: root for (inst, pin), root in clock_sinks.items()}
clock_children = collections.defaultdict(list)
for inst in clock_cells:
    for net in driven_nets(inst):
        for load, pin in loads(net):
            clock_children[inst].append(load)


# units by the RTL names that the registers carry
def unit_of_name(name):
    name = plain(name)
    parts = name.split(".")
    if parts[0] == "framer":
        return "framer"
    if parts[0] == "fft":
        match = re.match(r"stage_(\d)", parts[1]) if len(parts) > 1 else None
        if match:
            return f"FFT stage {match.group(1)}"
        match = re.match(r"gate_(\d)", parts[1]) if len(parts) > 1 else None
        if match and match.group(1) != "4":
            return f"FFT stage {match.group(1)}"
        return "FFT control and power"
    if parts[0] == "peak_search":
        return "peak search"
    if parts[0] == "refine":
        match = re.match(r"gen_engine\[(\d+)\]", parts[1]) if len(parts) > 1 else None
        return f"engine {match.group(1)}" if match else "refinement control"
    if parts[0] == "pairing":
        return "pairing"
    if parts[0] == "result_buffer" or re.match(r"res_(data|valid)\b", parts[0]):
        return "result buffer"
    if parts[0] in ("registers", "hrdata"):
        return "fabric"
    return "rest"


unit = {}
for name, (master, pins) in instances.items():
    if is_flop(master) or is_memory(master) or is_gate(master):
        unit[name] = "fabric" if domain.get(name) == "hclk" else unit_of_name(name)


# A clock buffer takes the unit of all the registers below it, or is shared when they belong to several.
def clock_unit(inst, memo={}):
    if inst in memo:
        return memo[inst]
    counts = collections.Counter()
    for child in clock_children[inst]:
        master = instances[child][0]
        if child in clock_cells:
            below = clock_unit(child)
            counts.update(below)
        elif is_flop(master) or is_memory(master):
            counts[unit[child]] += 1
    memo[inst] = counts
    return counts


for inst in clock_cells:
    counts = clock_unit(inst)
    if is_gate(instances[inst][0]):
        continue
    if len(counts) == 1:
        unit[inst] = next(iter(counts))
    else:
        unit[inst] = "shared clock buffers"

# balancing loads go with the buffer that drives them
clock_driver = {}
for inst in clock_cells:
    for child in clock_children[inst]:
        clock_driver[child] = inst
for inst in instances:
    if inst.startswith("clkload") and inst in clock_driver:
        driver = clock_driver[inst]
        unit[inst] = unit.get(driver, "shared clock buffers")

# Any other cell takes the unit found most often among its loads: registers, memories and output ports by name,
# other cells by their own unit, so the rule resolves backwards from the registers.
port_unit = {}
for name, direction in ports:
    if direction == "output":
        port_unit[name] = "result buffer" if name.startswith("res_") else ("fabric" if name.startswith("h") else "rest")


def endpoint_unit(inst, stack=set()):
    if inst in unit:
        return unit[inst]
    counts = collections.Counter()
    for net in driven_nets(inst):
        if net in output_ports or net in port_aliases:
            counts[port_unit.get(port_aliases.get(net, net), "rest")] += 1
        for load, pin in loads(net):
            if load in stack:
                continue
            stack.add(load)
            counts[endpoint_unit(load, stack)] += 1
            stack.discard(load)
    counts.pop(None, None)
    unit[inst] = counts.most_common(1)[0][0] if counts else None
    return unit[inst]


sys.setrecursionlimit(200000)
for name in instances:
    endpoint_unit(name, {name})
# cells without loads take their drivers' unit
undriven = [name for name in instances if unit[name] is None]
for _ in range(3):
    for name in undriven:
        if unit[name] is not None:
            continue
        master, pins = instances[name]
        counts = collections.Counter()
        for pin, net in pins.items():
            if is_output(master, pin):
                continue
            for driver, driver_pin in net_pins.get(net, []):
                if is_output(instances[driver][0], driver_pin) and unit.get(driver):
                    counts[unit[driver]] += 1
        if counts:
            unit[name] = counts.most_common(1)[0][0]
for name in instances:
    if unit[name] is None:
        unit[name] = "rest"

# cells that feed nothing
dangling = set()
for name, (master, pins) in instances.items():
    nets = driven_nets(name)
    if all(not loads(net) and net not in output_ports and net not in port_aliases for net in nets):
        dangling.add(name)


# clock-tree levels
def below_gate(inst, memo={}):
    if inst in memo:
        return memo[inst]
    result = False
    for child in clock_children[inst]:
        if child in clock_cells and (is_gate(instances[child][0]) or below_gate(child)):
            result = True
    memo[inst] = result
    return result


gated = {}
for inst, (root, depth) in clock_cells.items():
    if is_gate(instances[inst][0]):
        stack = list(clock_children[inst])
        while stack:
            child = stack.pop()
            if child in clock_cells and child not in gated:
                gated[child] = inst
                stack.extend(clock_children[child])


def clock_level(inst):
    master = instances[inst][0]
    if inst.startswith("clkload"):
        return "balancing loads (clkload)"
    if inst not in clock_cells:
        return None
    root = clock_cells[inst][0]
    if is_gate(master):
        return "clock gates"
    if root == "hclk":
        return "hclk tree"
    leaf = any(child not in clock_cells for child in clock_children[inst]) and not any(
        child in clock_cells for child in clock_children[inst])
    if below_gate(inst):
        return "trunk (clk pin to the gates)"
    if inst in gated:
        return "leaf buffers, gated" if leaf else "tree below the gates"
    return "leaf buffers, ungated" if leaf else "ungated tree"


# per window
def read_table(path):
    rows = {}
    with open(path) as table:
        next(table)
        for line in table:
            fields = line.rstrip("\n").split("\t")
            rows[plain(fields[0])] = (fields[1], *map(float, fields[2:6]))
    return rows


def read_pins(path):
    toggles = {}
    with open(path) as table:
        next(table)
        for line in table:
            inst, pin, count, high = line.rstrip("\n").split("\t")
            toggles[(plain(inst), plain(pin))] = int(count)
    return toggles


def read_report(path):
    groups = {}
    for line in open(path):
        fields = line.split()
        if fields and fields[0] in ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"):
            try:
                groups[fields[0]] = [float(value) * 1000.0 for value in fields[1:5]]
            except ValueError:
                pass
    if "Total" not in groups:
        fail(f"no Total line in {path}")
    return groups


windows = []
for text in arguments.window:
    name, directory, start, stop = text.split(":")
    table = read_table(f"{directory}/instances.tsv")
    held = read_table(f"{directory}/held.tsv")
    toggles = read_pins(f"{directory}/pins.tsv")
    report = read_report(f"{directory}/report.txt")
    missing = [inst for inst in instances if inst not in table]
    if missing:
        fail(f"{len(missing)} netlist instances have no power in {directory}, first {missing[:3]}")
    windows.append((name, table, held, toggles, report, float(stop) - float(start)))

memory_count = sum(1 for master, pins in instances.values() if is_memory(master))
memory_mw = memory_count * arguments.memory_mw


def mw(value):
    return f"{value * 1000.0:.3f}"


print("== totals (mW)")
print("window | total | logic (no memories) | internal | switching | leakage | clock | sequential | combinational | "
      "memories | duration ns")
for name, table, held, toggles, report, duration in windows:
    total = report["Total"]
    macro = report.get("Macro", [0, 0, 0, 0])
    print(f"{name} | {total[3] + memory_mw:.3f} | {total[3] - macro[3]:.3f} | {total[0]:.3f} | {total[1]:.3f} | {total[2]:.3f} | "
          f"{report['Clock'][3]:.3f} | {report['Sequential'][3]:.3f} | {report['Combinational'][3]:.3f} | "
          f"{macro[3] + memory_mw:.3f} | {duration:.3f}")
print(f"memories: {memory_count} macros at {arguments.memory_mw} mW each ({memory_mw:.2f} mW) added to the report")

unit_order = ["framer", "FFT stage 1", "FFT stage 2", "FFT stage 3", "FFT stage 4", "FFT control and power",
              "peak search", "engine 0", "engine 1", "engine 2", "refinement control", "pairing", "result buffer",
              "fabric", "rest", "shared clock buffers"]


def category(inst):
    master = instances[inst][0]
    if is_memory(master):
        return "memory"
    if inst in clock_cells or inst.startswith("clkload"):
        return "clock"
    if is_flop(master):
        return "registers"
    return "logic"


print("\n== by unit (mW): registers, logic, clock (gate and its buffers), memory pins, total; cells")
for name, table, held, toggles, report, duration in windows:
    print(f"-- {name}")
    sums = collections.defaultdict(lambda: collections.defaultdict(float))
    cells = collections.Counter()
    for inst in instances:
        sums[unit[inst]][category(inst)] += table[inst][4]
        cells[unit[inst]] += 1
    print("unit | registers | logic | clock | memory pins | total | cells")
    grand = 0.0
    for key in unit_order + sorted(set(sums) - set(unit_order)):
        if key not in sums:
            continue
        row = sums[key]
        total = sum(row.values())
        grand += total
        print(f"{key} | {mw(row['registers'])} | {mw(row['logic'])} | {mw(row['clock'])} | {mw(row['memory'])} | "
              f"{mw(total)} | {cells[key]}")
    print(f"sum | | | | | {mw(grand)} | plus {memory_mw:.2f} mW of memories")

print("\n== by clock-tree level (mW)")
levels = ["trunk (clk pin to the gates)", "ungated tree", "leaf buffers, ungated", "clock gates",
          "tree below the gates", "leaf buffers, gated", "balancing loads (clkload)", "hclk tree"]
for name, table, held, toggles, report, duration in windows:
    print(f"-- {name}")
    sums = collections.defaultdict(float)
    counts = collections.Counter()
    for inst in instances:
        level = clock_level(inst)
        if level:
            sums[level] += table[inst][4]
            counts[level] += 1
    flops = [inst for inst in instances if is_flop(instances[inst][0])]
    held_internal = sum(held[inst][1] for inst in flops)
    all_internal = sum(table[inst][1] for inst in flops)
    print("level | cells | power")
    for level in levels:
        print(f"{level} | {counts[level]} | {mw(sums[level])}")
    print(f"flops' clock pins (internal power with data held) | {len(flops)} | {mw(held_internal)}")
    print(f"flops' internal power with the data as simulated | {len(flops)} | {mw(all_internal)}")
    print(f"sum of the levels and the clock pins | | {mw(sum(sums.values()) + held_internal)}")

def gate_of(inst):
    driver = clock_driver.get(inst)
    if driver is None:
        return None
    if is_gate(instances[driver][0]):
        return driver
    return gated.get(driver)


print("\n== below each clock gate (mW): buffers and balancing loads, the flops' clock pins with data held, the flops'")
print("== whole power; and the same for the ungated compute tree")
groups = collections.defaultdict(lambda: {"buffers": [], "flops": []})
for inst in instances:
    master = instances[inst][0]
    if inst in clock_cells and not is_gate(master) and clock_cells[inst][0] == "clk" and not below_gate(inst):
        groups[gated.get(inst, "ungated")]["buffers"].append(inst)
    elif inst.startswith("clkload") and domain.get(inst) == "clk":
        groups[gate_of(inst) or "ungated"]["buffers"].append(inst)
    elif is_flop(master) and domain.get(inst) == "clk":
        groups[gate_of(inst) or "ungated"]["flops"].append(inst)
for name, table, held, toggles, report, duration in windows:
    print(f"-- {name}")
    print("gate | buffers and loads | their power | flops | clock pins (data held) | flops' power")
    for gate in sorted(groups, key=lambda key: (key == "ungated", key)):
        group = groups[gate]
        print(f"{gate} | {len(group['buffers'])} | {mw(sum(table[inst][4] for inst in group['buffers']))} | "
              f"{len(group['flops'])} | {mw(sum(held[inst][1] for inst in group['flops']))} | "
              f"{mw(sum(table[inst][4] for inst in group['flops']))}")

print("\n== registers of the rest by their RTL name (mW)")
for name, table, held, toggles, report, duration in windows:
    sums = collections.defaultdict(float)
    counts = collections.Counter()
    for inst, (master, pins) in instances.items():
        if unit[inst] == "rest" and (is_flop(master) or is_gate(master)):
            prefix = re.sub(r"\[\d+\].*|\$.*", "", inst.split(".")[0])
            sums[prefix] += table[inst][4]
            counts[prefix] += 1
    print(f"-- {name}: " + ", ".join(f"{prefix} {counts[prefix]} flops {mw(sums[prefix])}"
                                      for prefix in sorted(sums, key=sums.get, reverse=True)))

print("\n== clock gates: open fraction (GCLK rising edges over CLK rising edges)")
gates = sorted(inst for inst in instances if is_gate(instances[inst][0]))
print("gate | " + " | ".join(name for name, *rest in windows))
for gate in gates:
    cells_text = []
    for name, table, held, toggles, report, duration in windows:
        clock = toggles.get((gate, "CLK"))
        gated_clock = toggles.get((gate, "GCLK"))
        if clock is None or gated_clock is None:
            fail(f"no toggles of {gate} in window {name}")
        cells_text.append(f"{gated_clock / clock:.3f}" if clock else "no clock")
    print(f"{gate} | " + " | ".join(cells_text))

print("\n== registers: load fraction (QN changes over clock edges received) against clock duty")
bins = [(0.0, 0.0, "never"), (0.0, 0.01, "<=1%"), (0.01, 0.05, "1-5%"), (0.05, 0.2, "5-20%"), (0.2, 0.5, "20-50%"),
        (0.5, 1.01, ">50%")]
for name, table, held, toggles, report, duration in windows:
    print(f"-- {name}")
    print("unit | flops | clocked (mean of edges received over clock edges) | not clocked | "
          + " | ".join(label for low, high, label in bins) + " | clock-pin power of flops loading <=5%")
    rows = collections.defaultdict(lambda: {"flops": 0, "clocked": 0.0, "idle": 0, "bins": collections.Counter(),
                                            "wasted": 0.0})
    for inst, (master, pins) in instances.items():
        if not is_flop(master):
            continue
        period = arguments.hclk_ns if domain.get(inst) == "hclk" else arguments.clk_ns
        edges = duration / period
        clock = toggles.get((inst, "CLK"))
        changes = toggles.get((inst, "QN"))
        if clock is None or changes is None:
            fail(f"no toggles of {inst} in window {name}")
        row = rows[unit[inst]]
        row["flops"] += 1
        received = clock / 2.0
        row["clocked"] += min(received / edges, 1.0)
        if received < 1:
            row["idle"] += 1
            continue
        fraction = changes / received
        for low, high, label in bins:
            if (label == "never" and changes == 0) or (label != "never" and changes > 0 and low < fraction <= high) \
                    or (label == "<=1%" and changes > 0 and fraction <= 0.01):
                row["bins"][label] += 1
                break
        if fraction <= 0.05:
            row["wasted"] += held[inst][1]
    for key in unit_order + sorted(set(rows) - set(unit_order)):
        if key not in rows:
            continue
        row = rows[key]
        print(f"{key} | {row['flops']} | {row['clocked'] / row['flops']:.3f} | {row['idle']} | "
              + " | ".join(str(row["bins"][label]) for low, high, label in bins) + f" | {mw(row['wasted'])}")

# a hold buffer serves the scan chain when every pin its output reaches through other buffers is a scan input
def hold_kind(inst, seen=None):
    seen = seen if seen is not None else set()
    kinds = set()
    for net in driven_nets(inst):
        if net in output_ports or net in port_aliases:
            kinds.add("port")
        for load, pin in loads(net):
            master = instances[load][0]
            if re.match(r"(BUF|HB)", master) and load not in clock_cells and load not in seen:
                seen.add(load)
                kinds |= hold_kind(load, seen)
            else:
                kinds.add("scan" if is_flop(master) and pin == "SI" else "function")
    return kinds


hold_cells = [inst for inst in instances if inst.startswith("hold")]
hold_scan = {inst for inst in hold_cells if hold_kind(inst) == {"scan"}}
print("\n== hold buffers and cells that feed nothing (mW)")
for name, table, held, toggles, report, duration in windows:
    print(f"{name}: hold buffers on scan links only {len(hold_scan)} cells {mw(sum(table[inst][4] for inst in hold_scan))}, "
          f"on functional paths {len(hold_cells) - len(hold_scan)} cells "
          f"{mw(sum(table[inst][4] for inst in hold_cells if inst not in hold_scan))}")
for name, table, held, toggles, report, duration in windows:
    hold = [inst for inst in instances if inst.startswith("hold")]
    hold_units = collections.Counter(unit[inst] for inst in hold)
    loads_only = [inst for inst in dangling if not inst.startswith("clkload")]
    masters = collections.Counter(instances[inst][0] for inst in loads_only)
    print(f"-- {name}")
    print(f"hold buffers: {len(hold)} cells, {mw(sum(table[inst][4] for inst in hold))} mW "
          f"(leakage {mw(sum(table[inst][3] for inst in hold))}); by unit {dict(hold_units.most_common(6))}")
    print(f"cells that feed nothing, clkload excluded: {len(loads_only)} cells, "
          f"{mw(sum(table[inst][4] for inst in loads_only))} mW; masters {dict(masters.most_common(8))}")
    clkload = [inst for inst in dangling if inst.startswith("clkload")]
    print(f"clkload cells (feed nothing by design): {len(clkload)} cells, {mw(sum(table[inst][4] for inst in clkload))} mW")
