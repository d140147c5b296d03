# Database to netlist

read_db $::env(FLOW_ODB)

# Leave out the taps, which have no logic
write_verilog -remove_cells {TAPCELL*} $::env(FLOW_NETLIST_OUT)
