# South edge: wakeup and broadcast tags on clk

set core [at_mean_arrival clk]

# Budget 765 ps both ways, because the execution clusters sit beyond the register file
set_input_delay {*}$core -max 765 [get_ports wakeup_*]
set_input_delay {*}$core -min 0 [get_ports wakeup_*]
set_output_delay {*}$core -max 765 [get_ports broadcast_*]
set_output_delay {*}$core -min 0 [get_ports broadcast_*]
