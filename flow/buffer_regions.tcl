# Buffer region membership

set block [ord::get_db_block]
set copies {primary checker}

# Return the copy of a placed cell, or shared
proc copy_of {inst} {
  set group [$inst getGroup]
  if {$group eq "NULL"} {
    return shared
  }
  return [lindex [split [$group getName] _] 0]
}

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Label every buffer by the copies of its sinks, working back from the
# sinks through chains of buffers
set buffers {}
set label [dict create]
foreach inst [$block getInsts] {
  if {[is_buffer $inst]} {
    lappend buffers $inst
  } else {
    dict set label $inst [copy_of $inst]
  }
}
set open $buffers
set changed 1
while {$changed} {
  set changed 0
  set still_open {}
  foreach buffer $open {
    set net [output_net $buffer]
    set copies_seen {}
    set known 1
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
      set copies_seen shared
    } else {
      foreach iterm [$net getITerms] {
        set sink [$iterm getInst]
        if {$sink eq $buffer || [$iterm getIoType] eq "OUTPUT"} {
          continue
        }
        if {![dict exists $label $sink]} {
          set known 0
          break
        }
        lappend copies_seen [dict get $label $sink]
      }
    }
    if {!$known} {
      lappend still_open $buffer
      continue
    }
    set copies_seen [lsort -unique $copies_seen]
    if {[llength $copies_seen] == 1 && [lindex $copies_seen 0] in $copies} {
      dict set label $buffer [lindex $copies_seen 0]
    } else {
      dict set label $buffer shared
    }
    set changed 1
  }
  set open $still_open
}
foreach buffer $open {
  dict set label $buffer shared
}

# Return the displacement that takes a box into a region box
proc move_into {box region} {
  set dx 0
  set dy 0
  if {[$box xMin] < [$region xMin]} { set dx [expr {[$region xMin] - [$box xMin]}] }
  if {[$box xMax] > [$region xMax]} { set dx [expr {[$region xMax] - [$box xMax]}] }
  if {[$box yMin] < [$region yMin]} { set dy [expr {[$region yMin] - [$box yMin]}] }
  if {[$box yMax] > [$region yMax]} { set dy [expr {[$region yMax] - [$box yMax]}] }
  return [list $dx $dy]
}

# Leave a band upwards or downwards, since its boxes abut side by side
proc move_out_of {box region} {
  set down [expr {[$region yMin] - [$box yMax]}]
  set up [expr {[$region yMax] - [$box yMin]}]
  return [list 0 [expr {abs($down) < abs($up) ? $down : $up}]]
}

proc overlaps {box region} {
  return [expr {[$box xMax] > [$region xMin] && [$box xMin] < [$region xMax] &&
                [$box yMax] > [$region yMin] && [$box yMin] < [$region yMax]}]
}

# Return the distance from a box to a region box
proc distance {box region} {
  set dx [expr {max(0, [$region xMin] - [$box xMin], [$box xMax] - [$region xMax])}]
  set dy [expr {max(0, [$region yMin] - [$box yMin], [$box yMax] - [$region yMax])}]
  return [expr {$dx + $dy}]
}

# Move each buffer into the nearest region box of its copy, and the rest
# out of every copy's boxes
set region_boxes {}
foreach group [$block getGroups] {
  set region [$group getRegion]
  if {$region eq "NULL"} {
    continue
  }
  foreach box [$region getBoundaries] {
    lappend region_boxes [list [lindex [split [$group getName] _] 0] $group $box]
  }
}
set moved [dict create primary 0 checker 0 shared 0]
set count [dict create primary 0 checker 0 shared 0]
foreach buffer $buffers {
  set copy [dict get $label $buffer]
  dict incr count $copy
  set box [$buffer getBBox]
  lassign [$buffer getLocation] x y
  set shift {0 0}
  set target NULL
  if {$copy eq "shared"} {
    foreach entry $region_boxes {
      if {[overlaps $box [lindex $entry 2]]} {
        set shift [move_out_of $box [lindex $entry 2]]
      }
    }
  } else {
    set nearest ""
    foreach entry $region_boxes {
      lassign $entry entry_copy group region
      if {$entry_copy eq $copy && ($nearest eq "" || [distance $box $region] < $nearest)} {
        set nearest [distance $box $region]
        set target $group
        set target_box $region
      }
    }
    set shift [move_into $box $target_box]
  }
  set group [$buffer getGroup]
  if {$group ne "NULL" && $group ne $target} {
    $group removeInst $buffer
  }
  if {$target ne "NULL" && [$buffer getGroup] eq "NULL"} {
    $target addInst $buffer
  }
  if {$shift ne {0 0}} {
    $buffer setLocation [expr {$x + [lindex $shift 0]}] [expr {$y + [lindex $shift 1]}]
    dict incr moved $copy
  }
}
dict for {copy number} $count {
  utl::info FLW 971 "Buffers of $copy: $number, [dict get $moved $copy] moved."
}
