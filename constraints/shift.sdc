# Kapuas-ISQ scan shift mode

set constraints [file dirname [info script]]

# Create the clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name fault_clk -period 10000 [get_ports fault_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# The scan enable is held at 1 while the chains shift, so every flop takes its
# scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_enable]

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
