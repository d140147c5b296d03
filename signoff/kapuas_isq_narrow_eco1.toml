include = "signoff/kapuas_isq.limits.toml"
design = "build/eco1/design.json"
patience = 3

[vars]
flow = "build/flow"

# Release 1.1 is made as an ECO on the routed release-1.0 database of this
# revision. The start is that database before filler cells, because the
# ECO places its cells in free sites and filler cells are placed after it.
# The logic changes, so it is not kept here: equiv holds the layout to the
# patched RTL's reference netlist.
[frozen]
start = "$flow/narrow/start.def"
keep = ["placement", "ports", "pins", "pin_order", "outline"]
reason = "release 1.1 adds the payload compare, the payload injection and spare cells to the routed release-1.0 layout, with every start cell in place"

[files]
synth = "build/eco1/reference.v"
def = "$flow/narrow_eco1/final.def"
gds = "$flow/narrow_eco1/final.gds"

# Hold margin kept at sign-off for timing at the core level
[[goal]]
figure = "hold_slack_ns"
min = 0.010

# Outline of release 1.0, unchanged by the ECO
[[goal]]
figure = "die_area_um2"
max = 18198

# Starting utilization of the narrowed core, as in release 1.0
[[goal]]
figure = "starting_utilization_pct"
value = "100 * 8431.8 / core_area_um2"
min = 47.5
max = 48.5

[[macro]]
name = "fakeregfile_32x46"
model = ["sim/fakeregfile_32x46.sv"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Budgets of the ports that the specification leaves to the block
[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.53]

[[timing.port]]
name = "fault_rst_n"
modes = ["func"]
input_ns = [0.0, 2.2]

[[timing.port]]
name = "scan_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.53]
output_ns = [0.0, 0.53]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]

# Scan chains are stitched after placement
[[inserted]]
hold = { scan_enable = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after global placement"

# Fault flag into the report clock
[[crossing]]
scheme = "synchroniser"
from = ["u_divergence_counter.fault_flag*"]
reason = "the core's fault flag enters the fault_clk domain through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_divergence_counter.fault_cause*"]
reason = "the cause is held for 24 clk cycles around every flag change and loaded only while the synchronized flag is set"

