# Kapuas-ISQ functional mode

set constraints [file dirname [info script]]

# Create the clocks
create_clock -name clk -period 1176 [get_ports clk]
create_clock -name fault_clk -period 5000 [get_ports fault_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# The scan enable is held at 0 in functional operation, so the clock gates
# follow their functional enables.
set_case_analysis 0 [get_ports scan_enable]

# Set drivers, loads and derates
source $constraints/boundary.sdc
source /opt/signoff/sdc.tcl

# Budget the ports
source $constraints/west.sdc
source $constraints/east.sdc
source $constraints/south.sdc
source $constraints/north.sdc
source $constraints/fault_report.sdc
source $constraints/scan.sdc

# The two clocks are asynchronous, and only the fault flag and its cause bits
# cross from clk to fault_clk. The flag enters a two-flop synchronizer, and the
# cause is loaded only while the synchronized flag is 1, when the core holds it
# steady. Clock groups would drop every check on these paths, so they keep a
# data-path bound of one clk period instead, which keeps the wire delay out of
# the synchronizer's resolution time.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks fault_clk]

# A hold check between asynchronous clocks has no meaning.
set_false_path -hold -from [get_clocks clk] -to [get_clocks fault_clk]
