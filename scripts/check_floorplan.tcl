# Floorplan check

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
puts "check_floorplan: [file tail $::env(CHECK_DEF)]"

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set failures 0

# Print one figure against its limit and count a failure
proc judge {name value limit passed} {
  global failures
  if {$passed} {
    puts [format "  PASS %-34s %s (%s)" $name $value $limit]
  } else {
    puts [format "  FAIL %-34s %s (%s)" $name $value $limit]
    incr failures
  }
}

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc area {box} {
  return [expr {[microns [expr {[$box xMax] - [$box xMin]}]] * [microns [expr {[$box yMax] - [$box yMin]}]]}]
}

proc inside {box outer} {
  return [expr {[$box xMin] >= [$outer xMin] && [$box xMax] <= [$outer xMax] &&
                [$box yMin] >= [$outer yMin] && [$box yMax] <= [$outer yMax]}]
}

proc overlaps {box other} {
  return [expr {[$box xMax] > [$other xMin] && [$box xMin] < [$other xMax] &&
                [$box yMax] > [$other yMin] && [$box yMin] < [$other yMax]}]
}

proc copy_of_name {name} {
  foreach copy {primary checker} {
    if {[string match "u_${copy}/*" $name] || [string match "u_${copy}.*" $name]
        || [string match "eco_${copy}_*" $name] || [string match "spare_${copy}_*" $name]} {
      return $copy
    }
  }
  return shared
}

set die [$block getDieArea]
set core [$block getCoreArea]

# Outline
puts "outline"
set netlist [open $::env(RESULTS_DIR)/1_2_yosys.v]
set text [read $netlist]
close $netlist

# Sum the cell and macro area of a module and of the modules it holds
set module_text [dict create]
foreach body [split [string map {endmodule \x01} $text] \x01] {
  if {[regexp {module\s+([^\s(]+)} $body -> name]} {
    dict set module_text $name $body
  }
}
proc module_area {name} {
  global module_text
  set cells 0.0
  set macros 0.0
  foreach {match master_name} [regexp -all -inline -line {^\s*([A-Za-z0-9_$]+)\s+\S+\s*\($} [dict get $module_text $name]] {
    if {[dict exists $module_text $master_name]} {
      lassign [module_area $master_name] sub_cells sub_macros
      set cells [expr {$cells + $sub_cells}]
      set macros [expr {$macros + $sub_macros}]
      continue
    }
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
      continue
    }
    set size [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $size}]
    } else {
      set cells [expr {$cells + $size}]
    }
  }
  return [list $cells $macros]
}
lassign [module_area $::env(DESIGN_NAME)] cell_area macro_area
set utilization [expr {100.0 * ($cell_area + $macro_area) / [area $core]}]
set target $::env(OUTLINE_UTILIZATION)
puts [format "  synthesized cells %.1f um2, macros %.1f um2, core %.1f um2" $cell_area $macro_area [area $core]]
judge starting_utilization_pct [format %.2f $utilization] "$target +- 1" [expr {abs($utilization - $target) <= 1.0}]
set aspect [expr {double([$core dx]) / [$core dy]}]
judge core_aspect_ratio [format %.3f $aspect] "$::env(OUTLINE_ASPECT) +- 0.1" [expr {abs($aspect - $::env(OUTLINE_ASPECT)) <= 0.1}]

set placed_area 0.0
foreach inst [$block getInsts] {
  set placed_area [expr {$placed_area + [area [$inst getBBox]]}]
}
puts [format "  placed utilization %.2f %% (every cell, tap and macro)" [expr {100.0 * $placed_area / [area $core]}]]

# Regions
puts "regions"
set copy_boxes [dict create primary {} checker {}]
foreach region [$block getRegions] {
  set copy [lindex [split [$region getName] _] 0]
  foreach box [$region getBoundaries] {
    dict lappend copy_boxes $copy $box
    puts [format "  region %-14s (%.3f %.3f) (%.3f %.3f) %s" [$region getName] \
      [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]] [$region getRegionType]]
  }
}

# Return the bounding box of a copy's region boxes as a list
proc copy_extent {copy} {
  global copy_boxes
  set boxes [dict get $copy_boxes $copy]
  return [list [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]] [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]] \
    [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]] [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]]
}

proc inside_copy {box copy} {
  global copy_boxes
  foreach region [dict get $copy_boxes $copy] {
    if {[inside $box $region]} {
      return 1
    }
  }
  return 0
}

