# Copy regions

set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set row [lindex [$block getRows] 0]
set site [$row getSite]
set row_height [$site getHeight]
set site_width [$site getWidth]

# Snap a distance from the core edge up to whole rows or sites
proc whole {distance unit} {
  return [expr {int(ceil(double($distance) / $unit - 1e-6)) * $unit}]
}

# Bound both bands by the edge margin, measured from the die
set margin [ord::microns_to_dbu $::env(REGION_EDGE_MARGIN)]
set left [expr {[$core xMin] + [whole [expr {$margin - ([$core xMin] - [$die xMin])}] $site_width]}]
set right [expr {[$core xMax] - [whole [expr {$margin - ([$die xMax] - [$core xMax])}] $site_width]}]
set bottom [expr {[$core yMin] + [whole [expr {$margin - ([$core yMin] - [$die yMin])}] $row_height]}]
set top [expr {[$core yMax] - [whole [expr {$margin - ([$die yMax] - [$core yMax])}] $row_height]}]

# Split the rows between the margins into two equal bands and a gap
set rows [expr {($top - $bottom) / $row_height}]
set gap_rows [expr {[whole [ord::microns_to_dbu $::env(REGION_GAP)] $row_height] / $row_height}]
set band_rows [expr {($rows - $gap_rows) / 2}]
set gap_rows [expr {$rows - 2 * $band_rows}]
set south_top [expr {$bottom + $band_rows * $row_height}]
set north_bottom [expr {$south_top + $gap_rows * $row_height}]

# Return whether an instance belongs to the wakeup-select loop of a copy
proc in_loop {instance name} {
  foreach unit $::env(LOOP_UNITS) {
    if {[string match "${instance}.${unit}*" $name] || [string match "${instance}/${unit}*" $name]} {
      return 1
    }
  }
  return 0
}

proc under {instance name} {
  return [expr {[string match "${instance}.*" $name] || [string match "${instance}/*" $name]}]
}

# Size the loop block of the primary from its cells at the loop density,
# centre it on the wakeup pins, and keep it one pin-access channel west of
# the macro columns
set loop_area 0
set macro_width 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_width [$master getWidth]
  } elseif {[in_loop u_primary [$inst getName]]} {
    incr loop_area [expr {[$master getWidth] * [$master getHeight]}]
  }
}
set band_height [expr {$south_top - $bottom}]
set loop_width [whole [expr {$loop_area / ($band_height * $::env(LOOP_DENSITY))}] $site_width]
set macro_group [expr {4 * $macro_width + 3 * [ord::microns_to_dbu $::env(MACRO_CHANNEL)]}]
set loop_east_limit [expr {$right - $macro_group - [ord::microns_to_dbu $::env(MACRO_CHANNEL)]}]
set centre [expr {([$die xMin] + [$die xMax]) / 2}]
set loop_left [expr {[$core xMin] + [whole [expr {$centre - $loop_width / 2 - [$core xMin]}] $site_width]}]
set loop_right [expr {$loop_left + $loop_width}]
if {$loop_right > $loop_east_limit} {
  set loop_left [expr {$loop_left - [whole [expr {$loop_right - $loop_east_limit}] $site_width]}]
  set loop_right [expr {$loop_left + $loop_width}]
}

# Keep room west of the fence for the dispatch input registers. In a lower
# band the fence stops there and its density rises.
set loop_west_limit [expr {$left + [whole [ord::microns_to_dbu $::env(LOOP_WEST_RESERVE)] $site_width]}]
if {$loop_left < $loop_west_limit} {
  set loop_left $loop_west_limit
  set loop_width [expr {$loop_right - $loop_left}]
}
utl::info FLW 914 [format "Loop fence is %.3f um wide at a density of %.3f." \
  [ord::dbu_to_microns $loop_width] [expr {double($loop_area) / ($loop_width * $band_height)}]]

# Create an exclusive region from boxes, with a group of the instances
# that the filter accepts
proc create_region {name boxes instance filter} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  foreach box $boxes {
    odb::dbBox_create $region {*}$box
  }
  $region setRegionType EXCLUSIVE
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$block getInsts] {
    if {[{*}$filter $instance [$inst getName]]} {
      $group addInst $inst
      incr count
    }
  }
  if {$count == 0} {
    utl::error FLW 911 "Region $name has no instance."
  }
  foreach box $boxes {
    utl::info FLW 912 [format "Region %s (%d instances) has a box at (%.3f %.3f) (%.3f %.3f) um." \
      $name $count {*}[lmap value $box {ord::dbu_to_microns $value}]]
  }
}

# Each copy has its loop block in the middle of its band, and the rest of
# the copy on either side of it
proc outside_loop {instance name} {
  return [expr {[under $instance $name] && ![in_loop $instance $name]}]
}
foreach {copy instance low high} [list primary u_primary $bottom $south_top checker u_checker $north_bottom $top] {
  create_region ${copy}_loop [list [list $loop_left $low $loop_right $high]] $instance in_loop
  create_region $copy [list [list $left $low $loop_left $high] [list $loop_right $low $right $high]] \
    $instance outside_loop
}
utl::info FLW 913 [format "Gap between the bands is %.3f um." \
  [ord::dbu_to_microns [expr {$north_bottom - $south_top}]]]
