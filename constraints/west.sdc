# West edge: dispatch link on clk

set core [at_mean_arrival clk]
set inputs [get_ports dispatch_* -filter "direction == input"]
set outputs [get_ports dispatch_* -filter "direction == output"]

# Budget 530 ps outside the block both ways
set_input_delay {*}$core -max 530 $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max 530 $outputs
set_output_delay {*}$core -min 0 $outputs