set extent [dict create]
foreach copy {primary checker} {
  if {[llength [dict get $copy_boxes $copy]] == 0} {
    judge region_$copy missing present 0
    continue
  }
  lassign [copy_extent $copy] x1 y1 x2 y2
  dict set extent $copy [list $x1 $y1 $x2 $y2]
  set margins [list [microns [expr {$x1 - [$die xMin]}]] [microns [expr {[$die xMax] - $x2}]]]
  if {$copy eq "primary"} {
    lappend margins [microns [expr {$y1 - [$die yMin]}]]
  } else {
    lappend margins [microns [expr {[$die yMax] - $y2}]]
  }
  set least [tcl::mathfunc::min {*}$margins]
  set most [tcl::mathfunc::max {*}$margins]
  judge ${copy}_edge_margin_um [format "%.3f to %.3f" $least $most] "2.5 to 4" [expr {$least >= 2.5 && $most <= 4.0}]
}
if {[dict size $extent] == 2} {
  set separation [microns [expr {[lindex [dict get $extent checker] 1] - [lindex [dict get $extent primary] 3]}]]
  judge region_separation_um [format %.3f $separation] ">= 10" [expr {$separation >= 10.0}]
}

# Check that every cell of a copy is in its regions
set outside [dict create primary 0 checker 0]
set members [dict create primary 0 checker 0]
foreach inst [$block getInsts] {
  set copy [copy_of_name [$inst getName]]
  if {$copy ne "shared" && ![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
    dict incr members $copy
    if {![inside_copy [$inst getBBox] $copy]} {
      dict incr outside $copy
    }
  }
}
foreach copy {primary checker} {
  judge ${copy}_cells_outside [dict get $outside $copy] "0 of [dict get $members $copy]" [expr {[dict get $outside $copy] == 0}]
}

# Check every buffer, wherever it was inserted, by the copies of its sinks
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return [$iterm getNet]
    }
  }
  return NULL
}
set label [dict create]
set buffers {}
foreach inst [$block getInsts] {
  if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
    lappend buffers $inst
  } else {
    set group [$inst getGroup]
    dict set label $inst [expr {$group eq "NULL" ? [copy_of_name [$inst getName]] : [lindex [split [$group getName] _] 0]}]
  }
}
set open $buffers
set changed 1
while {$changed} {
  set changed 0
  set still_open {}
  foreach buffer $open {
    set net [output_net $buffer]
    set seen {}
    set known 1
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
      set seen shared
    } else {
      foreach iterm [$net getITerms] {
        if {[$iterm getInst] eq $buffer || [$iterm getIoType] eq "OUTPUT"} {
          continue
        }
        if {![dict exists $label [$iterm getInst]]} {
          set known 0
          break
        }
        lappend seen [dict get $label [$iterm getInst]]
      }
    }
    if {!$known} {
      lappend still_open $buffer
      continue
    }
    set seen [lsort -unique $seen]
    dict set label $buffer [expr {[llength $seen] == 1 ? [lindex $seen 0] : "shared"}]
    set changed 1
  }
  set open $still_open
}
foreach buffer $open {
  dict set label $buffer shared
}
set misplaced [dict create primary 0 checker 0 shared 0]
set counted [dict create primary 0 checker 0 shared 0]
foreach buffer $buffers {
  set copy [dict get $label $buffer]
  dict incr counted $copy
  set box [$buffer getBBox]
  if {$copy eq "shared"} {
    foreach region [concat {*}[dict values $copy_boxes]] {
      if {[overlaps $box $region]} {
        dict incr misplaced shared
      }
    }
  } elseif {![inside_copy $box $copy]} {
    dict incr misplaced $copy
  }
}
foreach copy {primary checker shared} {
  judge buffers_of_${copy}_misplaced [dict get $misplaced $copy] "0 of [dict get $counted $copy]" \
    [expr {[dict get $misplaced $copy] == 0}]
}

