# Hold repair on the routed database
#
# Detailed routing moves the clock arrivals against the global-route
# estimate, and a few hold paths can end below the margin that sign-off
# keeps. This stage times the routed wires, and only where hold is short
# inserts delay buffers, with every other cell locked in place. Only the
# nets that gained a buffer are routed again.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT) 5_1_grt.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set margin $::env(ECO_HOLD_REPAIR_MARGIN)

# Time the routed wires
source [file join [file dirname [info script]] routed_timing.tcl]
read_routed_parasitics $::env(RESULTS_DIR)/hold_eco.spef

set setup_start [worst_slack max]
set hold_start [worst_slack min]
utl::info FLW 1200 [format "Start: setup %.2f ps, hold %.2f ps, hold target %s ps." \
  $setup_start $hold_start $margin]
if {$hold_start >= $margin} {
  utl::info FLW 1201 "Hold meets the target; the database is unchanged."
  write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
  exit
}

# Lock every placed cell, so that only the new buffers are legalized
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getPlacementStatus] [[$inst getMaster] getName]]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}

# Insert delay buffers where hold is short, keeping setup
global_route -start_incremental
repair_timing -hold -hold_margin $margin -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
source [file join [file dirname [info script]] buffer_regions.tcl]
detailed_placement
check_placement -verbose

# Unlock the old cells, and remove the wires of every net on a new or
# resized cell
set added {}
set resized {}
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] status master
    $inst setPlacementStatus $status
    if {[[$inst getMaster] getName] eq $master} {
      continue
    }
    lappend resized $name
  } else {
    lappend added $name
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set touched [$net getName] $net
    }
  }
}
utl::info FLW 1203 "[llength $added] buffers inserted and [llength $resized] cells resized, on [dict size $touched] nets."
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

# Route the touched nets
detailed_route -output_drc $::env(REPORTS_DIR)/5_2_3_hold_eco_drc.rpt -droute_end_iter 64 -verbose 1

read_routed_parasitics $::env(RESULTS_DIR)/hold_eco.spef
utl::info FLW 1204 [format "End: setup %.2f ps, hold %.2f ps." [worst_slack max] [worst_slack min]]
write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
