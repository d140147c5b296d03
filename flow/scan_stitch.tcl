# Scan chain stitching

set block [ord::get_db_block]

# Place every cell roughly, since the flow skips this step when the pins
# are already placed
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced > 0} {
  utl::info FLW 951 "Placing $unplaced cells for chain ordering."
  global_placement -density [place_density_with_lb_addon]
}

# Return the instance behind a pin, through buffers and inverters
proc driving_inst {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 16} {incr depth} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate getIoType] eq "OUTPUT"} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {![regexp {^(BUF|HB|INV|CKINV)} [[$driver getMaster] getName]]} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# Sort flops along horizontal strips, alternating direction. Within each
# cell of a strip, flops on one clock net follow each other, first the net
# that ended the previous cell. A hop between clock nets is a hold check
# across two branches of the tree, and each such hop took a hold buffer.
proc serpentine {insts strip cell} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set band [expr {$y / $strip}]
    set along [expr {$band % 2 ? -$x : $x}]
    set clock [[[$inst findITerm CLK] getNet] getName]
    lappend keyed [list $band [expr {int(floor(double($along) / $cell))}] $clock $along $inst]
  }
  set sorted [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 [lsort -integer -index 3 $keyed]]]]

  set ordered {}
  set previous_clock ""
  set count [llength $sorted]
  for {set first 0} {$first < $count} {set first $next} {
    set key [lrange [lindex $sorted $first] 0 1]
    for {set next $first} {$next < $count && [lrange [lindex $sorted $next] 0 1] eq $key} {incr next} {}
    set leading {}
    set trailing {}
    foreach entry [lrange $sorted $first [expr {$next - 1}]] {
      if {[lindex $entry 2] eq $previous_clock} {
        lappend leading $entry
      } else {
        lappend trailing $entry
      }
    }
    foreach entry [concat $leading $trailing] {
      lappend ordered [lindex $entry 4]
    }
    set previous_clock [lindex [lindex [concat $leading $trailing] end] 2]
  }
  return $ordered
}

# Find the clock of every scan flop
set clock_of [dict create]
foreach clock [all_clocks] {
  foreach cell [all_registers -clock $clock -edge_triggered] {
    dict set clock_of [sta::sta_to_db_inst $cell] [get_name $clock]
  }
}

# Sort the flops into domains: each copy, the shared logic, and every
# other clock on its own
set domains [dict create]
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  lappend flops $inst
  set clock [expr {[dict exists $clock_of $inst] ? [dict get $clock_of $inst] : "none"}]
  set group [$inst getGroup]
  if {$clock eq "clk" && $group ne "NULL"} {
    set domain [lindex [split [$group getName] _] 0]
  } elseif {$clock eq "clk" || $clock eq "none"} {
    set domain shared
  } else {
    set domain $clock
  }
  dict lappend domains $domain $inst
}

# A synchronizer's first stage is followed directly by its second stage,
# so that no chain ends on it
set second_stage [dict create]
foreach flop $flops {
  set source [driving_inst [$flop findITerm D]]
  if {$source eq "" || ![dict exists $clock_of $source] || ![dict exists $clock_of $flop]} {
    continue
  }
  if {[dict get $clock_of $source] ne [dict get $clock_of $flop]} {
    foreach candidate $flops {
      if {[driving_inst [$candidate findITerm D]] eq $flop} {
        dict set second_stage $flop $candidate
        utl::info FLW 952 "Synchronizer [$flop getName] is followed by [$candidate getName]."
      }
    }
  }
}

# Give each domain one chain, then each further chain to the domain with
# the longest chains
set chains_of [dict create]
foreach domain [dict keys $domains] {
  dict set chains_of $domain 1
}
set chain_count $::env(SCAN_CHAINS)
if {[dict size $domains] > $chain_count} {
  utl::error FLW 953 "[dict size $domains] scan domains need more than $chain_count chains."
}
for {set assigned [dict size $domains]} {$assigned < $chain_count} {incr assigned} {
  set longest ""
  foreach domain [dict keys $domains] {
    set length [expr {double([llength [dict get $domains $domain]]) / [dict get $chains_of $domain]}]
    if {$longest eq "" || $length > $longest_length} {
      set longest $domain
      set longest_length $length
    }
  }
  dict incr chains_of $longest
}

