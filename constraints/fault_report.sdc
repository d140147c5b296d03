# North edge: fault report on fault_clk

set report [at_mean_arrival fault_clk]

# Budget 2.2 ns outside the block both ways
set_output_delay {*}$report -max 2200 [get_ports fault_report_*]
set_output_delay {*}$report -min 0 [get_ports fault_report_*]
set_input_delay {*}$report -max 2200 [get_ports fault_rst_n]
set_input_delay {*}$report -min 0 [get_ports fault_rst_n]
