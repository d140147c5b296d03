# Broken scan chain

# Read the options
array set option {-chain 5 -source 6}
array set option $argv
foreach name {-netlist -chains -output} {
  if {![info exists option($name)]} {
    puts stderr "usage: break_scan_chain.tcl -netlist IN -chains REPORT -output OUT \[-chain N\] \[-source M\]"
    exit 2
  }
}

# Take the middle flop of the chain from the stitch report
set members {}
set chain -1
set report [open $option(-chains)]
while {[gets $report line] >= 0} {
  if {[regexp {^chain (\d+) } $line -> chain]} {
    continue
  }
  if {$chain == $option(-chain) && [string trim $line] ne ""} {
    lappend members [string map {\\ ""} [string trim $line]]
  }
}
close $report
if {[llength $members] < 2} {
  puts stderr "chain $option(-chain) not found in $option(-chains)"
  exit 1
}
set position [expr {[llength $members] / 2}]
set flop [lindex $members $position]

# Rewire its SI pin to another chain's scan input
set input [open $option(-netlist)]
set text [read $input]
close $input

set start [string first "\\$flop " $text]
if {$start < 0} {
  puts stderr "flop $flop not found in $option(-netlist)"
  exit 1
}
set end [string first ");" $text $start]
set instance [string range $text $start $end]
if {![regsub {\.SI\([^()]*\)} $instance ".SI(scan_in\[$option(-source)\])" rewired]} {
  puts stderr "flop $flop has no SI pin"
  exit 1
}
set text [string replace $text $start $end $rewired]

set output [open $option(-output) w]
puts -nonewline $output $text
close $output
puts "break_scan_chain: SI of $flop (position $position of [llength $members] in chain $option(-chain))\
  now comes from scan_in\[$option(-source)\]"