# Spare cells, named spare_<region>_<cluster>_<cell>: each in its own copy's
# regions, or outside both copies for the shared ones
set spares [dict create primary 0 checker 0 shared 0]
set spares_misplaced [dict create primary 0 checker 0 shared 0]
foreach inst [$block getInsts] {
  if {![regexp {^spare_(primary|checker|shared)_} [$inst getName] -> region]} {
    continue
  }
  dict incr spares $region
  set box [$inst getBBox]
  if {$region eq "shared"} {
    foreach copy_box [concat {*}[dict values $copy_boxes]] {
      if {[overlaps $box $copy_box]} {
        dict incr spares_misplaced shared
        puts "         [$inst getName] lies in a copy's region"
        break
      }
    }
  } elseif {![inside_copy $box $region]} {
    dict incr spares_misplaced $region
    puts "         [$inst getName] lies outside the $region regions"
  }
}
set spare_total [tcl::mathfunc::max {*}[dict values $spares]]
foreach region {primary checker shared} {
  if {$spare_total > 0} {
    judge spares_in_$region [dict get $spares $region] ">= 1" [expr {[dict get $spares $region] >= 1}]
  }
  judge spares_of_${region}_misplaced [dict get $spares_misplaced $region] "0 of [dict get $spares $region]" \
    [expr {[dict get $spares_misplaced $region] == 0}]
}

# Spare flops of the grade, named spare_<region>_<cluster>_flop: at least
# one in each copy, and each in its own region. Release 1.1 named its two
# gap flops flop0 and flop1, so its layouts are judged as before.
set spare_flops [dict create primary {} checker {} shared {}]
foreach inst [$block getInsts] {
  if {[regexp {^spare_(primary|checker|shared)_[0-9]+_flop$} [$inst getName] -> region]} {
    dict lappend spare_flops $region $inst
  }
}
set spare_flop_total [llength [concat {*}[dict values $spare_flops]]]
if {$spare_flop_total > 0} {
  puts [format "  spare flops: %d in the primary, %d in the checker, %d in the gap" \
    [llength [dict get $spare_flops primary]] [llength [dict get $spare_flops checker]] \
    [llength [dict get $spare_flops shared]]]
  foreach copy {primary checker} {
    set count [llength [dict get $spare_flops $copy]]
    judge spare_flops_in_$copy $count ">= 1" [expr {$count >= 1}]
  }
  foreach region {primary checker shared} {
    set misplaced 0
    foreach inst [dict get $spare_flops $region] {
      set box [$inst getBBox]
      if {$region eq "shared"} {
        foreach copy_box [concat {*}[dict values $copy_boxes]] {
          if {[overlaps $box $copy_box]} {
            incr misplaced
            puts "         [$inst getName] lies in a copy's region"
            break
          }
        }
      } elseif {![inside_copy $box $region]} {
        incr misplaced
        puts "         [$inst getName] lies outside the $region regions"
      }
    }
    judge spare_flops_of_${region}_misplaced $misplaced "0 of [llength [dict get $spare_flops $region]]" \
      [expr {$misplaced == 0}]
  }
}

# Macros
puts "macros"
set row [lindex [$block getRows] 0]
set row_height [[$row getSite] getHeight]
set site_width [[$row getSite] getWidth]
set grid [expr {int(round([$tech getManufacturingGrid]))}]
set halo [ord::microns_to_dbu [lindex $::env(MACRO_PLACE_HALO) 0]]
set group_width [ord::microns_to_dbu [expr {4 * 6.08 + 3 * $::env(MACRO_CHANNEL) + 1.0}]]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
judge macro_count [llength $macros] 16 [expr {[llength $macros] == 16}]
set wrong_place 0
set wrong_orient 0
set off_grid 0
set overlapping 0
set crowded 0
foreach macro $macros {
  set copy [copy_of_name [$macro getName]]
  set box [$macro getBBox]
  if {![inside_copy $box $copy] || [$box xMin] < [lindex [dict get $extent $copy] 2] - $group_width} {
    incr wrong_place
  }
  set planned [expr {$copy eq "primary" ? "R0" : "MX"}]
  if {[$macro getOrient] ne $planned} {
    incr wrong_orient
  }
  lassign [$macro getLocation] x y
  if {$x % $grid || $y % $grid || ($y - [$core yMin]) % $row_height || ($x - [$core xMin]) % $site_width
      || [$macro getPlacementStatus] ne "FIRM"} {
    incr off_grid
  }
  foreach other $macros {
    if {$other ne $macro && [overlaps $box [$other getBBox]]} {
      incr overlapping
    }
  }
  set low_x [expr {[$box xMin] - $halo + 1}]
  set low_y [expr {[$box yMin] - $halo + 1}]
  set high_x [expr {[$box xMax] + $halo - 1}]
  set high_y [expr {[$box yMax] + $halo - 1}]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMax] > $low_x && [$row_box xMin] < $high_x && [$row_box yMax] > $low_y && [$row_box yMin] < $high_y} {
      incr crowded
    }
  }
}
judge macros_off_east_end $wrong_place 0 [expr {$wrong_place == 0}]
judge macros_off_orientation $wrong_orient "0, R0 south and MX north" [expr {$wrong_orient == 0}]
judge macros_off_grid_or_unfixed $off_grid 0 [expr {$off_grid == 0}]
judge macro_overlaps $overlapping 0 [expr {$overlapping == 0}]
judge rows_inside_macro_halo $crowded "0 within [lindex $::env(MACRO_PLACE_HALO) 0] um" [expr {$crowded == 0}]

