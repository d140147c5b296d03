# Well taps

set halo_x $::env(MACRO_ROWS_HALO_X)
set halo_y $::env(MACRO_ROWS_HALO_Y)

cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

tapcell \
  -distance $::env(TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $halo_x \
  -halo_width_y $halo_y

# The tap inserter skips short rows beside macros. Walk every row and add a
# tap wherever a site lies farther than the tap distance from one in its
# own row.
set block [ord::get_db_block]
set master [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set tap_width [$master getWidth]
set reach [ord::microns_to_dbu $::env(TAP_DISTANCE)]

set taps_by_row [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_WELLTAP"} {
    continue
  }
  set box [$inst getBBox]
  dict lappend taps_by_row [$box yMin] [list [$box xMin] [$box xMax]]
}

set added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set site_width [[$row getSite] getWidth]
  set taps {}
  if {[dict exists $taps_by_row [$box yMin]]} {
    foreach tap [dict get $taps_by_row [$box yMin]] {
      if {[lindex $tap 0] >= [$box xMin] && [lindex $tap 1] <= [$box xMax]} {
        lappend taps [expr {([lindex $tap 0] + [lindex $tap 1]) / 2}]
      }
    }
  }
  set position [$box xMin]
  while {$position <= [$box xMax]} {
    set covered ""
    foreach tap $taps {
      if {abs($tap - $position) <= $reach + $tap_width && ($covered eq "" || $tap > $covered)} {
        set covered $tap
      }
    }
    if {$covered eq ""} {
      set x [expr {min($position + $reach - $tap_width / 2, [$box xMax] - $tap_width)}]
      set x [expr {[$box xMin] + (($x - [$box xMin]) / $site_width) * $site_width}]
      if {$x < [$box xMin]} {
        break
      }
      set inst [odb::dbInst_create $block $master "TAP_SHORT_ROW_$added"]
      $inst setOrient [$row getOrient]
      $inst setLocation $x [$box yMin]
      $inst setPlacementStatus FIRM
      set covered [expr {$x + $tap_width / 2}]
      lappend taps $covered
      incr added
    }
    set position [expr {max($position + $site_width, $covered + $reach + 1)}]
  }
}
utl::info FLW 931 "Added $added taps in rows that the tap inserter left short."
