# Moved west pin

# Read the options
set options [dict create -source {} -output {} -port dispatch_valid]
foreach {flag value} $argv {
    if {![dict exists $options $flag]} {
        puts stderr "usage: compare_pins_moved_west.tcl -source DEF -output DEF \[-port NAME\]"
        exit 2
    }
    dict set options $flag $value
}
foreach required {-source -output} {
    if {[dict get $options $required] eq ""} {
        puts stderr "compare_pins_moved_west: missing $required"
        exit 2
    }
}
set port [dict get $options -port]
set output_path [dict get $options -output]

# Stop and remove the partial copy
proc stop {message} {
    global output output_path
    puts stderr "compare_pins_moved_west: $message"
    if {[info exists output]} {
        close $output
        file delete $output_path
    }
    exit 1
}

# Orient one point of a pin shape about the pin origin
proc orient_point {orient x y} {
    switch -- $orient {
        N  { return [list $x $y] }
        S  { return [list [expr {-$x}] [expr {-$y}]] }
        W  { return [list [expr {-$y}] $x] }
        E  { return [list $y [expr {-$x}]] }
        FN { return [list [expr {-$x}] $y] }
        FS { return [list $x [expr {-$y}]] }
        FW { return [list $y $x] }
        FE { return [list [expr {-$y}] [expr {-$x}]] }
    }
    stop "unknown orientation $orient"
}

# Move the port one M4 track up the edge, or down where it would leave the die
proc move_pin {text} {
    global die_left die_top pitches port
    if {[llength $pitches] == 0} {
        stop "no TRACKS Y lines for M4 before the pins"
    }
    set pitch [tcl::mathfunc::min {*}$pitches]
    set placements [regexp -all -inline {\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)} $text]
    set layers [regexp -all -inline {\+\s*LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)} $text]
    if {[llength $placements] != 4 || [llength $layers] != 6} {
        stop "$port needs exactly one placement and one LAYER shape to be moved"
    }
    lassign $placements placement x y orient
    lassign $layers -> layer x1 y1 x2 y2
    if {$layer ne "M4"} {
        stop "$port is on $layer, not M4"
    }
    set left [expr {$x + min([lindex [orient_point $orient $x1 $y1] 0], [lindex [orient_point $orient $x2 $y2] 0])}]
    set top [expr {$y + max([lindex [orient_point $orient $x1 $y1] 1], [lindex [orient_point $orient $x2 $y2] 1])}]
    if {$left != $die_left} {
        stop "$port is not on the west edge (left side at $left, die at $die_left)"
    }
    set step [expr {$top + $pitch <= $die_top ? $pitch : -$pitch}]
    set new_y [expr {$y + $step}]
    set changed [string map [list $placement [regsub {\(\s*(-?\d+)\s+(-?\d+)\s*\)} $placement "( $x $new_y )"]] $text]
    puts "compare_pins_moved_west: moved $port from ( $x $y ) to ( $x $new_y ), one M4 track of $pitch DBU"
    return $changed
}

# Copy the DEF and change the one pin statement
if {[catch {open [dict get $options -source]} input]} {
    stop $input
}
file mkdir [file dirname $output_path]
set output [open $output_path w]
set pitches {}
set section {}
set buffer {}
set moved 0
while {[gets $input line] >= 0} {
    regexp {^\s*DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;} $line -> die_left die_bottom die_right die_top
    if {[regexp {^\s*TRACKS\s+Y\s+-?\d+\s+DO\s+\d+\s+STEP\s+(\d+).*\sLAYER\s+([^;]*)} $line -> step layers] && "M4" in $layers} {
        lappend pitches $step
    }
    if {[regexp {^\s*PINS\s} $line]} {
        set section PINS
    }
    if {$section eq "PINS" && [regexp {^\s*END\s+PINS} $line]} {
        puts $output $line
        break
    }

    # Hold the port's statement until its semicolon
    if {$section eq "PINS" && ($buffer ne "" || [lindex [regexp -inline {^\s*-\s+(\S+)} $line] 1] eq $port)} {
        append buffer $line \n
        if {[regexp {;\s*$} $line]} {
            if {![info exists die_top]} {
                stop "no DIEAREA before the pins"
            }
            puts -nonewline $output [move_pin $buffer]
            set buffer {}
            set moved 1
        }
        continue
    }
    puts $output $line
}
fcopy $input $output
close $input
if {!$moved} {
    stop "no pin $port in [dict get $options -source]"
}
close $output
unset output
puts "compare_pins_moved_west: wrote $output_path"
