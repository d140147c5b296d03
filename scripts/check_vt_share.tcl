# Check the SLVT share of the standard cells

source [file join [file dirname [info script]] netlist.tcl]

# Read the options
set options [dict create -netlist {} -top {} -max_percent 35]
foreach {flag value} $argv {
    if {![dict exists $options $flag]} {
        error "unknown option $flag; use -netlist -top -max_percent"
    }
    dict set options $flag $value
}
set netlist [dict get $options -netlist]
set top [dict get $options -top]
set limit [dict get $options -max_percent]
if {$netlist eq "" || $top eq ""} {
    error "missing -netlist or -top"
}

puts "reading $netlist"
lassign [netlist::read_module $netlist $top] ports instances

# Count the logic cells of each threshold voltage
set counts [dict create L 0 R 0 SL 0 SRAM 0]
set skipped 0
foreach instance $instances {
    set cell [lindex $instance 0]
    if {![regexp {_ASAP7_75t_([A-Z]+)$} $cell -> flavor]} {
        incr skipped
        continue
    }
    # Leave out taps, fillers and decaps, which switch nothing
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $cell]} {
        incr skipped
        continue
    }
    if {![dict exists $counts $flavor]} {
        error "unknown threshold voltage $flavor of $cell"
    }
    dict incr counts $flavor
}
set total [tcl::mathop::+ {*}[dict values $counts]]
if {$total == 0} {
    puts "FAIL: no standard cell in $netlist"
    exit 1
}
dict for {flavor count} $counts {
    puts [format "%-5s %7d cells %6.2f%%" $flavor $count [expr {100.0 * $count / $total}]]
}
puts "cells left out (macros and physical cells): $skipped"

set share [expr {100.0 * [dict get $counts SL] / $total}]
if {$share > $limit} {
    puts [format "FAIL: SLVT share %.2f%% of %d cells is above %s%%" $share $total $limit]
    exit 1
}
puts [format "PASS: SLVT share %.2f%% of %d cells, limit %s%%" $share $total $limit]
