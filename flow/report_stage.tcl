# Stage timing at one corner

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(REPORT_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

# Read the functional constraints as sign-off does, with port budgets
# counted from the built tree at this corner
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
set_propagated_clock [all_clocks]

# Read the wires as far as the stage has them
switch $::env(REPORT_PARASITICS) {
  placement {
    set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
    estimate_parasitics -placement
  }
  global_routing {
    estimate_parasitics -global_routing
  }
  extracted {
    extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
  }
}

# Return the first number that a report prints
proc reported {args} {
  with_output_to_variable text $args
  if {![regexp {(-?[0-9]+\.?[0-9]*(e[-+]?[0-9]+)?)} [lindex [split [string trim $text] \n] end] number]} {
    error "no number in: $text"
  }
  return $number
}

set setup_wns [reported report_worst_slack -max -digits 1]
set setup_tns [reported report_tns -max -digits 1]
set hold_wns [reported report_worst_slack -min -digits 1]
with_output_to_variable area_text report_design_area
regexp {Design area ([0-9.]+) um\^2 ([0-9.]+)% utilization} $area_text -> area utilization

set report [open $::env(REPORT_FILE) w]
puts $report [format "%-8s %-6s %-15s %10s %12s %10s %12s %8s" stage corner parasitics \
  setup_wns_ps setup_tns_ps hold_wns_ps cell_area_um2 util_pct]
set line [format "%-8s %-6s %-15s %10.1f %12.1f %10.1f %12.1f %8.1f" $::env(REPORT_STAGE) $::env(CORNERS) \
  $::env(REPORT_PARASITICS) $setup_wns $setup_tns $hold_wns $area $utilization]
puts $report $line
close $report
puts "stage report: $line"

report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
  > [file rootname $::env(REPORT_FILE)]_setup.rpt
report_checks -path_delay min -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
  > [file rootname $::env(REPORT_FILE)]_hold.rpt
