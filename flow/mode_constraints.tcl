# Constraints of one mode on the final layout

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(VIEWS_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

# Time the routed wires
source [file join [file dirname [info script]] routed_timing.tcl]
define_process_corner -ext_model_index 0 X
read_routed_parasitics [file rootname $::env(MODE_SDC)].spef

# Read the mode's constraints as sign-off does, with port budgets counted
# from the built tree
set ::clock_tree_built 1
read_sdc $::env(MODE_CONSTRAINTS)
set_propagated_clock [all_clocks]

# Write them with every budget resolved to a register clock pin
write_sdc -no_timestamp $::env(MODE_SDC)
puts "mode constraints: [file tail $::env(MODE_CONSTRAINTS)] written to $::env(MODE_SDC)"