# Order each domain and cut it into chains of equal length
set strip [expr {20 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set cell [ord::microns_to_dbu $::env(SCAN_ORDER_CELL)]
set chains {}
set domain_order [lsort -command {apply {{a b} {
  set rank {primary 0 checker 1 shared 2}
  set rank_a [expr {[dict exists $rank $a] ? [dict get $rank $a] : 3}]
  set rank_b [expr {[dict exists $rank $b] ? [dict get $rank $b] : 3}]
  expr {$rank_a != $rank_b ? $rank_a - $rank_b : [string compare $a $b]}
}}} [dict keys $domains]]
foreach domain $domain_order {
  set ordered [serpentine [dict get $domains $domain] $strip $cell]
  dict for {first second} $second_stage {
    set index [lsearch -exact $ordered $first]
    if {$index >= 0 && [lsearch -exact $ordered $second] >= 0} {
      set ordered [lreplace $ordered $index $index]
      set ordered [linsert $ordered [lsearch -exact $ordered $second] $first]
    }
  }
  set count [dict get $chains_of $domain]
  set total [llength $ordered]
  set start 0
  for {set chain 1} {$chain <= $count} {incr chain} {
    set end [expr {int(round(double($chain) * $total / $count))}]
    while {$end < $total && [dict exists $second_stage [lindex $ordered [expr {$end - 1}]]]} {
      incr end
    }
    lappend chains [list $domain [lrange $ordered $start [expr {$end - 1}]]]
    set start $end
  }
}

# Return the net on an instance pin, creating one if the pin is open
proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set block [ord::get_db_block]
    set net [odb::dbNet_create $block "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Wire each chain from scan_in through SI and QN to scan_out. Every flop
# inverts, so a chain of odd length ends in an inverter and each chain
# passes its input through unchanged.
set inverter_master ""
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {$inverter_master eq "" && [string match INVx2_ASAP7_75t_* [$master getName]]} {
      set inverter_master $master
    }
  }
}
set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  lassign [lindex $chains $chain] domain members
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }
  foreach flop $members {
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $net
    set net [pin_net $flop QN]
  }

  set old [$scan_out getNet]
  if {$old ne "NULL"} {
    $scan_out disconnect
    foreach iterm [$old getITerms] {
      set tie [$iterm getInst]
      if {[string match TIE* [[$tie getMaster] getName]] && [llength [$old getITerms]] == 1} {
        odb::dbInst_destroy $tie
      }
    }
    if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
      odb::dbNet_destroy $old
    }
  }
  set inverted [expr {[llength $members] % 2}]
  if {$inverted} {
    set last [lindex $members end]
    set inverter [odb::dbInst_create $block $inverter_master "scan_out_inverter_$chain"]
    lassign [$last getLocation] x y
    $inverter setLocation $x $y
    $inverter setPlacementStatus PLACED
    [$inverter findITerm A] connect $net
    set net [odb::dbNet_create $block "scan_out_inverted_$chain"]
    [$inverter findITerm Y] connect $net
  }
  $scan_out connect $net

  puts $report "chain $chain domain $domain length [llength $members] output_inverter $inverted"
  foreach flop $members {
    puts $report "  [$flop getName]"
  }
  utl::info FLW 954 "Chain $chain in $domain: [llength $members] flops."
}
close $report

# Drop the tie-off once every scan input is stitched
set tie_net [$block findNet scan_si_tie]
if {[llength [$tie_net getITerms]] == 1} {
  odb::dbInst_destroy [$block findInst scan_si_tie]
  odb::dbNet_destroy $tie_net
} else {
  utl::error FLW 955 "[expr {[llength [$tie_net getITerms]] - 1}] scan inputs are still tied off."
}
global_connect
