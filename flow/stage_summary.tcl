# Stage summary

# Read the timing lines of each stage and corner, then add the overflow
# and router violations from their reports and the run time from the logs
lassign $argv reports logs output
set stages {cts 4_1_cts grt 5_1_grt route 5_2_route}

# Return the tracks over capacity in a congestion report
proc overflow_of {file} {
  if {![file exists $file]} {
    return -
  }
  set total 0
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    if {[regexp {capacity:([0-9]+) usage:([0-9]+)} $line -> capacity usage] && $usage > $capacity} {
      incr total [expr {$usage - $capacity}]
    }
  }
  close $channel
  return $total
}

# Return the markers in a router violation report
proc violations_of {file} {
  if {![file exists $file]} {
    return -
  }
  set total 0
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    if {[string match "violation type:*" $line]} {
      incr total
    }
  }
  close $channel
  return $total
}

proc last_match {file pattern} {
  if {![file exists $file]} {
    return ""
  }
  set found ""
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    if {[regexp $pattern $line -> value]} {
      set found $value
    }
  }
  close $channel
  return $found
}

set summary [open $output w]
puts $summary [format "%-6s %-6s %10s %12s %10s %12s %8s %10s %10s %10s" stage corner \
  setup_wns_ps setup_tns_ps hold_wns_ps cell_area_um2 util_pct overflow drc run_time]
foreach {stage log} $stages {
  set overflow -
  set violations -
  if {$stage eq "grt"} {
    set overflow [overflow_of $reports/congestion_post_repair.rpt]
  }
  if {$stage eq "route"} {
    set violations [violations_of $reports/5_route_drc.rpt]
  }
  set time [last_match $logs/$log.log {Elapsed time: ([0-9:.]+)}]
  foreach corner {slow fast} {
    set file $reports/stage_${stage}_$corner.txt
    if {![file exists $file]} {
      continue
    }
    set channel [open $file]
    gets $channel
    gets $channel line
    close $channel
    lassign $line - - - setup_wns setup_tns hold_wns area utilization
    set row [format "%-6s %-6s %10s %12s %10s %12s %8s %10s %10s %10s" $stage $corner \
      $setup_wns $setup_tns $hold_wns $area $utilization $overflow $violations $time]
    puts $summary $row
    puts $row
  }
}
close $summary
