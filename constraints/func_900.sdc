# Kapuas-ISQ functional mode, 900 MHz grade

set constraints [file dirname [info script]]

# Create the clocks
create_clock -name clk -period 1111 [get_ports clk]
create_clock -name fault_clk -period 5000 [get_ports fault_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# The scan enable is held at 0 in functional operation, so the clock gates
# follow their functional enables.
set_case_analysis 0 [get_ports scan_enable]

# Set drivers, loads and derates
source $constraints/boundary.sdc
source /opt/signoff/sdc.tcl

# Budget the dispatch link, 501 ps outside the block both ways
set core [at_mean_arrival clk]
set dispatch_inputs [get_ports dispatch_* -filter "direction == input"]
set dispatch_outputs [get_ports dispatch_* -filter "direction == output"]
set_input_delay {*}$core -max 501 $dispatch_inputs
set_input_delay {*}$core -min 0 $dispatch_inputs
set_output_delay {*}$core -max 501 $dispatch_outputs
set_output_delay {*}$core -min 0 $dispatch_outputs

# Budget 558 ps to register read
set_output_delay {*}$core -max 558 [get_ports issue_*]
set_output_delay {*}$core -min 0 [get_ports issue_*]

# Budget 723 ps for the wakeup and broadcast tags
set_input_delay {*}$core -max 723 [get_ports wakeup_*]
set_input_delay {*}$core -min 0 [get_ports wakeup_*]
set_output_delay {*}$core -max 723 [get_ports broadcast_*]
set_output_delay {*}$core -min 0 [get_ports broadcast_*]

# Budget 444 ps to the ROB
set_output_delay {*}$core -max 444 [get_ports rob_*]
set_output_delay {*}$core -min 0 [get_ports rob_*]

# The reset qualifies the dispatch transfer, and the scan enable and the
# scan ports on clk are budgeted like the dispatch link, so all of them
# take its share of the grade's period.
set_input_delay {*}$core -max 501 [get_ports {rst_n scan_enable}]
set_input_delay {*}$core -min 0 [get_ports {rst_n scan_enable}]

# The fault report keeps its 2.2 ns on fault_clk
source $constraints/fault_report.sdc

# Budget the scan chains. The chain of the fault_clk domain is stitched
# between scan_in[15] and scan_out[15], and every other chain runs on clk.
set core [at_mean_arrival clk]
set report [at_mean_arrival fault_clk]
for {set chain 0} {$chain < 16} {incr chain} {
    set clock [expr {$chain == 15 ? $report : $core}]
    set_input_delay {*}$clock -max 501 [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$clock -min 0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$clock -max 501 [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$clock -min 0 [get_ports "scan_out\[$chain\]"]
}

# The two clocks are asynchronous, and only the fault flag and its cause bits
# cross from clk to fault_clk, through a two-flop synchronizer for the flag
# and a load qualified by the synchronized flag for the cause. The paths keep
# a data-path bound of one clk period instead of clock groups, which would
# drop every check on them.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks fault_clk]

# A hold check between asynchronous clocks has no meaning.
set_false_path -hold -from [get_clocks clk] -to [get_clocks fault_clk]
