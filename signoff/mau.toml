include = ["signoff/mau.limits.toml", "signoff/power_A.toml"]
name = "mau-A"
design = "design.json"
patience = 4

# The synthesized netlist is the one with scan flops and stitched chains, which both
# revisions lay out unchanged.
[files]
synth = "build/flow/A/results/asap7/mau/base/1_synth.v"
odb = "build/flow/A/results/asap7/mau/base/6_final.odb"
gds = "build/flow/A/results/asap7/mau/base/6_final.gds"

# Layout changes only sizes and buffers. Both revisions start from revision A's netlist
# with scan.
[frozen]
start = "build/flow/A/results/asap7/mau/base/1_synth.v"
keep = ["logic"]
except = ["spare_*"]
reason = "the spare groups and their tie cells are added in placement for metal-only changes, with every input tied low and every output open"

[[mode]]
name = "func"
sdc = ["constraints/mau.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mau.sdc"]

# ports
[[timing.port]]
name = ["scan_en", "scan_in", "scan_out"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["hv_in_valid", "hv_in_data"]
modes = ["shift"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = ["hv_out_valid", "hv_out_data"]
modes = ["shift"]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["hv_in_ready"]
modes = ["shift"]
output_ns = [0.0, 0.450]

[[timing.port]]
name = ["hv_out_ready"]
modes = ["shift"]
input_ns = [0.0, 0.450]

[[timing.port]]
name = ["cnt0_*", "cnt1_*"]
modes = ["shift"]
output_ns = [0.0, 0.450]

[[timing.port]]
name = ["rp_req", "rp_write", "rp_addr", "rp_wdata"]
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["rp_ack", "rp_rdata"]
modes = ["shift"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 1.4

# crossings
[[crossing]]
scheme = "synchroniser"
from = ["register_port.request_held"]
reason = "the registered request enters clk through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["register_port.acknowledge"]
reason = "the acknowledge returns to rp_clk through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["register_port.held_register.data_out"]
reason = "direction, address and data change only when a new request starts in rp_clk, and are loaded in clk once the synchronized request is taken"

[[crossing]]
scheme = "qualified"
from = ["register_port.read_register.data_out"]
reason = "the read register is written before the acknowledge rises, and is loaded in rp_clk when the synchronized acknowledge rises"

[[crossing]]
scheme = "reset"
from = ["rst_n", "rp_rst_n"]
modes = ["func"]
reason = "each reset reaches the logic through its own synchronizer, one into clk for rst_n and one into each clock for rp_rst_n"

[[macro]]
name = "fakeram_256x64"
model = ["model/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["model/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "synthesis"
reason = "scan flops replace the plain flops and the chains are stitched on the synthesized netlist, while the RTL ties scan_out low"

# power and drop
# Power is taken over the one-pass traffic at full rate, which the workload run marks with
# two figures, so that the register loads ahead of it do not dilute the activity.
[power]
workload = "test=workload"
from_ns = "traffic_start_ns"
to_ns = "traffic_end_ns"

# The source points on the bumps are generated from each revision's floorplan database by
# scripts/power_sources.tcl ('make power-sources') into signoff/power_A.toml and
# signoff/power_B.toml, which the include line reads.
