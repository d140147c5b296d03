# Pin placement

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set center_x [expr {$die_width / 2.0}]

# West, east and south pins sit where the base outline puts them in both
# revisions. West and east pins stay 1 um below the strip line, the north
# edge of the narrowed core.
lassign $::env(BASE_CORE_AREA) base_core_left base_core_bottom base_core_right base_core_top
lassign $::env(BASE_DIE_AREA) base_die_left base_die_bottom base_die_right base_die_top
set strip_line [expr {$base_core_bottom + ($base_core_top - $base_core_bottom) * $::env(BASE_UTILIZATION) / double($::env(NARROW_UTILIZATION))}]
set side_top [expr {$strip_line - 1.0}]
set side_bottom 3.0

# Return the bits of one port in ascending order
proc port_bits {name} {
  set block [ord::get_db_block]
  set bits {}
  foreach bterm [$block getBTerms] {
    set bterm_name [$bterm getName]
    if {$bterm_name eq $name} {
      return [list $bterm_name]
    }
    if {[regexp [format {^%s\[([0-9]+)\]$} $name] $bterm_name -> index]} {
      lappend bits [list $index $bterm_name]
    }
  }
  if {[llength $bits] == 0} {
    utl::error FLW 901 "Port $name is not in the netlist."
  }
  set names {}
  foreach bit [lsort -integer -index 0 $bits] {
    lappend names [lindex $bit 1]
  }
  return $names
}

# Return the bits of several ports, each bus in ascending order
proc ports_in_order {args} {
  set names {}
  foreach name $args {
    lappend names {*}[port_bits $name]
  }
  return $names
}

# Return the track nearest to a coordinate on a layer
proc nearest_track {layer_name coordinate horizontal} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if {$horizontal} {
    set tracks [$grid getGridY]
  } else {
    set tracks [$grid getGridX]
  }
  set target [ord::microns_to_dbu $coordinate]
  set best [lindex $tracks 0]
  foreach track $tracks {
    if {abs($track - $target) < abs($best - $target)} {
      set best $track
    }
  }
  return [ord::dbu_to_microns $best]
}

# Spread pins evenly along one edge, from start to end
proc place_edge {edge layer names start end} {
  set count [llength $names]
  set step [expr {$count > 1 ? ($end - $start) / double($count - 1) : 0.0}]
  set horizontal [expr {$edge eq "west" || $edge eq "east"}]
  set width [ord::dbu_to_microns [[[ord::get_db_tech] findLayer $layer] getWidth]]
  set length 0.192
  set die [[ord::get_db_block] getDieArea]
  set previous ""
  for {set i 0} {$i < $count} {incr i} {
    set position [nearest_track $layer [expr {$start + $i * $step}] $horizontal]
    if {$position eq $previous} {
      utl::error FLW 902 "Pins on the $edge edge are closer than one $layer track."
    }
    set previous $position
    switch $edge {
      west  { set location [list 0.0 $position]; set size [list $length $width] }
      east  { set location [list [ord::dbu_to_microns [$die xMax]] $position]; set size [list $length $width] }
      south { set location [list $position 0.0]; set size [list $width $length] }
      north { set location [list $position [ord::dbu_to_microns [$die yMax]]]; set size [list $width $length] }
    }
    place_pin -pin_name [lindex $names $i] -layer $layer -location $location \
      -pin_size $size -force_to_die_boundary
  }
  utl::info FLW 903 "Placed $count pins on the $edge edge on $layer from [format %.3f $start] to [format %.3f $end] um."
}

# Spread pins around a centre at a fixed pitch
proc place_centred {edge layer names centre pitch} {
  set half [expr {([llength $names] - 1) * $pitch / 2.0}]
  place_edge $edge $layer $names [expr {$centre - $half}] [expr {$centre + $half}]
}

# Place the dispatch link on the west edge, with its header and tags
# between the two payload lanes
set west [concat \
  [lrange [port_bits dispatch_payload] 0 89] \
  [ports_in_order dispatch_valid dispatch_packet dispatch_lane_valid dispatch_port \
    dispatch_src1_tag dispatch_src1_valid dispatch_src1_ready \
    dispatch_src2_tag dispatch_src2_valid dispatch_src2_ready \
    dispatch_dest_tag dispatch_dest_valid \
    dispatch_ready dispatch_status_valid dispatch_status_data] \
  [lrange [port_bits dispatch_payload] 90 end]]
place_edge west M4 $west $side_bottom $side_top

# Place the issue outputs, which the primary drives, along the south half
# of the east edge
set east [ports_in_order issue_valid issue_src1_valid issue_src2_valid issue_dest_valid \
  issue_src1_tag issue_src2_tag issue_dest_tag issue_payload]
place_edge east M6 $east $side_bottom [expr {($base_die_top - $base_die_bottom) / 2.0}]

# Place the wakeup buses in the middle of the south edge, and broadcast
# beside them to the east
set wakeup [ports_in_order wakeup_load_valid wakeup_load_tag wakeup_remote_valid wakeup_remote_tag]
set broadcast [ports_in_order broadcast_valid broadcast_tag]
place_centred south M5 $wakeup $center_x 0.192
set broadcast_start [expr {$center_x + [llength $wakeup] * 0.096 + 1.0}]
place_edge south M5 $broadcast $broadcast_start [expr {$broadcast_start + ([llength $broadcast] - 1) * 0.192}]

# Place ROB, fault report, clocks, resets and scan in the middle of the
# north edge
set north [ports_in_order scan_in scan_enable rst_n fault_rst_n fault_clk clk \
  rob_kill rob_rollback rob_index fault_report_flag fault_report_cause scan_out]
place_centred north M5 $north $center_x 0.384

# Check that every port has a planned place
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0 || [[lindex $bpins 0] getPlacementStatus] ni {PLACED FIRM LOCKED FIXED COVER}} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  utl::error FLW 904 "Ports without a planned edge: [join $unplaced { }]"
}
