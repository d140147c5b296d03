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
