# Kapuas-ISQ sign-off limits, 900 MHz grade with the payload macros'
# clocks gated
#
# The core clock is 1111 ps at SS. Every interface is split between the
# block and its neighbours at the same fractions of the period as at
# 850 MHz, because the neighbours close at the same grade: outside delays
# are the 850 MHz ones times 850/900, rounded up to the next ps. The fault
# report and scan shift clocks are unchanged. The macros' power for the
# drop analysis is the 2 mW of 850 MHz scaled with the clock. Power on the
# sustained workload, with those 2.12 mW per macro included, is at most
# 110 mW at TT, about 20% under the grade without gated macro clocks.

kind = "block"
kit = "asap7"
cells = 100000

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "fault_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "dispatch_*"
modes = ["func"]
input_ns = [0.0, 0.501]
output_ns = [0.0, 0.501]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "issue_*"
modes = ["func"]
output_ns = [0.0, 0.558]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "wakeup_*"
modes = ["func"]
input_ns = [0.0, 0.723]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "broadcast_*"
modes = ["func"]
output_ns = [0.0, 0.723]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "rob_*"
modes = ["func"]
output_ns = [0.0, 0.444]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "fault_report_*"
modes = ["func"]
output_ns = [0.0, 2.2]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[limits]
ir_drop_pct = 2.0

[power]
macro_mw.fakeregfile_32x46 = 2.12

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[goal]]
figure = "bench_issues_per_kcycle"
min = 2000

# Outline at 44% starting utilization (the base revision's die)
[[goal]]
figure = "die_area_um2"
max = 19810

# Power on the sustained workload at TT
[[goal]]
figure = "power_mw"
max = 110
