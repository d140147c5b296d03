include = "signoff/kapuas_isq.limits.toml"
design = "design.json"
patience = 3

[vars]
flow = "build/flow"

# The outline change keeps the ports and the order of the pins on each
# edge. North pins move with the edge. The logic is not kept here: scan
# order is redone, so the scan input of every flip-flop changes, and the
# equiv check holds the routed netlist to the frozen netlist instead.
[frozen]
start = "$flow/base/final.def"
keep = ["ports", "pin_order"]
reason = "the narrowed revision is placed and routed again from the frozen netlist of the base revision"

# Hold margin kept at sign-off for timing at the core level
[[goal]]
figure = "hold_slack_ns"
min = 0.010

# Outline of the narrowed revision: the base width at 332 rows, which
# starts the frozen netlist's 8431.8 um2 of cells and macros at 48%
[[goal]]
figure = "die_area_um2"
max = 18198

[[goal]]
figure = "starting_utilization_pct"
value = "100 * 8431.8 / core_area_um2"
min = 47.5
max = 48.5

[files]
synth = "build/synth/kapuas_isq.v"
def = "$flow/narrow/final.def"
gds = "$flow/narrow/final.gds"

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