# Pins
puts "pins"
lassign $::env(BASE_CORE_AREA) base_left base_bottom base_right base_top
set strip_line [expr {$base_bottom + ($base_top - $base_bottom) * $::env(BASE_UTILIZATION) / double($::env(NARROW_UTILIZATION))}]
set wrong_edge {}
set above_strip {}
set positions [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  switch -glob $name {
    dispatch_* { set planned west }
    issue_* { set planned east }
    wakeup_* - broadcast_* { set planned south }
    default { set planned north }
  }
  set bpin [lindex [$bterm getBPins] 0]
  if {$bpin eq ""} {
    lappend wrong_edge $name
    continue
  }
  set box [lindex [$bpin getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set direction [[$box getTechLayer] getDirection]
  if {[$box xMin] == [$die xMin]} {
    set edge west
  } elseif {[$box xMax] == [$die xMax]} {
    set edge east
  } elseif {[$box yMin] == [$die yMin]} {
    set edge south
  } elseif {[$box yMax] == [$die yMax]} {
    set edge north
  } else {
    set edge none
  }
  set along_edge [expr {$edge in {west east} ? "HORIZONTAL" : "VERTICAL"}]
  if {$edge ne $planned || $direction ne $along_edge || $layer ni {M4 M5 M6 M7}} {
    lappend wrong_edge "$name ($edge $layer)"
  }
  set centre [expr {$edge in {west east} ? ([$box yMin] + [$box yMax]) / 2 : ([$box xMin] + [$box xMax]) / 2}]
  if {$edge in {west east} && [microns $centre] > $strip_line} {
    lappend above_strip $name
  }
  if {[regexp {^(.*)\[([0-9]+)\]$} $name -> bus bit]} {
    dict lappend positions $bus [list $bit $centre]
  }
}
set out_of_order {}
dict for {bus bits} $positions {
  set previous ""
  set direction 0
  foreach entry [lsort -integer -index 0 $bits] {
    set position [lindex $entry 1]
    if {$previous ne ""} {
      set step [expr {$position > $previous ? 1 : -1}]
      if {$direction == 0} {
        set direction $step
      } elseif {$step != $direction} {
        lappend out_of_order $bus
        break
      }
    }
    set previous $position
  }
}
judge pins_off_planned_edge [llength $wrong_edge] 0 [expr {[llength $wrong_edge] == 0}]
foreach name [lrange $wrong_edge 0 9] {
  puts "         $name"
}
judge side_pins_above_strip_line [llength $above_strip] [format "0 above %.3f um" $strip_line] [expr {[llength $above_strip] == 0}]
judge buses_out_of_order [llength $out_of_order] 0 [expr {[llength $out_of_order] == 0}]

# Routing layers
puts "routing"
set top [$tech findLayer $::env(MAX_ROUTING_LAYER)]
set top_allowed [[$tech findLayer M7] getRoutingLevel]
judge max_routing_layer $::env(MAX_ROUTING_LAYER) "M7 at most" [expr {[$top getRoutingLevel] <= $top_allowed}]
set def [open $::env(CHECK_DEF)]
set def_text [read $def]
close $def
set nets_start [string first "\nNETS " $def_text]
set nets_end [string first "END NETS" $def_text $nets_start]
set nets_text [string range $def_text $nets_start $nets_end]
set high_wires [llength [regexp -all -inline {(?:ROUTED|NEW|FIXED|COVER)\s+(?:M8|M9|Pad)\s} $nets_text]]
judge signal_wires_above_M7 $high_wires 0 [expr {$high_wires == 0}]

# Scan chains
puts "scan"

# Return the port that clocks a pin, through buffers, inverters and gates
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate getIoType] eq "OUTPUT"} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return none
    }
    set next NULL
    foreach pin {A CLK} {
      set input [$driver findITerm $pin]
      if {$input ne "NULL"} {
        set next [$input getNet]
        break
      }
    }
    set net $next
  }
  return none
}

