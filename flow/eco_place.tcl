# Release 1.1 ECO: placement, clock, scan, spare cells and routing

# Boxes of each copy's regions, and the gap between the bands
set region_boxes [dict create]
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    dict lappend region_boxes [$region getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set core [$block getCoreArea]
set gap_low 0
set gap_high [$core yMax]
foreach {name boxes} $region_boxes {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {[string match primary* $name]} {
      set gap_low [expr {max($gap_low, $y1)}]
    } else {
      set gap_high [expr {min($gap_high, $y0)}]
    }
  }
}

proc clamp {value low high} {
  return [expr {min(max($value, $low), $high)}]
}

# Put a new cell in the region of its domain nearest to a point, and join
# that region's group
proc place_in_domain {inst domain x y} {
  set margin [expr {2 * $::dbu}]
  if {$domain eq "shared"} {
    set x [clamp $x [expr {[$::core xMin] + $margin}] [expr {[$::core xMax] - $margin}]]
    set y [clamp $y [expr {$::gap_low + $margin}] [expr {$::gap_high - $margin}]]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return
  }
  set best ""
  foreach region [list $domain ${domain}_loop] {
    foreach box [dict get $::region_boxes $region] {
      lassign $box x0 y0 x1 y1
      set cx [clamp $x [expr {$x0 + $margin}] [expr {$x1 - $margin}]]
      set cy [clamp $y [expr {$y0 + $margin}] [expr {$y1 - $margin}]]
      set distance [expr {abs($cx - $x) + abs($cy - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $region $cx $cy]
      }
    }
  }
  lassign $best distance region cx cy
  $inst setLocation $cx $cy
  $inst setPlacementStatus PLACED
  [$::block findGroup $region] addInst $inst
}

# Centre of the placed cells that share a net with an instance, or of the
# cells that it is anchored to
proc neighbour_centre {inst} {
  if {[dict exists $::anchor [$inst getName]]} {
    set sum_x 0
    set sum_y 0
    set cells [dict get $::anchor [$inst getName]]
    foreach cell $cells {
      lassign [$cell getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    return [list [expr {$sum_x / [llength $cells]}] [expr {$sum_y / [llength $cells]}]]
  }
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell eq $inst || [$cell getPlacementStatus] eq "NONE"} {
        continue
      }
      lassign [$cell getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  if {$count == 0} {
    return ""
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# Place the new cells at the centre of their placed neighbours, in order of
# creation and again until every one has a place, then once more with all
# of them placed
set unplaced [dict keys $added_domain]
for {set pass 0} {[llength $unplaced] > 0 && $pass < 8} {incr pass} {
  set left {}
  foreach name $unplaced {
    set inst [$block findInst $name]
    set centre [neighbour_centre $inst]
    if {$centre eq ""} {
      lappend left $name
    } else {
      place_in_domain $inst [dict get $added_domain $name] {*}$centre
    }
  }
  set unplaced $left
}
if {[llength $unplaced] > 0} {
  utl::error FLW 1320 "[llength $unplaced] new cells have no placed neighbour, [lindex $unplaced 0] among them."
}
dict for {name domain} $added_domain {
  set inst [$block findInst $name]
  set group [$inst getGroup]
  if {$group ne "NULL"} {
    $group removeInst $inst
  }
  place_in_domain $inst $domain {*}[neighbour_centre $inst]
}

# Chains of the start database, by domain
set chains {}
set chain_report [open $::env(ECO_START_CHAINS)]
while {[gets $chain_report line] >= 0} {
  if {[regexp {^chain (\d+) domain (\S+) length (\d+) output_inverter (\d)} $line -> number domain length inverter]} {
    lappend chains [dict create number $number domain $domain inverter $inverter members {}]
  } elseif {[regexp {^\s+(\S+)$} $line -> name]} {
    set chain [lindex $chains end]
    dict lappend chain members $name
    lset chains end $chain
  } else {
    utl::error FLW 1321 "Unparsed line in the scan chain report: $line"
  }
}
close $chain_report

# Spare cells: small clusters with tied inputs over each copy's regions and
# the gap, named so that the checks can count them by region
set spare_cells [dict create tie TIELOx1 inv INVx2 nand2 NAND2x1 nor2 NOR2x1 aoi21 AOI21x1 \
  aoi22 AOI22x1 xor2 XOR2x1]
set spare_count [dict create primary 0 checker 0 shared 0]
proc spare_cluster {region group x y} {
  set number [dict get $::spare_count $region]
  dict incr ::spare_count $region
  set tie_net [new_net "spare_${region}_${number}_low"]
  foreach {kind cell} $::spare_cells {
    set name "spare_${region}_${number}_$kind"
    set inst [odb::dbInst_create $::block [master [gate_cell $cell]] $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    if {$group ne ""} {
      [$::block findGroup $group] addInst $inst
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $tie_net
      } elseif {$kind eq "tie" && [$iterm isOutputSignal]} {
        $iterm connect $tie_net
      }
    }
    lappend ::spares $inst
  }
  touch $tie_net
}
set spares {}
foreach copy {primary checker} {
  lassign [lindex [dict get $region_boxes ${copy}_loop] 0] x0 y0 x1 y1
  foreach fraction {0.2 0.4 0.6 0.8} {
    spare_cluster $copy ${copy}_loop [expr {int($x0 + $fraction * ($x1 - $x0))}] [expr {($y0 + $y1) / 2}]
  }
  foreach box [dict get $region_boxes $copy] {
    lassign $box x0 y0 x1 y1
    spare_cluster $copy $copy [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
  }
}
foreach fraction {0.1 0.3 0.5 0.7 0.9} {
  spare_cluster shared "" [expr {int([$core xMin] + $fraction * ([$core xMax] - [$core xMin]))}] \
    [expr {($gap_low + $gap_high) / 2}]
}

# Spare flip-flops, one or two, keep the number of flops added to the
# shared chain even, so that the chain keeps its output inverter. They form
# a cluster of their own.
set number [dict get $spare_count shared]
dict incr spare_count shared
set spare_tie_net [new_net spare_shared_${number}_low]
set spare_tie [odb::dbInst_create $block [master [gate_cell TIELOx1]] spare_shared_${number}_tie]
[$spare_tie findITerm L] connect $spare_tie_net
lassign [lindex [dict get $region_boxes primary_loop] 0] x0 y0 x1 y1
set spare_x [expr {($x0 + $x1) / 2}]
set spare_y [expr {($gap_low + $gap_high) / 2}]
$spare_tie setLocation $spare_x $spare_y
$spare_tie setPlacementStatus PLACED
lappend spares $spare_tie
set spare_flops [expr {[llength [dict get $new_flops shared]] % 2 ? 1 : 2}]
for {set index 0} {$index < $spare_flops} {incr index} {
  flop spare_shared_${number}_flop$index shared $spare_tie_net
  set spare_flop [$block findInst spare_shared_${number}_flop$index]
  $spare_flop setLocation $spare_x $spare_y
  $spare_flop setPlacementStatus PLACED
  lappend spares $spare_flop
}
utl::info FLW 1322 "[llength $spares] spare cells: [dict get $spare_count primary] clusters in the primary,\
  [dict get $spare_count checker] in the checker and [dict get $spare_count shared] in the gap, the last with\
  $spare_flops spare flip-flops."

# Legalize the new cells with every start cell locked
detailed_placement
check_placement -verbose

# Hang each placed new flop on the ungated clock net of the nearest chain
# member of its domain, at most ECO_CLOCK_SINKS new flops to a clock net,
# and insert it in the chain behind the nearest member.
# Return whether a clock net comes from the clock pin through buffers and
# inverters alone, not through a clock gate
set ungated [dict create]
proc ungated {net} {
  set name [$net getName]
  if {[dict exists $::ungated $name]} {
    return [dict get $::ungated $name]
  }
  set result 0
  set walk $net
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[llength [$walk getBTerms]] > 0} {
      set result 1
      break
    }
    set driver ""
    foreach iterm [$walk getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV|CKINV|HB)} [[$driver getMaster] getName]]} {
      break
    }
    set walk [[$driver findITerm A] getNet]
  }
  dict set ::ungated $name $result
  return $result
}

# Return the input net of the buffer that drives a clock net
proc parent_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      if {![regexp {^BUF} [[$driver getMaster] getName]]} {
        utl::error FLW 1331 "Clock net [$net getName] is driven by [[$driver getMaster] getName], not a buffer."
      }
      return [[$driver findITerm A] getNet]
    }
  }
  utl::error FLW 1332 "Clock net [$net getName] has no driving cell."
}

proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}
set insertions [dict create]
set clock_sinks [dict create]
set clock_pin [dict create]
dict for {domain flops} $new_flops {
  set candidates {}
  for {set index 0} {$index < [llength $chains]} {incr index} {
    set chain [lindex $chains $index]
    if {[dict get $chain domain] ne $domain} {
      continue
    }
    set members [dict get $chain members]
    for {set position 0} {$position + 1 < [llength $members]} {incr position} {
      lappend candidates [list $index $position [find_inst [lindex $members $position]]]
    }
  }
  if {[llength $candidates] == 0} {
    utl::error FLW 1323 "No scan chain of domain $domain."
  }
  # The flops of a copy go in by pairs of neighbours, so that every chain
  # grows by an even count; the shared chain takes them one by one
  set sorted [lsort -command {apply {{a b} {
      expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $flops]
  set groups {}
  if {$domain eq "shared"} {
    foreach flop $sorted {
      lappend groups [list $flop]
    }
  } else {
    if {[llength $sorted] % 2} {
      utl::error FLW 1329 "Domain $domain has an odd number of new flops."
    }
    foreach {first second} $sorted {
      lappend groups [list $first $second]
    }
  }
  foreach group $groups {
    set scan ""
    foreach candidate $candidates {
      set length [distance [lindex $group 0] [lindex $candidate 2]]
      if {$scan eq "" || $length < [lindex $scan 0]} {
        set scan [list $length {*}$candidate]
      }
    }
    lassign $scan length index position member
    foreach flop $group {
      [$flop findITerm SE] connect [pin_net $member SE]
      touch [pin_net $member SE]
      dict lappend insertions $index:$position $flop
    }
  }

  # The shared flops come in clusters of neighbours, each on a clock buffer
  # of its own beside them, because the shared leaf nets are few and their
  # wires to the records long
  set clocked $sorted
  if {$domain eq "shared"} {
    set clocked {}
    set size $::env(ECO_CLOCK_CLUSTER)
    for {set first 0} {$first < [llength $sorted]} {incr first $size} {
      set cluster [lrange $sorted $first [expr {$first + $size - 1}]]
      set name eco_clock_[expr {$first / $size}]
      set buffer [odb::dbInst_create $block [master $::env(ECO_CLOCK_BUFFER)] $name]
      set sum_x 0
      set sum_y 0
      foreach flop $cluster {
        lassign [$flop getLocation] x y
        incr sum_x $x
        incr sum_y $y
      }
      place_in_domain $buffer shared [expr {$sum_x / [llength $cluster]}] [expr {$sum_y / [llength $cluster]}]
      set leaf [new_net ${name}_leaf]
      [$buffer findITerm Y] connect $leaf
      foreach flop $cluster {
        [$flop findITerm CLK] connect $leaf
      }
      touch $leaf
      lappend clocked $buffer
      dict set clock_pin $buffer A
    }
  }

  # Clock: the nearest member on an ungated clock net with room, or else
  # the one whose net has the fewest new flops
  foreach flop $clocked {
    set clock ""
    foreach candidate $candidates {
      set member [lindex $candidate 2]
      set clock_net [[$member findITerm CLK] getNet]
      if {![ungated $clock_net]} {
        continue
      }
      set length [distance $flop $member]
      set added 0
      if {[dict exists $clock_sinks [$clock_net getName]]} {
        set added [dict get $clock_sinks [$clock_net getName]]
      }
      set rank [list [expr {max(0, $added - $::env(ECO_CLOCK_SINKS) + 1)}] $length]
      if {$clock eq "" || [lindex $rank 0] < [lindex $clock 0 0]
          || ([lindex $rank 0] == [lindex $clock 0 0] && $length < [lindex $clock 0 1])} {
        set clock [list $rank $member]
      }
    }
    if {$clock eq ""} {
      utl::error FLW 1330 "No ungated clock net in domain $domain."
    }
    set member [lindex $clock 1]
    set net [pin_net $member CLK]
    dict incr clock_sinks [$net getName]
    set pin CLK
    if {[dict exists $clock_pin $flop]} {
      # A clock buffer of new flops stands at the level of the leaf buffer
      # that drives the member, on that buffer's input net, so that its
      # flops get a leaf's latency and not one buffer more
      set pin [dict get $clock_pin $flop]
      set net [parent_net $net]
    }
    [$flop findITerm $pin] connect $net
    touch $net
  }
}

# Splice each group of flops into its chain in front of the next member's
# SI, so that the hold buffers of the hop now feed the first new flop.
# Later places go first, so that earlier positions stay valid.
set places [lsort -decreasing -command {apply {{a b} {
  lassign [split $a :] ia pa
  lassign [split $b :] ib pb
  expr {$ia != $ib ? $ia - $ib : $pa - $pb}
}}} [dict keys $insertions]]
foreach place $places {
  set flops [dict get $insertions $place]
  lassign [split $place :] index position
  set chain [lindex $chains $index]
  set members [dict get $chain members]
  set member [find_inst [lindex $members $position]]
  set next_si [[find_inst [lindex $members [expr {$position + 1}]]] findITerm SI]
  set net [$next_si getNet]
  touch $net
  $next_si disconnect
  foreach flop $flops {
    [$flop findITerm SI] connect $net
    touch $net
    set net [pin_net $flop QN]
  }
  $next_si connect $net
  touch $net
  set names [lmap flop $flops {$flop getName}]
  dict set chain members [linsert $members [expr {$position + 1}] {*}$names]
  lset chains $index $chain
  utl::info FLW 1324 "Chain [dict get $chain number]: [llength $flops] flops inserted behind [$member getName]."
}

# Write the chains of the changed database
set chain_report [open $::env(RESULTS_DIR)/scan_chains.txt w]
foreach chain $chains {
  set members [dict get $chain members]
  if {[llength $members] % 2 != [dict get $chain inverter]} {
    utl::error FLW 1325 "Chain [dict get $chain number] would change its output polarity."
  }
  puts $chain_report "chain [dict get $chain number] domain [dict get $chain domain] length [llength $members] output_inverter [dict get $chain inverter]"
  foreach name $members {
    puts $chain_report "  $name"
  }
}
close $chain_report


# Legalize the clock buffers of the new flops
detailed_placement
check_placement -verbose

# Keep the spares as they are
foreach inst $spares {
  $inst setDoNotTouch 1
}

# Route again every net of a new cell
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      touch $net
    }
  }
}

# Unlock the start cells and check that none moved or changed
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    continue
  }
  lassign [dict get $before $name] status master
  $inst setPlacementStatus $status
  if {[[$inst getMaster] getName] ne $master} {
    incr moved
  }
}
if {$moved} {
  utl::error FLW 1326 "$moved start cells changed master."
}

# Route the new and changed nets
utl::info FLW 1327 "[dict size $touched] nets to route again."
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_2_4_eco_drc.rpt -droute_end_iter 64 -verbose 1

source [file join [file dirname [info script]] routed_timing.tcl]
read_routed_parasitics $::env(RESULTS_DIR)/eco.spef
utl::info FLW 1328 [format "After the ECO: setup %.2f ps, hold %.2f ps." [worst_slack max] [worst_slack min]]
report_checks -path_delay max -group_path_count 10 -through [get_nets eco_*] -format full_clock_expanded \
  > $::env(REPORTS_DIR)/eco_paths.rpt
write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
