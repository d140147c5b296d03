# Abstract against the netlist's ports

set usage "usage: tclsh check_abstract.tcl LEF NETLIST SUPPLY_LAYERS"
if {[llength $argv] != 3} {
  puts $usage
  exit 2
}
lassign $argv lef_name netlist_name supply_layers
set failures {}

# List the port bits of the netlist
set ports {}
set file [open $netlist_name]
while {[gets $file line] >= 0} {
  if {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;} $line -> direction high low name]} {
    if {$high eq ""} {
      lappend ports $name
    } else {
      for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
        lappend ports "$name\[$bit\]"
      }
    }
  }
}
close $file
if {![llength $ports]} {
  lappend failures "no port in $netlist_name"
}

# Count the shapes of each pin by layer, and the obstructions
set pins [dict create]
set pin ""
set layer ""
set obstructions 0
set file [open $lef_name]
while {[gets $file line] >= 0} {
  if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
    dict set pins $pin [dict create use "" layers {}]
  } elseif {$pin ne "" && [regexp {^\s*USE\s+(\S+)\s*;} $line -> use]} {
    dict set pins $pin use $use
  } elseif {$pin ne "" && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
    continue
  } elseif {$pin ne "" && [regexp {^\s*RECT\s} $line]} {
    dict with pins $pin {
      dict incr layers $layer
    }
  } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
    set pin ""
  } elseif {[regexp {^\s*OBS\s*$} $line]} {
    set obstructions 1
  }
}
close $file

# Check the supply pins on every strap layer
foreach use {POWER GROUND} {
  set found [dict filter $pins script {name pin} {expr {[dict get $pin use] eq $use}}]
  if {![dict size $found]} {
    lappend failures "no $use pin"
  }
  dict for {name pin} $found {
    set counts [lmap layer $supply_layers {
      expr {[dict exists $pin layers $layer] ? [dict get $pin layers $layer] : 0}
    }]
    puts "abstract check: $use pin $name with [join [lmap layer $supply_layers count $counts {format "%d shapes on %s" $count $layer}] {, }]"
    foreach layer $supply_layers count $counts {
      if {$count == 0} {
        lappend failures "$use pin $name has no shape on $layer"
      }
    }
  }
}

# Check a pin with shapes for every port, and nothing more
set signals [dict filter $pins script {name pin} {expr {[dict get $pin use] ni {POWER GROUND}}}]
foreach port $ports {
  if {![dict exists $signals $port]} {
    lappend failures "port $port has no pin"
  } elseif {![dict size [dict get $signals $port layers]]} {
    lappend failures "pin $port has no shape"
  }
}
foreach name [dict keys $signals] {
  if {$name ni $ports} {
    lappend failures "pin $name is no port of the netlist"
  }
}
puts "abstract check: [dict size $signals] signal pins for [llength $ports] ports"

if {!$obstructions} {
  lappend failures "no obstructions"
}
foreach failure $failures {
  puts "abstract check: FAIL $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "abstract check: PASS"
