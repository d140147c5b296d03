# Scan enable buffer tree

set block [ord::get_db_block]
set leaf_fanout 24
set branch_fanout 8

proc is_repeater {inst} {
  return [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]
}

proc is_inverter {inst} {
  return [regexp {^(INV|CKINV)} [[$inst getMaster] getName]]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Take out the buffers and inverters that placement put on scan_enable,
# and collect the pins behind them with their polarity
set root [[$block findBTerm scan_enable] getNet]
set removed 0
set sinks {}
set inverted_sinks {}
set pending [list [list $root 0]]
while {[llength $pending] > 0} {
  lassign [lindex $pending 0] net parity
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    if {![is_repeater $inst]} {
      if {$parity} {
        lappend inverted_sinks $iterm
      } else {
        lappend sinks $iterm
      }
      continue
    }
    set next [output_net $inst]
    if {$next ne "NULL"} {
      lappend pending [list $next [expr {$parity ^ [is_inverter $inst]}]]
    }
  }
  if {$net ne $root} {
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        odb::dbInst_destroy [$iterm getInst]
        incr removed
      }
    }
  }
}
foreach iterm [concat $sinks $inverted_sinks] {
  set net [$iterm getNet]
  $iterm disconnect
  if {$net ne $root && [llength [$net getITerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
foreach iterm $sinks {
  $iterm connect $root
}

set sink_master [[[lindex $sinks 0] getInst] getMaster]
set suffix [regsub {^.*_ASAP7_75t_} [$sink_master getName] {}]
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_$suffix]

# Sort pins along horizontal strips, alternating direction
proc serpentine_iterms {iterms strip} {
  set keyed {}
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    set band [expr {$y / $strip}]
    lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $iterm]
  }
  set ordered {}
  foreach entry [lsort -integer -index 1 [lsort -integer -index 0 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

# Drive each run of sinks from a new buffer at their centre, and return
# the buffers' input pins
proc drive_runs {sinks fanout name group strip} {
  upvar 1 block block buffer_master buffer_master
  set inputs {}
  set ordered [serpentine_iterms $sinks $strip]
  for {set start 0} {$start < [llength $ordered]} {incr start $fanout} {
    set run [lrange $ordered $start [expr {$start + $fanout - 1}]]
    set index [llength $inputs]
    set buffer [odb::dbInst_create $block $buffer_master "${name}_$index"]
    set net [odb::dbNet_create $block "${name}_net_$index"]
    set x 0
    set y 0
    foreach iterm $run {
      lassign [[$iterm getInst] getLocation] sink_x sink_y
      incr x $sink_x
      incr y $sink_y
      if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
      }
      $iterm connect $net
    }
    $buffer setLocation [expr {$x / [llength $run]}] [expr {$y / [llength $run]}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm Y] connect $net
    if {$group ne "NULL"} {
      $group addInst $buffer
    }
    lappend inputs [$buffer findITerm A]
  }
  return $inputs
}

# Build each copy's tree and the shared logic's apart, from leaves of
# 24 pins up to at most four buffers that the port drives
set strip [expr {20 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set sinks_by_domain [dict create]
foreach iterm $sinks {
  set group [[$iterm getInst] getGroup]
  dict lappend sinks_by_domain [expr {$group eq "NULL" ? "shared" : [$group getName]}] $iterm
}
dict for {domain pins} $sinks_by_domain {
  set group [expr {$domain eq "shared" ? "NULL" : [$block findGroup $domain]}]
  set level 0
  set inputs [drive_runs $pins $leaf_fanout scan_enable_${domain}_$level $group $strip]
  set counts [llength $inputs]
  while {[llength $inputs] > 4} {
    incr level
    set inputs [drive_runs $inputs $branch_fanout scan_enable_${domain}_$level $group $strip]
    lappend counts [llength $inputs]
  }
  foreach iterm $inputs {
    $iterm connect $root
  }
  utl::info FLW 961 "Scan enable in $domain: [llength $pins] pins, buffers by level [join $counts { }]."
}

# Pins that take the inverted enable hang on one inverter at their centre
if {[llength $inverted_sinks] > 0} {
  set inverter_master [[ord::get_db] findMaster INVx4_ASAP7_75t_$suffix]
  set inverter [odb::dbInst_create $block $inverter_master scan_enable_inverter]
  set inverted_net [odb::dbNet_create $block scan_enable_inverted]
  [$inverter findITerm A] connect $root
  [$inverter findITerm Y] connect $inverted_net
  lassign [[[lindex $inverted_sinks 0] getInst] getLocation] x y
  $inverter setLocation $x $y
  $inverter setPlacementStatus PLACED
  foreach iterm $inverted_sinks {
    $iterm connect $inverted_net
  }
}
utl::info FLW 962 "Scan enable: removed $removed repeaters that placement had added, [llength $inverted_sinks] pins take the inverted enable."
global_connect
