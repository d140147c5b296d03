# Timing model of one corner

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(VIEWS_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

# Time the routed wires, and keep their parasitics as this corner's view
source [file join [file dirname [info script]] routed_timing.tcl]
define_process_corner -ext_model_index 0 X
read_routed_parasitics $::env(MODEL_SPEF) 1

read_sdc $::env(MODEL_SDC)
set_propagated_clock [all_clocks]

# Write the model, then note its source at the head of the file
write_timing_model -library_name $::env(MODEL_LIBRARY) -cell_name $::env(MODEL_NAME) $::env(MODEL_LIB)

set file [open $::env(MODEL_LIB)]
set text [read $file]
close $file
set note "/*
 * $::env(MODEL_NAME), $::env(FLOW_VARIANT) revision, $::env(CORNERS) corner
 * Constraints: $::env(MODEL_SDC_SOURCE) without its set_driving_cell lines
 * Parasitics: [file tail $::env(MODEL_SPEF)], extracted from the final layout
 *   with the platform's only extraction rules, which serve every corner
 * The setup, hold and pulse width checks carry the block's derates (5% on
 * cells and wires, 10% on the payload macros). The delay arcs do not, and
 * take the top's cell derates like any cell. A top must not derate the
 * checks of this cell again (set_timing_derate -cell_check 1.0).
 */
"
set at [string first "library (" $text]
if {$at < 0} {
  puts "timing model: FAIL no library group in $::env(MODEL_LIB)"
  exit 1
}
set file [open $::env(MODEL_LIB) w]
puts -nonewline $file "[string range $text 0 $at-1]$note[string range $text $at end]"
close $file
puts "timing model: $::env(MODEL_LIB)"
