# Clock tree balance on the routed database
#
# The tree is built and balanced on placement estimates, and routing moves
# register groups by up to 25 ps against them. This stage times the routed
# tree on extracted wires and changes only the threshold voltage of clock
# cells, whose footprint and pins are the same in every flavor, so that no
# wire moves:
#
# * a copy branch whose latest register is past the insertion target gets
#   a faster flavor on the delay buffers ahead of its head;
# * a clock gate whose registers end past the target gets a faster flavor;
# * a leaf buffer whose registers start before the window gets a slower
#   flavor.
#
# The window ends at the insertion target and spans the skew target, each
# less a margin. A set of swaps is kept only if setup at the slow corner
# and hold at the fast one stay above their margins; otherwise it is
# undone and the stage stops.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT) 5_1_grt.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set db [ord::get_db]
set margin $::env(ECO_SKEW_MARGIN)
set window_end [expr {$::env(CTS_MAX_LATENCY) - $margin}]
set window_span [expr {2 * $::env(CTS_PORT_WINDOW) - $margin}]

# Time the routed wires
source [file join [file dirname [info script]] routed_timing.tcl]
read_routed_parasitics $::env(RESULTS_DIR)/clock_eco.spef

# Flavors from slow to fast (regular, low and super-low threshold), and
# the name of a master in another flavor
set flavors {R L SL}
proc flavor_of {master} {
  set flavor ""
  regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavor
  return $flavor
}
proc in_flavor {master flavor} {
  regsub {_ASAP7_75t_(L|R|SL)$} $master "_ASAP7_75t_$flavor" name
  return $name
}

# Move a cell one flavor faster (+1) or slower (-1); return the old master
# name, or "" when there is no such flavor
proc step_flavor {inst direction} {
  set master [[$inst getMaster] getName]
  set now [lsearch $::flavors [flavor_of $master]]
  set index [expr {$now + $direction}]
  if {$now < 0 || $index < 0 || $index >= [llength $::flavors]} {
    return ""
  }
  set new [$::db findMaster [in_flavor $master [lindex $::flavors $index]]]
  if {$new eq "NULL"} {
    return ""
  }
  $inst swapMaster $new
  return $master
}

proc branch_of {name} {
  foreach {prefix branch} {u_primary. primary u_checker. checker} {
    if {[string first $prefix $name] == 0} {
      return $branch
    }
  }
  return shared
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return [$iterm getInst]
    }
  }
  return ""
}

# The clock gate above a leaf buffer, or ""
proc gate_of {leaf} {
  set inst $leaf
  for {set depth 0} {$depth < 8} {incr depth} {
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return $inst
    }
    if {![regexp {^BUF} $master]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set inst [driver_of $net]
    if {$inst eq ""} {
      return ""
    }
  }
  return ""
}

# Latency at the slow corner of every register on clk, midway between the
# early and the late rising edge, with its leaf driver and branch
proc collect {} {
  set rows {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    sta::redirect_string_begin
    report_arrival -scene slow -digits 3 $pin
    set text [sta::redirect_string_end]
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      continue
    }
    set leaf [driver_of [[$inst findITerm CLK] getNet]]
    lappend rows [list [expr {($early + $late) / 2.0}] $leaf [branch_of [$inst getName]]]
  }
  return $rows
}

proc summary {rows} {
  set values [lmap row $rows {lindex $row 0}]
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

set setup_start [worst_slack max]
set hold_start [worst_slack min]
utl::info FLW 1100 [format "Start: setup %.2f ps, hold %.2f ps." $setup_start $hold_start]

for {set pass 0} {$pass < $::env(ECO_PASSES)} {incr pass} {
  set rows [collect]
  lassign [summary $rows] low high
  set window_start [expr {$window_end - $window_span}]
  utl::info FLW 1101 [format "Pass %d: registers from %.1f to %.1f ps, window %.1f to %.1f ps." \
    $pass $low $high $window_start $window_end]
  if {$high <= $window_end && $low >= $window_end - $window_span} {
    break
  }

  # Latest and earliest register of each branch, gate and leaf
  set branch_high [dict create]
  set gate_high [dict create]
  set leaf_low [dict create]
  foreach row $rows {
    lassign $row latency leaf branch
    if {![dict exists $branch_high $branch] || $latency > [dict get $branch_high $branch]} {
      dict set branch_high $branch $latency
    }
    if {$leaf eq ""} {
      continue
    }
    set gate [gate_of $leaf]
    if {$gate ne "" && (![dict exists $gate_high $gate] || $latency > [dict get $gate_high $gate])} {
      dict set gate_high $gate $latency
    }
    if {![dict exists $leaf_low $leaf] || $latency < [dict get $leaf_low $leaf]} {
      dict set leaf_low $leaf $latency
    }
  }

  set swaps {}
  if {$high > $window_end} {
    foreach branch {primary checker} {
      if {![dict exists $branch_high $branch] || [dict get $branch_high $branch] <= $window_end} {
        continue
      }
      for {set index 0} {[set inst [$block findInst $::env(CTS_CLOCK)_${branch}_delay_$index]] ne "NULL"} {incr index} {
        set old [step_flavor $inst 1]
        if {$old ne ""} {
          lappend swaps [list $inst $old]
          break
        }
      }
    }
    dict for {gate latency} $gate_high {
      if {$latency > $window_end} {
        set old [step_flavor $gate 1]
        if {$old ne ""} {
          lappend swaps [list $gate $old]
        }
      }
    }
  }
  dict for {leaf latency} $leaf_low {
    if {$latency < $window_start} {
      set old [step_flavor $leaf -1]
      if {$old ne ""} {
        lappend swaps [list $leaf $old]
      }
    }
  }
  if {[llength $swaps] == 0} {
    utl::warn FLW 1103 "No clock cell is left to swap."
    break
  }
  set setup [worst_slack max]
  set hold [worst_slack min]
  if {$setup < $::env(ECO_SETUP_MARGIN) || $hold < $::env(ECO_HOLD_MARGIN)} {
    foreach swap $swaps {
      lassign $swap inst old
      $inst swapMaster [$db findMaster $old]
    }
    utl::warn FLW 1104 [format "Pass %d: %d swaps undone, setup %.2f ps, hold %.2f ps." \
      $pass [llength $swaps] $setup $hold]
    break
  }
  foreach swap $swaps {
    lassign $swap inst old
    utl::info FLW 1105 "[$inst getName]: $old to [[$inst getMaster] getName]"
  }
  utl::info FLW 1106 [format "Pass %d: %d swaps kept, setup %.2f ps, hold %.2f ps." \
    $pass [llength $swaps] $setup $hold]
}

lassign [summary [collect]] low high
utl::info FLW 1107 [format "End: registers from %.1f to %.1f ps, setup %.2f ps, hold %.2f ps." \
  $low $high [worst_slack max] [worst_slack min]]
write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
