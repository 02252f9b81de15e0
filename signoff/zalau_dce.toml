include = "signoff/zalau_dce.limits.toml"
design = "design.json"

[files]
synth = "build/zalau_dce/1_synth.v"
odb = "build/zalau_dce/6_final.odb"
gds = "build/zalau_dce/6_final.gds"

[[mode]]
name = "func"
sdc = [
    "constraints/func/clocks.sdc",
    "constraints/environment.sdc",
    "constraints/func/samples.sdc",
    "constraints/func/results.sdc",
    "constraints/func/ahb.sdc",
    "constraints/func/scan.sdc",
    "constraints/crossings.sdc",
]

[[mode]]
name = "shift"
sdc = [
    "constraints/shift/clocks.sdc",
    "constraints/environment.sdc",
    "constraints/shift/ports.sdc",
    "constraints/crossings.sdc",
]

# The kit's memory views are typical only. constraints/environment.sdc derates their cells by 10% early and late,
# and every figure that rests on them is an estimate.
[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["tb/models/fakeregfile_32x46.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones at the floorplan and the chains are stitched after global placement; the RTL ties scan_out low"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is asynchronous at the pin and reaches only the two-stage reset synchroniser"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in shift the reset synchroniser's flops are links of a scan chain, and the tester holds rst_n high"
