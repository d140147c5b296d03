# Placed timing at the slow corner

source $::env(SCRIPTS_DIR)/load.tcl
load_design [file tail $::env(REPORT_ODB)] [file tail $::env(REPORT_SDC)]
estimate_parasitics -placement

# Group the paths by interface
group_path -name wakeup -from [get_ports wakeup_*]
group_path -name dispatch_in -from [get_ports dispatch_*]
group_path -name dispatch_out -to [get_ports {dispatch_ready dispatch_status_*}]
group_path -name issue -to [get_ports issue_*]
group_path -name broadcast -to [get_ports broadcast_*]
group_path -name rob -to [get_ports rob_*]
group_path -name fault_report -to [get_ports fault_report_*]
group_path -name scan -from [get_ports {scan_in* scan_enable}]

set report [open $::env(REPORT_FILE) w]
puts $report "Placed timing, slow corner, estimated wires\n"

# Return the setup slacks of every endpoint of a group
proc endpoint_slacks {group} {
  set slacks {}
  foreach path_end [find_timing_paths -path_group $group -path_delay max \
                      -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    lappend slacks [$path_end slack]
  }
  return $slacks
}

# Report WNS and TNS by group
puts $report [format "%-16s %10s %12s %10s %10s" group wns_ps tns_ps endpoints failing]
set groups {wakeup dispatch_in dispatch_out issue broadcast rob fault_report scan}
foreach clock [all_clocks] {
  lappend groups [get_name $clock]
}
foreach group $groups {
  set slacks [endpoint_slacks $group]
  if {[llength $slacks] == 0} {
    puts $report [format "%-16s %10s %12s %10d %10d" $group - - 0 0]
    continue
  }
  set worst [tcl::mathfunc::min {*}$slacks]
  set total 0.0
  set failing 0
  foreach slack $slacks {
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
  puts $report [format "%-16s %10.1f %12.1f %10d %10d" $group \
    [sta::time_sta_ui $worst] [sta::time_sta_ui $total] [llength $slacks] $failing]
  puts [format "placed timing: %s wns %.1f ps tns %.1f ps" $group [sta::time_sta_ui $worst] [sta::time_sta_ui $total]]
}

# Report every wakeup input on its own
puts $report "\nWorst setup path from each wakeup input\n"
puts $report [format "%-24s %10s %10s %10s" port slack_ps endpoints failing]
set ports {}
foreach port [get_ports wakeup_*] {
  lappend ports [get_full_name $port]
}
set ports [lsort -dictionary $ports]
foreach port $ports {
  set slacks {}
  foreach path_end [find_timing_paths -from [get_ports $port] -path_delay max \
                      -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    lappend slacks [$path_end slack]
  }
  set failing 0
  foreach slack $slacks {
    if {$slack < 0} {
      incr failing
    }
  }
  puts $report [format "%-24s %10.1f %10d %10d" $port \
    [sta::time_sta_ui [tcl::mathfunc::min {*}$slacks]] [llength $slacks] $failing]
}
close $report

# List every path from the wakeup inputs, one line per port and endpoint
set wakeup [open [file rootname $::env(REPORT_FILE)]_wakeup.rpt w]
puts $wakeup [format "%-24s %-80s %10s" port endpoint slack_ps]
foreach port $ports {
  foreach path_end [find_timing_paths -from [get_ports $port] -path_delay max \
                      -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    puts $wakeup [format "%-24s %-80s %10.1f" $port [get_full_name [[$path_end path] pin]] \
      [sta::time_sta_ui [$path_end slack]]]
  }
}
close $wakeup

# Write the full paths
set paths [file rootname $::env(REPORT_FILE)]_paths.rpt
file delete -force $paths
foreach port $ports {
  report_checks -from [get_ports $port] -path_delay max -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 >> $paths
}
foreach group $groups {
  report_checks -path_group $group -path_delay max -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 >> $paths
}
puts "placed timing: summary in $::env(REPORT_FILE), paths in $paths"