# Return the flop whose output reaches a net through buffers and inverters
proc flop_behind {net} {
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate getIoType] eq "OUTPUT"} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[string match SDFH* [[$driver getMaster] getName]]} {
      return $driver
    }
    if {![regexp {^(BUF|HB|INV|CKINV)} [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set chain_count $::env(SCAN_CHAINS)
set chain_of [dict create]
set chain_domains [dict create]
set stitched 0
set mixed {}
set bad_ends {}
set on_chains 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_out eq "NULL" || [$scan_out getNet] eq "NULL"} {
    continue
  }
  set flop [flop_behind [$scan_out getNet]]
  if {$flop eq ""} {
    continue
  }
  incr stitched
  set domains {}
  set last $flop
  set length 0
  while {$flop ne ""} {
    incr length
    set group [$flop getGroup]
    set copy [expr {$group eq "NULL" ? "shared" : [lindex [split [$group getName] _] 0]}]
    lappend domains "$copy:[clock_source [$flop findITerm CLK]]"
    dict set chain_of $flop $chain
    set flop [flop_behind [[$flop findITerm SI] getNet]]
    if {$length > $scan_flops} {
      break
    }
  }
  incr on_chains $length
  set domains [lsort -unique $domains]
  dict set chain_domains $chain $domains
  puts [format "  chain %2d: %4d flops in %s" $chain $length [join $domains ", "]]
  if {[llength $domains] != 1} {
    lappend mixed $chain
  }
  set source [flop_behind [[$last findITerm D] getNet]]
  if {$source ne "" && [clock_source [$source findITerm CLK]] ne [clock_source [$last findITerm CLK]]} {
    lappend bad_ends $chain
  }
}
if {$stitched == 0} {
  puts "  chains are not stitched yet"
} else {
  judge chains_stitched $stitched $chain_count [expr {$stitched == $chain_count}]
  judge flops_on_chains $on_chains $scan_flops [expr {$on_chains == $scan_flops}]
  judge chains_across_domains [llength $mixed] 0 [expr {[llength $mixed] == 0}]
  judge chains_ending_on_synchronizer [llength $bad_ends] 0 [expr {[llength $bad_ends] == 0}]
}

# Return the branch whose head buffer clocks a pin, through buffers,
# inverters and gates, or none
proc clock_branch {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate getIoType] eq "OUTPUT"} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return none
    }
    if {[regexp {^clk_(primary|checker|shared)_head$} [$driver getName] -> branch]} {
      return $branch
    }
    set next NULL
    foreach pin {A CLK} {
      set input [$driver findITerm $pin]
      if {$input ne "NULL"} {
        set next [$input getNet]
        break
      }
    }
    set net $next
  }
  return none
}

# Each spare flop of the grade must be on a chain of its own region's
# domain on clk, and, once the clock tree stands, on its own region's
# branch
if {$spare_flop_total > 0} {
  puts "spare flops"
  set off_chain 0
  set off_branch 0
  set has_tree 0
  foreach branch {primary checker shared} {
    if {[$block findInst clk_${branch}_head] ne "NULL"} {
      set has_tree 1
    }
  }
  dict for {region flops} $spare_flops {
    foreach flop $flops {
      if {![dict exists $chain_of $flop]} {
        incr off_chain
        puts "         [$flop getName] is on no chain"
      } elseif {[dict get $chain_domains [dict get $chain_of $flop]] ne "$region:clk"} {
        incr off_chain
        puts "         [$flop getName] is on a chain of [join [dict get $chain_domains [dict get $chain_of $flop]] {, }]"
      }
      if {$has_tree} {
        set branch [clock_branch [$flop findITerm CLK]]
        if {$branch ne $region} {
          incr off_branch
          puts "         [$flop getName] is clocked from the $branch branch"
        }
      }
    }
  }
  judge spare_flops_off_own_chains $off_chain "0 of $spare_flop_total" [expr {$off_chain == 0}]
  if {$has_tree} {
    judge spare_flops_off_own_branch $off_branch "0 of $spare_flop_total" [expr {$off_branch == 0}]
  } else {
    puts "  the layout has no clock tree yet"
  }
}

if {$failures > 0} {
  puts "check_floorplan: $failures checks failed"
  exit 1
}
puts "check_floorplan: all checks passed"
