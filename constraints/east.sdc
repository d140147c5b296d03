# East edge: issue outputs on clk

set core [at_mean_arrival clk]

# Budget 590 ps to register read
set_output_delay {*}$core -max 590 [get_ports issue_*]
set_output_delay {*}$core -min 0 [get_ports issue_*]
