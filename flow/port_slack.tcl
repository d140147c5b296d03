# Port slack of the routed block or of its timing model

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}

# Return the lines of a file
proc file_lines {name} {
  set file [open $name]
  set lines [split [string trimright [read $file] \n] \n]
  close $file
  return $lines
}

# Write lines to a file
proc write_lines {name lines} {
  set file [open $name w]
  puts $file [join $lines \n]
  close $file
}

if {$::env(SLACK_SIDE) eq "block"} {
  read_verilog $::env(SLACK_NETLIST)
  link_design $::env(DESIGN_NAME)
  read_spef $::env(SLACK_SPEF)

  # Split the hand-off constraints into port delays and the rest
  set core {}
  set delays {}
  set joined ""
  foreach line [file_lines $::env(SLACK_SDC)] {
    if {[string index $line end] eq "\\"} {
      append joined "[string range $line 0 end-1] "
      continue
    }
    set line "$joined$line"
    set joined ""
    if {[regexp {^set_(input|output)_delay } $line]} {
      lappend delays $line
    } elseif {![regexp {^current_design } $line]} {
      lappend core $line
    }
  }
  set core_sdc [file rootname $::env(SLACK_CHECK_SDC)]_core.sdc
  write_lines $core_sdc $core
  read_sdc $core_sdc
  set_propagated_clock [all_clocks]

  # Update timing before any arrival is read, because OpenROAD crashes on
  # the arrival property of a pin before the first update
  report_worst_slack -max

  # Count each port delay from the mean clock arrival at its reference
  # register at this corner. The model has no such register, so both sides
  # take the same fixed numbers. The arrival moves an input's data later
  # and an output's required time later, so it is added to input delays
  # and taken from output delays.
  set resolved {}
  foreach line $delays {
    if {![regexp {^(set_\w+_delay) ([-0-9.]+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\] (\[get_ports \{[^\}]+\}\])$} \
            $line -> command value options reference ports]} {
      puts "port slack: FAIL unparsed port delay: $line"
      exit 1
    }
    if {![info exists arrival($reference)]} {
      set pin [get_pins $reference]
      set early [get_property $pin arrival_min_rise]
      set late [get_property $pin arrival_max_rise]
      if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
        puts "port slack: FAIL no clock arrival at $reference"
        exit 1
      }
      set arrival($reference) [expr {($early + $late) / 2.0}]
      puts [format "port slack: reference %s at %.2f ps" $reference $arrival($reference)]
    }
    set sign [expr {$command eq "set_input_delay" ? 1 : -1}]
    lappend resolved [format "%s %.4f %s %s" $command [expr {$value + $sign * $arrival($reference)}] $options $ports]
  }
  set delays_sdc [file rootname $::env(SLACK_CHECK_SDC)]_delays.sdc
  write_lines $delays_sdc $resolved
  read_sdc $delays_sdc
  write_lines $::env(SLACK_CHECK_SDC) [concat $core $resolved]
} else {
  read_lef $::env(SLACK_LEF)
  read_liberty -corner $::env(CORNERS) $::env(SLACK_MODEL)

  # Wrap one instance of the model with the block's own ports
  set ports {}
  set declarations {}
  foreach line [file_lines $::env(SLACK_NETLIST)] {
    if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;} $line -> direction range name]} {
      lappend ports $name
      lappend declarations "  $direction $range$name;"
    } elseif {[llength $ports] && [regexp {^\s*(wire|[A-Za-z]\w*\s+[\\\w])} $line]} {
      break
    }
  }
  set wrapper [file rootname $::env(SLACK_REPORT)]_wrapper.v
  write_lines $wrapper [concat \
    [list "module $::env(DESIGN_NAME)_wrapper ([join $ports {, }]);"] \
    $declarations \
    [list "  $::env(DESIGN_NAME) u_model ([join [lmap port $ports {format ".%s(%s)" $port $port}] {, }]);" endmodule]]
  read_verilog $wrapper
  link_design $::env(DESIGN_NAME)_wrapper
  read_sdc $::env(SLACK_CHECK_SDC)
  set_propagated_clock [all_clocks]

  # The model's checks already carry the block's derates, and its delay
  # arcs do not. Keep the checks from being derated a second time.
  set model [get_lib_cells */$::env(DESIGN_NAME)]
  foreach side {early late} {
    set_timing_derate -$side -cell_check 1.0 $model
  }
}

# Record the worst setup and hold slack of every port but the clocks'
set clock_ports {}
foreach clock [all_clocks] {
  lappend clock_ports {*}[lmap source [get_property $clock sources] {get_full_name $source}]
}
set lines {}
set timed 0
foreach port [lsort -dictionary [lmap port [get_ports *] {get_full_name $port}]] {
  if {$port in $clock_ports} {
    continue
  }
  set object [get_ports $port]
  set slacks {}
  foreach property {slack_max slack_min} {
    set slack [get_property $object $property]
    if {[string is double -strict $slack] && abs($slack) < 1e20} {
      lappend slacks [format %.3f $slack]
    } elseif {[string is double -strict $slack] || [string equal -nocase $slack inf]} {
      lappend slacks INF
    } else {
      puts "port slack: FAIL $property of $port reads '$slack'"
      exit 1
    }
  }
  if {$slacks ne {INF INF}} {
    incr timed
  }
  lappend lines "$port [get_property $object direction] $slacks"
}
write_lines $::env(SLACK_REPORT) $lines
puts "port slack: $::env(SLACK_SIDE) at $::env(CORNERS), $timed of [llength $lines] ports timed, in $::env(SLACK_REPORT)"
