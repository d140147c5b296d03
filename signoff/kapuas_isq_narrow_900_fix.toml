include = "signoff/kapuas_isq_900_power.limits.toml"
design = "build/fix/design.json"
patience = 3

[vars]
flow = "build/flow"

# Release 1.4 keeps the ports, pins, pin order and outline of release
# 1.3's narrowed layout. Its cells are not kept: the fixed RTL is
# synthesized and laid out again, and the equiv check holds the routed
# netlist to the new synthesized netlist.
[frozen]
start = "$flow/narrow_900_power/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.4 is placed and routed again from the netlist of the fixed RTL, with release 1.3's pins and die"

# Release 1.4 is a new layout of release 1.3's sources with eco/fix.patch
# and eco/fix_bench.patch applied on top, synthesized at 1111 ps
[files]
synth = "build/fix/synth/kapuas_isq.v"
def = "$flow/narrow_900_fix/final.def"
gds = "$flow/narrow_900_fix/final.gds"

# Hold margin kept at sign-off for timing at the core level
[[goal]]
figure = "hold_slack_ns"
min = 0.010

# Die of release 1.0's narrowed outline, which the chip keeps for the grade
[[goal]]
figure = "die_area_um2"
max = 18198

# Starting utilization from release 1.4's own synthesized area of cells
# and macros (8535.5 um2), at most 5% over release 1.0's on this die
[[goal]]
figure = "starting_utilization_pct"
value = "100 * 8535.5 / core_area_um2"
min = 47.5
max = 50.4

# Run the power workload at the grade's clock. The testbench takes its
# period as a plusarg and defaults to 850 MHz.
[power]
workload = "test=workload +period_ns=1.111"

[[macro]]
name = "fakeregfile_32x46"
model = ["sim/fakeregfile_32x46.sv"]

[[mode]]
name = "func"
sdc = ["constraints/func_900.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Budgets of the ports that the specification leaves to the block. The
# reset and the scan ports on clk take the dispatch link's share of the
# grade's period. The fault reset stays on fault_clk, and scan shift keeps
# its 100 MHz clock and the budgets of release 1.0.
[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.501]

[[timing.port]]
name = "fault_rst_n"
modes = ["func"]
input_ns = [0.0, 2.2]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.501]
output_ns = [0.0, 0.501]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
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
