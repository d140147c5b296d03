# Clock skew by branch

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_def $::env(SKEW_DEF)
set block [ord::get_db_block]

# Read the constraints as sign-off does, with the tree built, then the wires
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(SKEW_SDC)
set_propagated_clock [all_clocks]
if {$::env(SKEW_PARASITICS) eq "extracted"} {
  # Pass the extraction through SPEF, because extract_parasitics alone
  # leaves the timer with pin loads and no wires
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  set spef [file rootname $::env(SKEW_REPORT)].spef
  file delete $spef
  write_spef $spef
  if {![file exists $spef] || [file size $spef] == 0} {
    puts "clock skew: FAIL the extraction gave no parasitics, so the layout has no routed wires"
    exit 1
  }
  read_spef $spef
} else {
  set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
  estimate_parasitics -placement
}
puts "clock skew: $::env(SKEW_DEF), $::env(SKEW_PARASITICS) wires"

# Stop where the branch nets carry no wire, which would time an ideal tree
foreach branch {primary checker shared} {
  sta::redirect_string_begin
  report_net -corner slow $::env(CTS_CLOCK)_$branch
  set text [sta::redirect_string_end]
  if {![regexp {Wire capacitance: ([0-9.]+)} $text -> wire] || $wire <= 0} {
    puts "clock skew: FAIL $::env(CTS_CLOCK)_$branch has no wire parasitics"
    exit 1
  }
}

# Return the branch of a register by its instance path and clock. Spare
# flops carry their region in their name.
proc branch_of {name clock} {
  if {$clock ne "clk"} {
    return $clock
  }
  foreach {prefix branch} {u_primary. primary u_checker. checker spare_primary_ primary spare_checker_ checker} {
    if {[string first $prefix $name] == 0} {
      return $branch
    }
  }
  return shared
}

# Return the clock latency of a register clock pin at a corner, midway
# between the early and the late rising edge, or "" for an inverted pin
proc latency_of {pin corner} {
  sta::redirect_string_begin
  set failed [catch {report_arrival -scene $corner -digits 3 $pin} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    error "report_arrival failed on [get_full_name $pin]: $message"
  }
  if {![regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
    return ""
  }
  return [list $clock [expr {($early + $late) / 2.0}]]
}

proc is_repeater {inst} {
  return [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]
}

# Collect the latencies of every register at both corners
set latencies [dict create]
set sink_names [dict create]
set register_latency [dict create]
set count 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  set name [get_full_name [$pin instance]]
  set macro [[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]
  foreach corner {slow fast} {
    set found [latency_of $pin $corner]
    if {$found eq ""} {
      continue
    }
    lassign $found clock latency
    set key [list [expr {$macro ? "macro" : [branch_of $name $clock]}] $corner]
    dict lappend latencies $key $latency
    dict lappend sink_names $key $name
    if {!$macro && $clock eq "clk"} {
      dict set register_latency [[sta::sta_to_db_inst [$pin instance]] getName] $corner $latency
    }
  }
  incr count
}
puts "clock skew: $count register and macro clock pins"

# Report skew, mean and largest insertion delay by branch and corner
set skew_limit [expr {[info exists ::env(SKEW_LIMIT)] ? $::env(SKEW_LIMIT) : 2 * $::env(CTS_PORT_WINDOW)}]
set latency_limit [expr {[info exists ::env(SKEW_LATENCY_LIMIT)] ? $::env(SKEW_LATENCY_LIMIT) : $::env(CTS_MAX_LATENCY)}]
set failures {}
set report [open $::env(SKEW_REPORT) w]
puts $report [format "%-10s %-6s %9s %12s %12s %12s %10s" branch corner registers min_ps mean_ps max_ps skew_ps]
foreach branch {primary checker shared fault_clk} {
  foreach corner {slow fast} {
    if {![dict exists $latencies [list $branch $corner]]} {
      lappend failures "$branch has no register with a clock at $corner"
      continue
    }
    set values [dict get $latencies [list $branch $corner]]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set skew [expr {$high - $low}]
    set line [format "%-10s %-6s %9d %12.1f %12.1f %12.1f %10.1f" $branch $corner [llength $values] $low $mean $high $skew]
    puts $report $line
    puts "clock skew: $line"
    set names [dict get $sink_names [list $branch $corner]]
    set extremes($branch,$corner) [list $low [lindex $names [lsearch -exact -real $values $low]] \
      $high [lindex $names [lsearch -exact -real $values $high]]]
    if {$skew > $skew_limit} {
      lappend failures [format "%s skew %.1f ps at %s is over the limit of %s ps" $branch $skew $corner $skew_limit]
    }
    if {$corner eq "slow" && $high > $latency_limit} {
      lappend failures [format "%s insertion delay %.1f ps at %s is over the limit of %s ps" $branch $high $corner $latency_limit]
    }
  }
}

# Show where the macros clock, which the skew limits leave out
foreach corner {slow fast} {
  if {[dict exists $latencies [list macro $corner]]} {
    set values [dict get $latencies [list macro $corner]]
    set line [format "%-10s %-6s %9d %12.1f %12.1f %12.1f %10.1f" macro $corner [llength $values] \
      [tcl::mathfunc::min {*}$values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
      [tcl::mathfunc::max {*}$values] [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
    puts $report $line
    puts "clock skew: $line"
  }
}

# Compare the branches of clk with each other at both corners
foreach corner {slow fast} {
  set values {}
  foreach branch {primary checker shared} {
    if {[dict exists $latencies [list $branch $corner]]} {
      lappend values {*}[dict get $latencies [list $branch $corner]]
    }
  }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set line [format "%-10s %-6s %9d %12.1f %12.1f %12.1f %10.1f" clk $corner [llength $values] $low $mean $high [expr {$high - $low}]]
  puts $report $line
  puts "clock skew: $line"
  if {$high - $low > $skew_limit} {
    lappend failures [format "clk skew %.1f ps across the branches at %s is over the limit of %s ps" [expr {$high - $low}] $corner $skew_limit]
  }
}

# Name the sinks that set the earliest and the latest arrival of each
# branch, at both corners
foreach branch {primary checker shared} {
  foreach corner {slow fast} {
    if {![info exists extremes($branch,$corner)]} {
      continue
    }
    lassign $extremes($branch,$corner) low low_name high high_name
    set line [format "earliest and latest %s %s: %.1f ps %s, %.1f ps %s" $branch $corner $low $low_name $high $high_name]
    puts $report $line
    puts "clock skew: $line"
  }
}

# Find the registers on port paths of clk by walking the netlist from each
# data input forward and from each output backward, through logic, up to
# the first registers. The scan enable is constant in functional mode, so
# its registers are left out, as sign-off does.
proc is_register {inst} {
  return [string match SDF* [[$inst getMaster] getName]]
}
proc walk_ports {nets forward} {
  set found [dict create]
  set seen [dict create]
  while {[llength $nets] > 0} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {[dict exists $seen $net] || [$net getSigType] eq "CLOCK"} {
      continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set direction [$iterm getIoType]
      if {($forward && $direction ne "INPUT") || (!$forward && $direction ne "OUTPUT")} {
        continue
      }
      if {[is_register $inst]} {
        dict set found [$inst getName] 1
        continue
      }
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      foreach other [$inst getITerms] {
        set next [$other getNet]
        if {$next ne "NULL" && [$other getIoType] eq [expr {$forward ? "OUTPUT" : "INPUT"}] &&
            [$next getSigType] ni {POWER GROUND}} {
          lappend nets $next
        }
      }
    }
  }
  return $found
}
set input_nets {}
set output_nets {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getName] in {clk fault_clk scan_enable}} {
    continue
  }
  if {[$bterm getIoType] eq "INPUT"} {
    lappend input_nets $net
  } else {
    lappend output_nets $net
  }
}
set port_registers [dict merge [walk_ports $input_nets 1] [walk_ports $output_nets 0]]

# Hold every register on a port path within the window of the mean
# arrival of clk at each corner
set window [expr {[info exists ::env(SKEW_PORT_WINDOW)] ? $::env(SKEW_PORT_WINDOW) : $::env(CTS_PORT_WINDOW)}]
foreach corner {slow fast} {
  set values {}
  dict for {name corners} $register_latency {
    if {[dict exists $corners $corner]} {
      lappend values [dict get $corners $corner]
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set worst 0.0
  set worst_name ""
  set counted 0
  dict for {name present} $port_registers {
    if {![dict exists $register_latency $name $corner]} {
      continue
    }
    incr counted
    set offset [expr {[dict get $register_latency $name $corner] - $mean}]
    if {abs($offset) > abs($worst)} {
      set worst $offset
      set worst_name $name
    }
  }
  set line [format "port window %s: %d registers, mean %.1f ps, farthest %+.1f ps (%s)" $corner $counted $mean $worst $worst_name]
  puts $report $line
  puts "clock skew: $line"
  if {abs($worst) > $window} {
    lappend failures [format "%s clocks %+.1f ps from the mean at %s, outside the port window of %s ps" \
      $worst_name $worst $corner $window]
  }
}

# Trace each clock from its port and count the buffers whose registers
# lie in both copies
proc trace {net} {
  upvar 1 shared_buffers shared_buffers buffers buffers
  set copies {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[is_repeater $inst] || [string match ICG* $master]} {
      set below {}
      foreach output [$inst getITerms] {
        if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
          set below [trace [$output getNet]]
        }
      }
      if {[is_repeater $inst]} {
        incr buffers
        if {"primary" in $below && "checker" in $below} {
          incr shared_buffers
        }
      }
      lappend copies {*}$below
    } else {
      lappend copies [branch_of [$inst getName] clk]
    }
  }
  return [lsort -unique $copies]
}
foreach port {clk fault_clk} {
  set shared_buffers 0
  set buffers 0
  trace [[$block findBTerm $port] getNet]
  set line "$port: $buffers clock buffers, $shared_buffers serve both copies"
  puts $report $line
  puts "clock skew: $line"
  if {$buffers == 0} {
    lappend failures "$port has no clock tree"
  }
  if {$shared_buffers > 0} {
    lappend failures "$shared_buffers clock buffers of $port serve both copies"
  }
}

# Check that each macro clocks from its own copy's tree: walking up from
# its clock driver, through buffers and clock gates, must reach the head
# buffer of that copy's branch
proc clock_input {inst} {
  set iterm [$inst findITerm A]
  if {$iterm eq "NULL"} {
    set iterm [$inst findITerm CLK]
  }
  return $iterm
}
proc branch_above {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return port
    }
    if {[regexp "^$::env(CTS_CLOCK)_(\\w+)_head\$" [$driver getName] -> branch]} {
      return $branch
    }
    set input [clock_input $driver]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return "none"
    }
    set net [$input getNet]
  }
  return "none"
}
set misplaced 0
set macros 0
set macro_drivers [dict create]
set macro_arrivals [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getIoType] ne "INPUT" || [$net getSigType] ne "CLOCK"} {
      continue
    }
    incr macros
    set copy [branch_of [$inst getName] clk]
    set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "name == [[$iterm getMTerm] getName]"]
    foreach corner {slow fast} {
      set found [latency_of $pin $corner]
      if {$found eq ""} {
        lappend failures "[$inst getName]/[[$iterm getMTerm] getName] has no rising clock at $corner"
        continue
      }
      dict lappend macro_arrivals [list $copy $corner] [list [lindex $found 1] [$inst getName]/[[$iterm getMTerm] getName]]
    }
    set branch [branch_above $net]
    foreach driver [$net getITerms] {
      if {[$driver getIoType] eq "OUTPUT"} {
        dict incr macro_drivers [[[$driver getInst] getMaster] getName]
      }
    }
    if {$branch ne $copy} {
      incr misplaced
      puts "clock skew: [$inst getName]/[[$iterm getMTerm] getName] is not on the tree of $copy (on: $branch)"
    }
  }
}
set line "macro clock pins: $macros, $misplaced not on their copy's register tree"
puts $report $line
puts "clock skew: $line"
if {$macros == 0 || $misplaced > 0} {
  lappend failures "macro clock pins are not on their copy's register tree"
}
set line "macro clock drivers:"
dict for {master count} $macro_drivers {
  append line " $count pins on $master"
}
puts $report $line
puts "clock skew: $line"

