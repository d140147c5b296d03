# Repair on global routes

# Repair slew, setup and hold at both corners on global route parasitics.
# The flow's own repair is skipped, because its legalization would push
# the new buffers out of the copies' regions.
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

global_route -start_incremental

# Keep 20% of the slew limit in hand. Two long nets from the primary's issue
# pipeline to the compare, 120 um each, met the limit on global routes and
# reached 0.336 ns against 0.32 once routed and extracted.
repair_design -slew_margin 20
repair_timing -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) \
  -repair_tns 100 -skip_last_gasp -verbose

# Drive every input whose cells lie far from its pin from a buffer beside
# the pin. Repair moves or replaces the first buffers of the dispatch
# inputs, which left up to 90 um of wire on the port itself; the block's
# timing views can give such a wire only as one lumped pin capacitance.
set core [[ord::get_db_block] getCoreArea]
set reach [ord::microns_to_dbu $::env(PORT_BUFFER_DISTANCE)]
set inset [ord::microns_to_dbu 1.0]
set buffered 0
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  if {[$bterm getName] in $::env(PORT_BUFFER_SKIP)} {
    continue
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set far 0
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] sink_x sink_y
    set far [expr {max($far, abs($sink_x - $x) + abs($sink_y - $y))}]
  }
  if {$far <= $reach} {
    continue
  }
  set x [expr {min(max($x, [$core xMin] + $inset), [$core xMax] - $inset)}]
  set y [expr {min(max($y, [$core yMin] + $inset), [$core yMax] - $inset)}]
  insert_buffer -net [$net getName] -buffer_cell $::env(PORT_BUFFER_CELL) \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name port_buffer -net_name port_net
  incr buffered
}
utl::info FLW 981 "Buffered $buffered inputs beside their pins."

# Repair slew again, because timing repair resizes drivers of long nets
repair_design -slew_margin 20

# Put the new buffers into their copy's region and legalize
source [file join [file dirname [info script]] buffer_regions.tcl]
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators
