# Scan swap and spare cells

source [file join [file dirname [info script]] scan_swap.tcl]

# Spare clusters stand on a regular grid over each region. In each copy's
# band, inside and outside its loop fence, there is one cluster every 20 um
# from west to east and every 40 rows (10.8 um) from south to north, at the
# centres of tiles laid from the band's south-west corner. The gap between
# the bands has one cluster every 20 um along its centre line, on the same
# columns. No grid point lies east of the first macro column's west edge,
# because the macros' pin wires and their buffers need the rows between
# the columns: clusters there took 66 ps (base) and 137 ps (narrowed) from
# placed timing, on the macros' write data and the dispatch fan-out. A
# cluster that would cover a placement blockage, a tap or any other placed
# cell moves to the nearest free sites of the same region inside its own
# tile, and is left out when the tile has none. A cluster is one row of a
# tie cell, the six gates of release 1.1 and one scan flop.
set block [ord::get_db_block]
set db [ord::get_db]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set column_pitch [ord::microns_to_dbu 20.0]
set row_pitch [expr {40 * $row_height}]

# Cluster cells, west to east. The gates are LVT, the flavor of the ECO's
# own logic, so that a fix finds a spare of the cell it needs.
set spare_cells {
  tie TIELOx1_ASAP7_75t_L inv INVx2_ASAP7_75t_L nand2 NAND2x1_ASAP7_75t_L nor2 NOR2x1_ASAP7_75t_L
  aoi21 AOI21x1_ASAP7_75t_L aoi22 AOI22x1_ASAP7_75t_L xor2 XOR2x1_ASAP7_75t_L flop SDFHx1_ASAP7_75t_R
}
set spare_masters [dict create]
set cluster_width 0
foreach {kind cell} $spare_cells {
  set master [$db findMaster $cell]
  if {$master eq "NULL"} {
    utl::error FLW 1400 "No library cell $cell for the spare clusters."
  }
  dict set spare_masters $kind $master
  incr cluster_width [$master getWidth]
}

# Collect the region boxes, each copy's band and the gap
set region_boxes [dict create]
set band [dict create]
foreach region [$block getRegions] {
  set copy [lindex [split [$region getName] _] 0]
  foreach box [$region getBoundaries] {
    dict lappend region_boxes [$region getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {![dict exists $band $copy]} {
      dict set band $copy [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    lassign [dict get $band $copy] x0 y0 x1 y1
    dict set band $copy [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
      [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
  }
}
foreach copy {primary checker} {
  if {![dict exists $band $copy]} {
    utl::error FLW 1401 "The floorplan has no region of the $copy."
  }
}
lassign [dict get $band primary] band_west - - gap_low
lassign [dict get $band checker] - gap_high band_east -

# Collect the row segments by their y. The tap step cut the rows back by
# the macro halos, so a cluster on a row is clear of every halo.
set rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] $row
}
set row_bottom [tcl::mathfunc::min {*}[dict keys $rows]]

# Return the bottom of every row that a span from y0 to y1 touches
proc rows_between {y0 y1} {
  upvar 1 row_bottom row_bottom row_height row_height
  set bottoms {}
  set first [expr {($y0 - $row_bottom) / $row_height}]
  set last [expr {($y1 - $row_bottom + $row_height - 1) / $row_height}]
  for {set index $first} {$index < $last} {incr index} {
    lappend bottoms [expr {$row_bottom + $index * $row_height}]
  }
  return $bottoms
}

# Collect the spans that placed cells and blockages take in each row
set taken [dict create]
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    set box [$inst getBBox]
    foreach y [rows_between [$box yMin] [$box yMax]] {
      dict lappend taken $y [list [$box xMin] [$box xMax]]
    }
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  foreach y [rows_between [$box yMin] [$box yMax]] {
    dict lappend taken $y [list [$box xMin] [$box xMax]]
  }
}

# Return the free start nearest to x for a cluster of a width in the row
# segments of one y, between low and high and clear of the used
# intervals, as {distance x row}, or an empty list
proc nearest_start {segments used low high x width} {
  set best {}
  set used [lsort -integer -index 0 $used]
  foreach row $segments {
    set box [$row getBBox]
    set origin [$box xMin]
    set site [[$row getSite] getWidth]
    set free_low [expr {max($origin, $low)}]
    set free_high [expr {min([$box xMax], $high)}]
    set spans {}
    set start $free_low
    foreach interval $used {
      lassign $interval used_low used_high
      if {$used_low > $start} {
        lappend spans [list $start [expr {min($used_low, $free_high)}]]
      }
      set start [expr {max($start, $used_high)}]
    }
    lappend spans [list $start $free_high]
    foreach span $spans {
      lassign $span span_low span_high
      if {$span_high - $width < $origin} {
        continue
      }
      set first [expr {$origin + (($span_low - $origin + $site - 1) / $site) * $site}]
      set last [expr {$origin + (($span_high - $width - $origin) / $site) * $site}]
      if {$first > $last} {
        continue
      }
      set snapped [expr {$origin + int(round(double($x - $origin) / $site)) * $site}]
      set candidate [expr {min(max($snapped, $first), $last)}]
      set distance [expr {abs($candidate - $x)}]
      if {[llength $best] == 0 || $distance < [lindex $best 0]} {
        set best [list $distance $candidate $row]
      }
    }
  }
  return $best
}

# Find the free place nearest to a grid point inside its tile and the
# given boxes, as {distance x row}, or an empty list
proc find_place {x y tile boxes} {
  upvar 1 rows rows taken taken row_height row_height cluster_width cluster_width
  lassign $tile tile_x0 tile_y0 tile_x1 tile_y1
  set best {}
  set start [expr {$x - $cluster_width / 2}]
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set x0 [expr {max($x0, $tile_x0)}]
    set y0 [expr {max($y0, $tile_y0)}]
    set x1 [expr {min($x1, $tile_x1)}]
    set y1 [expr {min($y1, $tile_y1)}]
    for {set row_y $y0} {$row_y + $row_height <= $y1} {incr row_y $row_height} {
      if {![dict exists $rows $row_y]} {
        continue
      }
      set used [expr {[dict exists $taken $row_y] ? [dict get $taken $row_y] : {}}]
      set place [nearest_start [dict get $rows $row_y] $used $x0 $x1 $start $cluster_width]
      if {[llength $place] == 0} {
        continue
      }
      set distance [expr {[lindex $place 0] + abs($row_y - $y)}]
      if {[llength $best] == 0 || $distance < [lindex $best 0]} {
        set best [list $distance {*}[lrange $place 1 2]]
      }
    }
  }
  return $best
}

# Create one cluster at a row position, in a group or in none, and return
# its cells
set nets [dict create clock [[$block findBTerm clk] getNet] \
  scan_enable [[$block findBTerm scan_enable] getNet] scan_input [$block findNet scan_si_tie]]
set clusters [dict create primary 0 checker 0 shared 0]
proc create_cluster {region group x row} {
  upvar 1 block block spare_cells spare_cells spare_masters spare_masters clusters clusters nets nets
  set number [dict get $clusters $region]
  dict incr clusters $region
  set low [odb::dbNet_create $block spare_${region}_${number}_low]
  $low setSigType SIGNAL
  set y [[$row getBBox] yMin]
  set cells {}
  foreach {kind cell} $spare_cells {
    set master [dict get $spare_masters $kind]
    set inst [odb::dbInst_create $block $master spare_${region}_${number}_$kind]
    if {$inst eq "NULL"} {
      utl::error FLW 1402 "Instance spare_${region}_${number}_$kind exists already."
    }
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    if {$group ne ""} {
      [$block findGroup $group] addInst $inst
    }
    switch $kind {
      tie {
        [$inst findITerm L] connect $low
      }
      flop {
        [$inst findITerm CLK] connect [dict get $nets clock]
        [$inst findITerm D] connect $low
        [$inst findITerm SE] connect [dict get $nets scan_enable]
        [$inst findITerm SI] connect [dict get $nets scan_input]
      }
      default {
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm connect $low
          }
        }
      }
    }
    # Leave the flop free to change, because the tree builder stops at a
    # dont_touch sink
    if {$kind ne "flop"} {
      $inst setDoNotTouch 1
    }
    lappend cells $inst
    incr x [$master getWidth]
  }
  return $cells
}

# Find the west edge of the macro columns
set macro_west [[$block getDieArea] xMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro_west [expr {min($macro_west, [[$inst getBBox] xMin])}]
  }
}

