# Check that the two queue copies share no cell

source [file join [file dirname [info script]] netlist.tcl]

# Read the options
set options [dict create -netlist {} -hierarchy {} -top {} -liberty {} -copy {}]
foreach {flag value} $argv {
    if {![dict exists $options $flag]} {
        error "unknown option $flag; use -netlist -hierarchy -top -liberty -copy"
    }
    dict lappend options $flag $value
}
foreach required {-netlist -hierarchy -top -liberty -copy} {
    if {[dict get $options $required] eq ""} {
        error "missing $required"
    }
}
set top [dict get $options -top]
set copies [dict get $options -copy]
if {[llength $copies] != 2} {
    error "name exactly two copies"
}

puts "reading libraries"
set cells [netlist::read_liberty [dict get $options -liberty]]

# Find the nets that the RTL joins from one copy to the other
set hierarchy [dict get $options -hierarchy]
puts "reading $hierarchy"
lassign [netlist::read_module $hierarchy $top] ports instances
set joined [dict create]
set modules [dict create]
foreach instance $instances {
    lassign $instance module name pins
    if {$name in $copies} {
        dict set modules $name $module
        lassign [netlist::read_module $hierarchy $module] directions
        dict for {pin nets} $pins {
            if {![dict exists $directions $pin]} {
                error "$name ($module) has no port $pin"
            }
            foreach net $nets {
                dict lappend joined $net [list $name [dict get $directions $pin]]
            }
        }
    }
}
foreach copy $copies {
    if {![dict exists $modules $copy]} {
        error "$hierarchy has no instance $copy in $top"
    }
    puts "$copy is an instance of [dict get $modules $copy]"
}
set allowed {}
dict for {net ends} $joined {
    set sources [lmap end $ends { expr {[lindex $end 1] eq "output" ? [lindex $end 0] : [continue]} }]
    set sinks [lmap end $ends { expr {[lindex $end 1] eq "input" ? [lindex $end 0] : [continue]} }]
    foreach source $sources {
        foreach sink $sinks {
            if {$source ne $sink} {
                lappend allowed $net
            }
        }
    }
}
puts "nets that the RTL joins between the copies: [llength $allowed]"

# Collect the driver and loads of every net in the flat netlist
set netlist [dict get $options -netlist]
puts "reading $netlist"
lassign [netlist::read_module $netlist $top] ports instances assignments
set alias [dict create]
foreach assignment $assignments {
    dict set alias [lindex $assignment 0] [lindex $assignment 1]
}
proc resolve {alias net} {
    while {[dict exists $alias $net]} {
        set net [dict get $alias $net]
    }
    return $net
}
set drivers [dict create]
set loads [dict create]
set counts [dict create shared 0]
foreach copy $copies {
    dict set counts $copy 0
}
foreach instance $instances {
    lassign $instance cell name pins
    if {![dict exists $cells $cell]} {
        error "cell $cell of $name is in no library"
    }
    set unit [lindex [split $name .] 0]
    if {$unit ni $copies} {
        set unit shared
    }
    dict incr counts $unit
    set outputs [dict get $cells $cell outputs]
    dict for {pin nets} $pins {
        foreach net $nets {
            if {[regexp {^[0-9]*'[bhd]} $net]} continue
            set net [resolve $alias $net]
            if {$pin in $outputs} {
                dict set drivers $net [list $unit $name]
            } else {
                dict lappend loads $net [list $unit $name]
            }
        }
    }
}
dict for {unit count} $counts {
    puts "cells of $unit: $count"
}
foreach copy $copies {
    if {[dict get $counts $copy] == 0} {
        error "no cell of $copy in $netlist: are the names flat with the instance path?"
    }
}

# Report every net that one copy drives into the other
set crossings 0
set failures 0
dict for {net driver} $drivers {
    lassign $driver source name
    if {$source eq "shared" || ![dict exists $loads $net]} continue
    foreach load [dict get $loads $net] {
        lassign $load sink reader
        if {$sink eq "shared" || $sink eq $source} continue
        incr crossings
        if {$net in $allowed} {
            puts "joined by the RTL: $name ($source) drives $reader ($sink) on $net"
        } else {
            incr failures
            puts "FAIL: $name ($source) drives $reader ($sink) on $net"
        }
    }
}
puts "nets driven from one copy into the other: $crossings, of which not in the RTL: $failures"
if {$failures} {
    puts "FAIL: the copies share logic"
    exit 1
}
puts "PASS: no cell of one copy drives into the other"
