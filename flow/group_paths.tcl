# Worst path of each path group on routed wires

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(REPORT_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

# Read the functional constraints with port budgets counted from the tree
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing

# Scan flip-flops of a group of instances, by name
proc registers {pattern} {
  set cells [get_cells -quiet $pattern -filter "ref_name =~ SDF*"]
  if {[llength $cells] == 0} {
    utl::error FLW 1501 "No flip-flop matches $pattern."
  }
  return $cells
}

set groups [list \
  loop_primary [list -from [registers u_primary.*] -to [registers u_primary.*]] \
  loop_checker [list -from [registers u_checker.*] -to [registers u_checker.*]] \
  kill [list -from [registers {u_rollback_control.kill$* u_rollback_control.rollback$*}]] \
  compare_rob_index [list -to [registers u_rollback_control.rob_index*]] \
  compare_broadcast_tag [list -to [registers u_rollback_control.broadcast_tag*]] \
  south [list -from [get_ports wakeup_*]] \
  west [list -from [get_ports dispatch_* -filter "direction == input"]] \
  issue [list -to [get_ports issue_*]] \
  rob [list -to [get_ports rob_*]] \
  broadcast [list -to [get_ports broadcast_*]]]

# The enables of the payload macros' clock gates, where the layout has them
foreach {group gate} {write_gate_enable u_write_gate read_gate_enable u_read_gate} {
  set pins [get_pins -quiet *.u_payload_store.*.${gate}.u_icg/ENA]
  if {[llength $pins] > 0} {
    lappend groups $group [list -to $pins]
  }
}

set report [open $::env(REPORT_FILE) w]
set paths [open [file rootname $::env(REPORT_FILE)]_paths.rpt w]
puts $report [format "%-22s %9s  %-60s %s" group slack_ps startpoint endpoint]

# Report each group's worst setup path
foreach {group selection} $groups {
  set path [lindex [find_timing_paths -path_delay max {*}$selection -group_path_count 1] 0]
  if {$path eq ""} {
    utl::error FLW 1502 "Group $group has no path."
  }
  set slack [expr {[$path slack] * 1e12}]
  set start [get_full_name [$path startpoint]]
  set end [get_full_name [$path endpoint]]
  set line [format "%-22s %9.1f  %-60s %s" $group $slack $start $end]
  puts $report $line
  puts "group paths: $line"
  puts $paths "Group $group"
  with_output_to_variable text [concat [list report_checks -path_delay max] $selection \
    [list -format full_clock_expanded -fields {slew cap fanout} -digits 1]]
  puts $paths $text
}

# Return the mean late clock arrival of a list of clock pins, in ps
proc mean_arrival {pins} {
  set total 0.0
  set count 0
  foreach pin $pins {
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      set total [expr {$total + $late}]
      incr count
    }
  }
  if {$count == 0} {
    utl::error FLW 1503 "No clock arrival among [llength $pins] pins."
  }
  return [list [expr {$total / $count}] $count]
}

# Compare the kill registers' clock with the entries that they load
puts $report ""
puts $report "clock arrival, late, mean of the clock pins"
foreach {name pattern} {kill_registers {u_rollback_control.kill$* u_rollback_control.rollback$*} \
    primary_entries u_primary.u_entry_array.* checker_entries u_checker.u_entry_array.* \
    shared_registers u_rollback_control.*} {
  set pins [get_pins -of_objects [registers $pattern] -filter "name == CLK"]
  lassign [mean_arrival $pins] mean count
  set line [format "%-22s %9.1f ps over %d registers" $name $mean $count]
  puts $report $line
  puts "group paths: $line"
}
close $paths
close $report