# Place the clusters of each band, south to north and west to east
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set spares {}
set moved [dict create primary 0 checker 0 shared 0]
set skipped [dict create primary 0 checker 0 shared 0]
foreach copy {primary checker} {
  lassign [dict get $band $copy] x0 y0 x1 y1
  for {set y [expr {$y0 + $row_pitch / 2}]} {$y + $row_height <= $y1} {incr y $row_pitch} {
    for {set x [expr {$x0 + $column_pitch / 2}]} {$x < min($x1, $macro_west)} {incr x $column_pitch} {
      set region ""
      dict for {name boxes} $region_boxes {
        if {[lindex [split $name _] 0] ne $copy} {
          continue
        }
        foreach box $boxes {
          lassign $box bx0 by0 bx1 by1
          if {$x >= $bx0 && $x < $bx1 && $y >= $by0 && $y < $by1} {
            set region $name
          }
        }
      }
      if {$region eq ""} {
        utl::error FLW 1403 [format "Grid point (%.3f %.3f) um of the $copy lies in none of its regions." \
          [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
      }
      set tile [list [expr {$x - $column_pitch / 2}] [expr {$y - $row_pitch / 2}] \
        [expr {$x + $column_pitch / 2}] [expr {$y + $row_pitch / 2}]]
      set place [find_place $x $y $tile [dict get $region_boxes $region]]
      if {[llength $place] == 0} {
        dict incr skipped $copy
        continue
      }
      lassign $place distance place_x row
      if {$distance > $site_width} {
        dict incr moved $copy
      }
      lappend spares {*}[create_cluster $copy $region $place_x $row]
      dict lappend taken [[$row getBBox] yMin] [list $place_x [expr {$place_x + $cluster_width}]]
    }
  }
}

# Place the clusters of the gap on its centre row
set gap_rows [expr {($gap_high - $gap_low) / $row_height}]
set y [expr {$gap_low + ($gap_rows / 2) * $row_height}]
set gap_box [list $band_west $gap_low $band_east $gap_high]
for {set x [expr {$band_west + $column_pitch / 2}]} {$x < $band_east} {incr x $column_pitch} {
  set tile [list [expr {$x - $column_pitch / 2}] $gap_low [expr {$x + $column_pitch / 2}] $gap_high]
  set place [find_place $x $y $tile [list $gap_box]]
  if {[llength $place] == 0} {
    dict incr skipped shared
    continue
  }
  lassign $place distance place_x row
  if {$distance > $site_width} {
    dict incr moved shared
  }
  lappend spares {*}[create_cluster shared "" $place_x $row]
  dict lappend taken [[$row getBBox] yMin] [list $place_x [expr {$place_x + $cluster_width}]]
}
global_connect

# Check every spare as the placer's check does, which cannot run yet
# because it counts every cell that is not placed: on a row, on its site
# grid, in the row's orientation, inside its group's region or outside
# every region for the gap, and clear of blockages and of every other
# placed cell
set violations [dict create rows 0 regions 0 overlaps 0]
set occupants [dict create]
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    set box [$inst getBBox]
    foreach y [rows_between [$box yMin] [$box yMax]] {
      dict lappend occupants $y [list [$box xMin] [$box xMax] $inst]
    }
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  foreach y [rows_between [$box yMin] [$box yMax]] {
    dict lappend occupants $y [list [$box xMin] [$box xMax] blockage]
  }
}
foreach inst $spares {
  set box [$inst getBBox]
  set on_row 0
  if {[dict exists $rows [$box yMin]]} {
    foreach row [dict get $rows [$box yMin]] {
      set row_box [$row getBBox]
      set site [[$row getSite] getWidth]
      if {[$box xMin] >= [$row_box xMin] && [$box xMax] <= [$row_box xMax]
          && ([$box xMin] - [$row_box xMin]) % $site == 0 && [$inst getOrient] eq [$row getOrient]
          && [$box yMax] == [$row_box yMax]} {
        set on_row 1
      }
    }
  }
  if {!$on_row} {
    dict incr violations rows
    utl::warn FLW 1404 "[$inst getName] is not on a row site in the row's orientation."
  }

  set group [$inst getGroup]
  set inside 0
  set in_any 0
  dict for {name boxes} $region_boxes {
    foreach region_box $boxes {
      lassign $region_box x0 y0 x1 y1
      if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1} {
        if {$group ne "NULL" && [$group getName] eq $name} {
          set inside 1
        }
      }
      if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
        set in_any 1
      }
    }
  }
  if {($group ne "NULL" && !$inside) || ($group eq "NULL" && $in_any)} {
    dict incr violations regions
    utl::warn FLW 1405 "[$inst getName] is outside the region of its group."
  }

  foreach occupant [dict get $occupants [$box yMin]] {
    lassign $occupant x0 x1 other
    if {$other ne $inst && $x1 > [$box xMin] && $x0 < [$box xMax]} {
      dict incr violations overlaps
      utl::warn FLW 1406 "[$inst getName] overlaps [expr {$other eq "blockage" ? "a blockage" : [$other getName]}]."
    }
  }
}
set illegal [tcl::mathop::+ {*}[dict values $violations]]
if {$illegal > 0} {
  utl::error FLW 1407 "Spare cells are not legal: [dict get $violations rows] off rows,\
    [dict get $violations regions] outside their regions, [dict get $violations overlaps] overlaps."
}
utl::info FLW 1408 "[llength $spares] spare cells are legal: on row sites, in their regions, clear of every other cell."

# Report the clusters by region
set flops [dict create primary 0 checker 0 shared 0]
set cells [dict create primary 0 checker 0 shared 0]
foreach inst $spares {
  regexp {^spare_([a-z]+)_[0-9]+_([a-z0-9]+)$} [$inst getName] -> region kind
  dict incr cells $region
  if {$kind eq "flop"} {
    dict incr flops $region
  }
}
foreach region {primary checker shared} {
  utl::info FLW 1409 [format "Spares in %-7s %3d clusters (%d moved, %d left out), %4d cells, %3d flops." \
    $region [dict get $clusters $region] [dict get $moved $region] [dict get $skipped $region] \
    [dict get $cells $region] [dict get $flops $region]]
}
set total [llength [$block getInsts]]
utl::info FLW 1410 [format "Spares: %d cells of %d, %.2f%% of all cells." [llength $spares] $total \
  [expr {100.0 * [llength $spares] / $total}]]
