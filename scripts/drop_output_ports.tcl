# Turn output ports of a netlist into wires

source [file join [file dirname [info script]] netlist.tcl]

# Read the options
set options [dict create -netlist {} -output {} -top {} -port {}]
foreach {flag value} $argv {
    if {![dict exists $options $flag]} {
        error "unknown option $flag; use -netlist -output -top -port"
    }
    dict lappend options $flag $value
}
foreach required {-netlist -output -top -port} {
    if {[dict get $options $required] eq ""} {
        error "missing $required"
    }
}
set top [dict get $options -top]
set text [netlist::read_text [dict get $options -netlist]]

# Find the header of the top module
set pattern "\\mmodule\\s+\\\\?[string map {$ \\$ . \\.} $top]\\s*\\((\[^;\]*)\\)\\s*;"
if {![regexp -indices $pattern $text header names]} {
    error "module $top not found"
}
set body_end [string first endmodule $text [lindex $header 1]]
set ports [lmap name [split [string range $text {*}$names] ,] { string trim $name }]

# Take each port out of the header and declare it as a wire
set body [string range $text [lindex $header 1]+1 $body_end-1]
foreach port [dict get $options -port] {
    if {$port ni $ports} {
        error "$top has no port $port"
    }
    set ports [lsearch -all -inline -not -exact $ports $port]
    set declaration "(^|\\n)(\\s*)output\\M(\\s*(?:\\\[\[^\\\]\]*\\\])?\\s*)[string map {$ \\$ . \\.} $port]\\s*;"
    if {[regsub -all $declaration $body "\\1\\2wire\\3$port;" body] != 1} {
        error "no single output declaration of $port"
    }
    puts "dropped output port $port"
}

set channel [open [dict get $options -output] w]
puts -nonewline $channel [string range $text 0 [lindex $names 0]-1]
puts -nonewline $channel [join $ports ", "]
puts -nonewline $channel [string range $text [lindex $names 1]+1 [lindex $header 1]]
puts -nonewline $channel $body
puts -nonewline $channel [string range $text $body_end end]
close $channel
