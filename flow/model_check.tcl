# Timing model against the block's own port timing

set usage "usage: tclsh model_check.tcl -limit PS -output FILE -title TEXT CORNER BLOCK_SLACK MODEL_SLACK ..."

set limit 5
set output ""
set title ""
while {[string match -* [lindex $argv 0]]} {
  set argv [lassign $argv option value]
  switch -- $option {
    -limit { set limit $value }
    -output { set output $value }
    -title { set title $value }
    default {
      puts $usage
      exit 2
    }
  }
}
if {$argv eq "" || [llength $argv] % 3 != 0 || ![string is double -strict $limit]} {
  puts $usage
  exit 2
}

# Port groups by direction and name. Every port but the clocks must fall
# into one, and every group must have a timed port.
set groups {
  input dispatch_* dispatch
  input wakeup_* wakeup
  input scan_* scan
  input rst_n rst_n
  input fault_rst_n fault_rst_n
  output issue_* issue
  output broadcast_* broadcast
  output dispatch_* dispatch
  output rob_* rob
  output fault_report_* fault_report
  output scan_out* scan_out
}

set failures {}

# Return {port {direction setup hold}} from a slack file; every line must
# parse
proc read_slacks {name} {
  set slacks [dict create]
  if {[catch {open $name} file]} {
    lappend ::failures "no slack file $name"
    return $slacks
  }
  set number 0
  while {[gets $file line] >= 0} {
    incr number
    if {[catch {llength $line} fields] || $fields != 4} {
      lappend ::failures "unparsed line $number of $name: $line"
      continue
    }
    lassign $line port direction setup hold
    set bad [expr {$direction ni {input output}}]
    foreach value [list $setup $hold] {
      if {$value ne "INF" && ![regexp {^-?\d+(\.\d+)?$} $value]} {
        set bad 1
      }
    }
    if {$bad} {
      lappend ::failures "unparsed line $number of $name: $line"
      continue
    }
    dict set slacks $port [list $direction $setup $hold]
  }
  close $file
  if {![dict size $slacks]} {
    lappend ::failures "no port in $name"
  }
  return $slacks
}

# Return the group of a port, or ""
proc group_of {port direction} {
  foreach {side pattern group} $::groups {
    if {$side eq $direction && [string match $pattern $port]} {
      return $group
    }
  }
  return ""
}

set header [format "%-6s %-13s %-6s %5s %5s %14s %13s %13s %13s  %s" \
  corner group dir ports timed setup_slack_ps setup_diff_ps hold_slack_ps hold_diff_ps worst_port]
set rows {}
set worst 0.0
set worst_where "no port"
foreach {corner block_file model_file} $argv {
  set block [read_slacks $block_file]
  set model [read_slacks $model_file]
  puts "model check: $corner, [dict size $block] ports of the block, [dict size $model] of the model"

  # Compare port by port
  set summary [dict create]
  foreach port [lsort -dictionary -unique [concat [dict keys $block] [dict keys $model]]] {
    if {![dict exists $block $port] || ![dict exists $model $port]} {
      lappend failures "$corner: port $port is on one side only"
      continue
    }
    lassign [dict get $block $port] direction block_setup block_hold
    lassign [dict get $model $port] model_direction model_setup model_hold
    set group [group_of $port $direction]
    if {$group eq "" || $model_direction ne $direction} {
      lappend failures "$corner: port $port ($direction) is in no group"
      continue
    }
    set key [list $group $direction]
    dict update summary $key entry {
      if {![info exists entry]} {
        set entry [dict create ports 0 timed 0 setup INF hold INF setup_diff 0.0 hold_diff 0.0 worst 0.0 port -]
      }
      dict incr entry ports
      set timed 0
      foreach check {setup hold} block_slack [list $block_setup $block_hold] model_slack [list $model_setup $model_hold] {
        if {$block_slack eq "INF" && $model_slack eq "INF"} {
          continue
        }
        if {$block_slack eq "INF" || $model_slack eq "INF"} {
          lappend failures "$corner: $check of $port is timed on one side only (block $block_slack, model $model_slack)"
          continue
        }
        set timed 1
        if {[dict get $entry $check] eq "INF" || $block_slack < [dict get $entry $check]} {
          dict set entry $check $block_slack
        }
        set difference [expr {abs($model_slack - $block_slack)}]
        if {$difference > [dict get $entry ${check}_diff]} {
          dict set entry ${check}_diff $difference
        }
        if {$difference > [dict get $entry worst]} {
          dict set entry worst $difference
          dict set entry port $port
        }
        if {$difference > $worst} {
          set worst $difference
          set worst_where "$corner $port $check"
        }
      }
      if {$timed} {
        dict incr entry timed
      }
    }
  }

  # Summarize by group, in the order of the list
  foreach {direction pattern group} $groups {
    set key [list $group $direction]
    if {![dict exists $summary $key] || [dict get $summary $key timed] == 0} {
      lappend failures "$corner: no timed port in group $group ($direction)"
      continue
    }
    set entry [dict get $summary $key]
    set slacks [lmap check {setup hold} {
      set value [dict get $entry $check]
      expr {$value eq "INF" ? "-" : [format %.1f $value]}
    }]
    lappend rows [format "%-6s %-13s %-6s %5d %5d %14s %13.2f %13s %13.2f  %s" \
      $corner $group $direction [dict get $entry ports] [dict get $entry timed] \
      [lindex $slacks 0] [dict get $entry setup_diff] [lindex $slacks 1] [dict get $entry hold_diff] \
      [dict get $entry port]]
  }
}

if {$worst > $limit} {
  lappend failures [format "worst difference %.2f ps (%s) is over the limit of %s ps" $worst $worst_where $limit]
}
if {[llength $failures]} {
  set verdict [format "model check: FAIL worst difference %.2f ps" $worst]
} else {
  set verdict [format "model check: PASS worst difference %.2f ps (%s)" $worst $worst_where]
}

set lines [list $title \
  "Each port is timed in the routed block and in a one-instance wrapper of its model, under the same constraints." \
  "The slack columns give the block's worst slack in each group, and the difference columns the largest" \
  "difference between model and block over the group's ports. Limit: $limit ps." "" $header {*}$rows ""]
foreach failure $failures {
  lappend lines "FAIL $failure"
}
lappend lines $verdict
puts [join $lines \n]
if {$output ne ""} {
  set file [open $output w]
  puts $file [join $lines \n]
  close $file
}
exit [expr {[llength $failures] ? 1 : 0}]
