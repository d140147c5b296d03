# Payload macro placement

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set row [lindex [$block getRows] 0]
set row_height [[$row getSite] getHeight]
set site_width [[$row getSite] getWidth]
set core [$block getCoreArea]
set channel [ord::microns_to_dbu $::env(MACRO_CHANNEL)]
set m4_grid [$block findTrackGrid [$tech findLayer M4]]
set m4_origin [lindex [$m4_grid getGridY] 0]
set m4_pitch [expr {[lindex [$m4_grid getGridY] 1] - $m4_origin}]

# Return the macros of one copy, two to a column. The two halves of one
# bank in one port's replica share their read and write addresses, so
# they are paired through those nets. Columns that share a read address
# stand side by side, in name order, so both copies get the same order.
proc macro_columns {instance} {
  set block [ord::get_db_block]
  set columns [dict create]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    if {![string match "${instance}.*" $name] && ![string match "${instance}/*" $name]} {
      continue
    }
    set read [[[$inst findITerm "raddr_in\[0\]"] getNet] getName]
    set write [[[$inst findITerm "waddr_in\[0\]"] getNet] getName]
    dict lappend columns [list $read $write] $inst
  }
  if {[dict size $columns] != 4} {
    utl::error FLW 922 "$instance has [dict size $columns] macro columns, not four."
  }
  set first_of_read [dict create]
  set keyed {}
  dict for {key insts} $columns {
    if {[llength $insts] != 2} {
      utl::error FLW 921 "Addresses $key of $instance reach [llength $insts] macros, not two."
    }
    set pair [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $insts]
    set first [[lindex $pair 0] getName]
    set read [lindex $key 0]
    if {![dict exists $first_of_read $read] || [string compare $first [dict get $first_of_read $read]] < 0} {
      dict set first_of_read $read $first
    }
    lappend keyed [list $read $first $pair]
  }
  set ordered {}
  foreach entry [lsort -index 1 $keyed] {
    lappend ordered [list [dict get $first_of_read [lindex $entry 0]] [lindex $entry 1] [lindex $entry 2]]
  }
  set columns {}
  foreach entry [lsort -index 0 [lsort -index 1 $ordered]] {
    lappend columns [lindex $entry 2]
  }
  return $columns
}

# Return the lowest pin centre of a master, from its origin
proc first_pin_offset {master} {
  set lowest ""
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set centre [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$lowest eq "" || $centre < $lowest} {
          set lowest $centre
        }
      }
    }
  }
  return $lowest
}

# Return the row-grid y nearest to a target (above it when up is 1) at
# which every pin of the macro lies on an M4 track
proc track_aligned_y {target up pin_offset} {
  upvar 1 core core row_height row_height m4_origin m4_origin m4_pitch m4_pitch
  set base [$core yMin]
  set index [expr {int(($target - $base) / $row_height)}]
  if {$up && $base + $index * $row_height < $target} {
    incr index
  }
  for {set step 0} {$step < 64} {incr step} {
    set y [expr {$base + $index * $row_height}]
    if {($y + $pin_offset - $m4_origin) % $m4_pitch == 0} {
      return $y
    }
    incr index [expr {$up ? 1 : -1}]
  }
  utl::error FLW 923 "No row puts the macro pins on M4 tracks."
}

# Place one copy's macros at the east end of its region with the pins
# facing west. The primary's columns stand on the south edge of its region
# and the checker's hang from the north edge, mirrored.
proc place_copy_macros {instance region_name mirrored} {
  upvar 1 core core row_height row_height site_width site_width channel channel \
    m4_origin m4_origin m4_pitch m4_pitch
  set block [ord::get_db_block]
  set region [$block findRegion $region_name]
  set box ""
  foreach boundary [$region getBoundaries] {
    if {$box eq "" || [$boundary xMax] > [$box xMax]} {
      set box $boundary
    }
  }
  set columns [macro_columns $instance]
  set master [[lindex [lindex $columns 0] 0] getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  set offset [first_pin_offset $master]
  if {$mirrored} {
    set orient MX
    set pin_offset [expr {$height - $offset}]
    set upper [track_aligned_y [expr {[$box yMax] - $height}] 0 $pin_offset]
    set lower [track_aligned_y [expr {$upper - $height}] 0 $pin_offset]
  } else {
    set orient R0
    set lower [track_aligned_y [$box yMin] 1 $offset]
    set upper [track_aligned_y [expr {$lower + $height}] 1 $offset]
  }
  set rows [list $lower $upper]
  set east [expr {[$box xMax] - $width}]
  set east [expr {[$core xMin] + (($east - [$core xMin]) / $site_width) * $site_width}]
  set pitch [expr {$width + $channel}]
  set pitch [expr {(($pitch + $site_width - 1) / $site_width) * $site_width}]
  for {set column 0} {$column < 4} {incr column} {
    set x [expr {$east - (3 - $column) * $pitch}]
    foreach inst [lindex $columns $column] y $rows {
      place_macro -macro_name [$inst getName] -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -orientation $orient -exact
      $inst setPlacementStatus FIRM
      utl::info FLW 924 [format "%s at (%.3f %.3f) %s" [$inst getName] \
        [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $orient]
    }
  }

  # Keep placed logic out of the rows between the columns and the core
  # edge. Wires that pass the macros along that edge have only this channel
  # below M5, and cells placed in it ran M2 over its capacity. The blockage
  # is soft, because taps and end caps stand in these rows.
  set halo [ord::microns_to_dbu [lindex $::env(MACRO_PLACE_HALO) 0]]
  set west_edge [expr {$east - 3 * $pitch - $halo}]
  set east_edge [expr {$east + $width + $halo}]
  if {$mirrored} {
    set edge_box [list $west_edge [expr {$upper + $height}] $east_edge [$core yMax]]
  } else {
    set edge_box [list $west_edge [$core yMin] $east_edge $lower]
  }
  set blockage [odb::dbBlockage_create $block {*}$edge_box]
  $blockage setSoft
  utl::info FLW 925 [format "Soft placement blockage at (%.3f %.3f) (%.3f %.3f) um." \
    {*}[lmap value $edge_box {ord::dbu_to_microns $value}]]
}

place_copy_macros u_primary primary 0
place_copy_macros u_checker checker 1
