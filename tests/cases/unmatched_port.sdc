# Constraints with a port that the block does not have
create_clock -name clk -period 1176 [get_ports clk]
set_input_delay -clock clk 100 [get_ports dispatch_lane_missing]
