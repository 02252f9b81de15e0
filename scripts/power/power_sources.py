#!/usr/bin/env python3
import re
import sys

netlist, bench, include, config = sys.argv[1:5]

gates = []
with open(netlist) as source:
    for line in source:
        match = re.match(r'\s*(ICG\w+)\s+(\\\S+|\S+)\s*\(', line)
        if match:
            gates.append(match.group(2))
if not gates:
    sys.exit(f"FAIL power gates: no clock gate in {netlist}")

def reference(name):
    return f"zalau_dce_tb.dut.{name} .GCLK" if name.startswith("\\") else f"zalau_dce_tb.dut.{name}.GCLK"

with open(include, "w") as out:
    out.write(f"  localparam int GATES = {len(gates)};\n")
    out.write("  real gate_last_ns [GATES];\n  int gate_edges [GATES];\n  string gate_names [GATES];\n\n")
    out.write("  initial begin\n")
    for index, name in enumerate(gates):
        out.write(f'    gate_names[{index}] = "{name.lstrip(chr(92))}";\n    gate_last_ns[{index}] = -1.0;\n')
    out.write("  end\n\n")
    for index, name in enumerate(gates):
        out.write(f"  always @(posedge {reference(name)}) begin\n")
        out.write(f"    gate_last_ns[{index}] = $realtime;\n    gate_edges[{index}]++;\n  end\n")
    out.write("\n  task automatic report_gates();\n    for (int index = 0; index < GATES; index++) begin\n")
    out.write('      $display("POWER gate %s last_edge %0.3f edges %0d", gate_names[index], gate_last_ns[index],\n')
    out.write("               gate_edges[index]);\n    end\n  endtask\n")

# Verilator stops with an internal error (V3Localize, AstVarRef not under function) when a traced signal is merged
# with a variable of the bench. Only the bench's DUT instance lines and the netlist below its port declarations are
# traced, without the wires that an assign joins to a port, and the bench's variables are made public. The instance
# lines must stay traced, because a scope is traced only when the line that instantiates it is.
bench_lines = open(bench).read().split("\n")
first = next((number for number, line in enumerate(bench_lines, 1)
              if re.match(r"\s*zalau_dce\s+dut\s*\(", line)), None)
last = next((number for number, line in enumerate(bench_lines, 1)
             if first and number > first and line.strip() == ");"), None)
netlist_lines = open(netlist).read().split("\n")
module = next((number for number, line in enumerate(netlist_lines, 1) if line.startswith("module zalau_dce")), None)
wires = next((number for number, line in enumerate(netlist_lines, 1) if module and number > module
              and re.match(r"\s*wire\b", line)), None)
joined = set()
for line in netlist_lines:
    match = re.match(r"\s*assign\s+(\S+)\s*=\s*(\\\S+|[^;\s]+)\s*;", line)
    if match:
        joined.update(name.lstrip("\\").split("[")[0] for name in match.groups())
assigned = [number for number, line in enumerate(netlist_lines, 1)
            if (match := re.match(r"\s*wire\s+(?:\[[^\]]*\]\s*)?(\\\S+|\w+)\s*;", line))
            and match.group(1).lstrip("\\") in joined]
if not (first and last and module and wires):
    sys.exit(f"FAIL power sources: no DUT instance in {bench} or no port declarations in {netlist}")
with open(config, "w") as out:
    out.write("`verilator_config\n")
    out.write(f'tracing_off -file "*{bench}" -lines 1-{first - 1}\n')
    out.write(f'tracing_off -file "*{bench}" -lines {last + 1}-{len(bench_lines) + 1}\n')
    out.write(f'tracing_off -file "*{netlist}" -lines {module}-{wires - 1}\n')
    out.write('tracing_off -file "*zalau_power_probe.sv"\n')
    out.write('public_flat_rd -module "zalau_dce_tb" -var "*"\n')
    for number in assigned:
        out.write(f'tracing_off -file "*{netlist}" -lines {number}\n')
print(f"{len(gates)} clock gates, bench traced at lines {first} to {last}, netlist ports at {module} to {wires - 1}")
