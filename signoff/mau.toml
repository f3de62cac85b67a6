include = "signoff/mau.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/A/results/asap7/mau/base/1_synth.v"
odb = "build/flow/A/results/asap7/mau/base/6_final.odb"
gds = "build/flow/A/results/asap7/mau/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mau.sdc"]
vars = { MAU_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/mau.sdc"]
vars = { MAU_MODE = "shift" }

[[macro]]
name = "fakeram_256x64"
model = ["model/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["model/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched on the synthesized netlist, and the RTL ties scan_out low"
