import os
import re
import sys

import pya

sys.path.insert(0, os.path.join(flow_home, "util"))
from def2stream import merge_gds

# the platform's merge, with its layer map from the technology file
errors = merge_gds(pya, tech_file, "", in_def, design_name, in_files, "", out_file, allow_empty)
if errors:
    print(f"stream: {errors} errors in the merge")
    sys.exit(1)

# Every component of the DEF must stand as an instance, and every via that the signal wiring uses must have its
# shapes: a technology file that misses the LEFs loses them with a warning alone.
with open(in_def) as definition:
    text = definition.read()
components = int(re.search(r"^COMPONENTS (\d+) ;", text, re.MULTILINE).group(1))
nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.MULTILINE | re.DOTALL).group(1)
vias = set(re.findall(r"\)\s+([A-Za-z_][\w]*)", nets)) - {"NEW", "RECT", "MASK", "VIRTUAL"}

layout = pya.Layout()
layout.read(out_file)
top = layout.cell(design_name)
instances = sum(1 for inst in top.each_inst() if not inst.cell.name.startswith("VIA_"))
faults = []
if instances != components:
    faults.append(f"{instances} instances in the stream for {components} components in the DEF")
if not vias:
    faults.append("the DEF holds no routed signal via")
for via in sorted(vias):
    cell = layout.cell("VIA_" + via)
    if cell is None or cell.bbox().empty():
        faults.append(f"via {via} of the signal wiring has no shapes in the stream")
for fault in faults:
    print(f"stream: {fault}")
print(f"stream: {instances} instances, {len(vias)} signal via types, {len(faults)} faults")
sys.exit(1 if faults else 0)
