# Cells and area by unit

source [file join [file dirname [info script]] netlist.tcl]

# Read the options
set options [dict create -netlist {} -top {} -output {} -liberty {} -lef {} -copy {}]
foreach {flag value} $argv {
    if {![dict exists $options $flag]} {
        error "unknown option $flag; use -netlist -top -output -liberty -lef -copy"
    }
    dict lappend options $flag $value
}
foreach required {-netlist -top -output -liberty -copy} {
    if {[dict get $options $required] eq ""} {
        error "missing $required"
    }
}
set netlist [dict get $options -netlist]
set top [dict get $options -top]
set copies [dict get $options -copy]

puts "reading libraries"
set cells [netlist::read_liberty [dict get $options -liberty]]
set outlines [netlist::read_lef_sizes [dict get $options -lef]]
puts "reading $netlist"
lassign [netlist::read_module $netlist $top] ports instances

# Sort every instance into its unit and sub-instance
proc bump {name key counter amount} {
    upvar $name sums
    set previous [expr {[dict exists $sums $key $counter] ? [dict get $sums $key $counter] : 0}]
    dict set sums $key $counter [expr {$previous + $amount}]
}
set totals [dict create]
foreach instance $instances {
    lassign $instance cell name
    if {![dict exists $cells $cell]} {
        error "cell $cell of $name is in no library"
    }
    set path [split $name .]
    if {[lindex $path 0] in $copies} {
        set unit [lindex $path 0]
        set part [expr {[llength $path] > 2 ? [lindex $path 1] : "(own logic)"}]
    } else {
        set unit shared
        set part [expr {[llength $path] > 1 ? [lindex $path 0] : "(top level)"}]
    }
    set key [list $unit $part]
    foreach counter {cells registers area macros macro_area} {
        bump totals $key $counter 0
    }
    if {[dict exists $outlines $cell]} {
        lassign [dict get $outlines $cell] width height
        bump totals $key macros 1
        bump totals $key macro_area [expr {$width * $height}]
        continue
    }
    bump totals $key cells 1
    bump totals $key registers [dict get $cells $cell sequential]
    bump totals $key area [dict get $cells $cell area]
}

# Add up each unit and the whole block
set units [dict create]
dict for {key values} $totals {
    dict for {counter amount} $values {
        bump units [lindex $key 0] $counter $amount
        bump units total $counter $amount
    }
}

# Write the table
set format "%-34s %8s %10s %12s %7s %12s"
set lines {}
lappend lines "Cells by unit of $top ($netlist)" ""
lappend lines [format $format Unit Cells Registers "Area (um2)" Macros "Macro (um2)"]
proc row {format label values} {
    format $format $label [dict get $values cells] [dict get $values registers] \
        [format %.2f [dict get $values area]] [dict get $values macros] [format %.2f [dict get $values macro_area]]
}
foreach unit [concat $copies shared] {
    if {![dict exists $units $unit]} {
        error "no cell of $unit in $netlist"
    }
    lappend lines [row $format $unit [dict get $units $unit]]
    set parts [lmap key [dict keys $totals] { expr {[lindex $key 0] eq $unit ? [lindex $key 1] : [continue]} }]
    set named [lsort -dictionary [lsearch -all -inline -not -glob $parts (*]]
    foreach part [concat $named [lsearch -all -inline -glob $parts (*]] {
        lappend lines [row $format "  $part" [dict get $totals [list $unit $part]]]
    }
}
set total [dict get $units total]
lappend lines [row $format Total $total] ""
lappend lines [format "Standard-cell area %.2f um2, macros at their LEF outline %.2f um2, together %.2f um2" \
    [dict get $total area] [dict get $total macro_area] [expr {[dict get $total area] + [dict get $total macro_area]}]]

set channel [open [dict get $options -output] w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
