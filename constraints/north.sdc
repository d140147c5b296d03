# North edge: ROB outputs and core reset on clk

set core [at_mean_arrival clk]

# Budget 470 ps to the ROB
set_output_delay {*}$core -max 470 [get_ports rob_*]
set_output_delay {*}$core -min 0 [get_ports rob_*]

# The reset qualifies the dispatch transfer, so it gets the dispatch link's budget.
set_input_delay {*}$core -max 530 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]