# Hold each macro clock pin's insertion delay within the skew target of its
# copy's registers at the slow corner: together they may spread over no
# more than that target. The fast corner is shown.
foreach copy {primary checker} {
  foreach corner {slow fast} {
    if {![dict exists $macro_arrivals [list $copy $corner]] || ![dict exists $latencies [list $copy $corner]]} {
      lappend failures "$copy has no macro clock pin or no register with a clock at $corner"
      continue
    }
    set leaves [dict get $latencies [list $copy $corner]]
    set leaf_low [tcl::mathfunc::min {*}$leaves]
    set leaf_high [tcl::mathfunc::max {*}$leaves]
    set arrivals [lsort -real -index 0 [dict get $macro_arrivals [list $copy $corner]]]
    lassign [lindex $arrivals 0] macro_low low_name
    lassign [lindex $arrivals end] macro_high high_name
    set spread [expr {max($leaf_high, $macro_high) - min($leaf_low, $macro_low)}]
    set line [format "macro insertion %s %s: %d pins from %.1f ps (%s) to %.1f ps (%s), registers %.1f to %.1f ps, together %.1f ps" \
      $copy $corner [llength $arrivals] $macro_low $low_name $macro_high $high_name $leaf_low $leaf_high $spread]
    puts $report $line
    puts "clock skew: $line"
    if {$corner eq "slow" && $spread > $skew_limit} {
      lappend failures [format "%s macro clock pins and registers spread over %.1f ps at %s, over the limit of %s ps" \
        $copy $spread $corner $skew_limit]
    }
  }
}
close $report

foreach failure $failures {
  puts "clock skew: FAIL $failure"
}
if {[llength $failures] > 0} {
  exit 1
}
puts "clock skew: PASS, report in $::env(SKEW_REPORT)"
