# Clock tree

set start [clock seconds]
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_6_place_repair_timing.odb 3_place.sdc
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set db [ord::get_db]
set branches {primary checker shared}

# Return the branch of an instance by its region, as for the buffers
proc branch_of {inst} {
  set group [$inst getGroup]
  if {$group eq "NULL"} {
    return shared
  }
  return [lindex [split [$group getName] _] 0]
}

proc centre_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Price clock wires on M5, where the trunks are routed, instead of the
# platform's 51 ohm/um
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)

# Return the macro clock pins that a clock gate drives
proc gated_macro_pins {gate} {
  set net [[$gate findITerm GCLK] getNet]
  set pins {}
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "INPUT" && [[[$iterm getInst] getMaster] isBlock]} {
        lappend pins $iterm
      }
    }
  }
  return $pins
}

# Take the macros' clock pins off the clock, so that the tree builder does
# not give them a tree of their own. They join their copy's tree below.
# Where the macros clock through gates of their own, the gates' clock pins
# come off instead, and the gates keep their macros.
set clock_port [$block findBTerm $::env(CTS_CLOCK)]
set clock_net [$clock_port getNet]
set macro_pins {}
set macro_gates {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    lappend macro_pins $iterm
  } elseif {[string match ICG* [[$inst getMaster] getName]] && [llength [gated_macro_pins $inst]] > 0} {
    lappend macro_gates $inst
  }
}
foreach iterm $macro_pins {
  $iterm disconnect
}
utl::info FLW 1001 "Took [llength $macro_pins] macro clock pins off $::env(CTS_CLOCK)."
foreach gate $macro_gates {
  [$gate findITerm CLK] disconnect
}
if {[llength $macro_gates] > 0} {
  utl::info FLW 1006 "Took [llength $macro_gates] macro clock gates off $::env(CTS_CLOCK)."
}

# Split the clock at the port into one branch for each copy and one for
# the shared logic. Each branch starts at a head buffer on the point of its
# sinks' bounding box nearest to the port.
set sinks [dict create]
foreach iterm [$clock_net getITerms] {
  if {[$iterm getIoType] eq "INPUT"} {
    dict lappend sinks [branch_of [$iterm getInst]] $iterm
  }
}
set port_box [$clock_port getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
set head_master [$db findMaster $::env(CTS_HEAD_BUFFER)]
set branch_nets {}
foreach branch $branches {
  set pins [dict get $sinks $branch]
  set x_min 1e12
  set x_max -1e12
  set y_min 1e12
  set y_max -1e12
  foreach iterm $pins {
    lassign [centre_of [$iterm getInst]] x y
    set x_min [expr {min($x_min, $x)}]
    set x_max [expr {max($x_max, $x)}]
    set y_min [expr {min($y_min, $y)}]
    set y_max [expr {max($y_max, $y)}]
  }
  set head_x [expr {int(min(max($port_x, $x_min), $x_max))}]
  set head_y [expr {int(min(max($port_y, $y_min), $y_max))}]

  set net [odb::dbNet_create $block ${::env(CTS_CLOCK)}_$branch]
  $net setSigType CLOCK
  set head [odb::dbInst_create $block $head_master ${::env(CTS_CLOCK)}_${branch}_head]
  $head setLocation $head_x $head_y
  $head setPlacementStatus PLACED
  [$head findITerm A] connect $clock_net
  [$head findITerm Y] connect $net
  foreach iterm $pins {
    $iterm disconnect
    $iterm connect $net
  }
  lappend branch_nets [$net getName]
  utl::info FLW 1002 [format "Branch %s: %d sinks, head at (%.2f %.2f) um." $branch [llength $pins] \
    [ord::dbu_to_microns $head_x] [ord::dbu_to_microns $head_y]]
}
global_connect

# Let the tree builder place its buffers inside the copies' regions. They
# join their copy's region once the tree stands.
foreach region [$block getRegions] {
  $region setRegionType INCLUSIVE
}

# Build the trees of the gated nets and the small clocks first, then the
# branches on top of them. The builder then balances each branch against
# the gated trees below it, and the port net keeps only the three heads.
set cts_args [list -buf_list $::env(CTS_BUF_LIST) -max_skew $::env(CTS_MAX_SKEW) -apply_ndr $::env(CTS_NDR)]
set gated {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && $inst ni $macro_gates} {
    lappend gated [[[$inst findITerm GCLK] getNet] getName]
  }
}
foreach port $::env(CTS_SMALL_CLOCKS) {
  lappend gated [[[$block findBTerm $port] getNet] getName]
}
clock_tree_synthesis {*}$cts_args -clk_nets $gated
clock_tree_synthesis {*}$cts_args -clk_nets $branch_nets
foreach region [$block getRegions] {
  $region setRegionType EXCLUSIVE
}

# A clock of a few registers can be left without a tree, which sign-off
# fails, so such a clock gets one buffer at the centre of its registers
foreach port $::env(CTS_SMALL_CLOCKS) {
  set net [[$block findBTerm $port] getNet]
  set registers {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT" && ![regexp {^(BUF|INV|CLKBUF)} [[[$iterm getInst] getMaster] getName]]} {
      lappend registers $iterm
    }
  }
  if {[llength $registers] == 0} {
    continue
  }
  set x 0
  set y 0
  foreach iterm $registers {
    lassign [centre_of [$iterm getInst]] sink_x sink_y
    incr x $sink_x
    incr y $sink_y
  }
  set x [ord::dbu_to_microns [expr {$x / [llength $registers]}]]
  set y [ord::dbu_to_microns [expr {$y / [llength $registers]}]]
  insert_buffer -buffer_cell $::env(CTS_SMALL_CLOCK_BUFFER) -net [$net getName] -location [list $x $y] \
    -buffer_name ${port}_buffer -net_name ${port}_tree
  utl::info FLW 1003 "Clock $port: [llength $registers] registers behind one new buffer."
}

# Give each macro a clock buffer of its own beside its pins, fed from the
# net above the nearest leaf buffer of its copy. A macro clock pin loads
# 25 fF, so the pins on a leaf net would clock that net's registers late.
set leaves [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^SDF} [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  foreach iterm [$net getITerms] {
    set driver [$iterm getInst]
    if {[$iterm getIoType] eq "OUTPUT" && [regexp {^BUF} [[$driver getMaster] getName]]} {
      dict set leaves [branch_of $inst] $driver 1
    }
  }
}
# Return the nearest leaf buffer of a branch's ungated registers to a point
proc nearest_leaf {leaves branch pin_x pin_y} {
  set best ""
  set nearest ""
  foreach leaf [dict keys [dict get $leaves $branch]] {
    # Skip leaves behind a clock gate, which would gate the macro too
    if {![string match "*_$::env(CTS_CLOCK)_$branch" [$leaf getName]]} {
      continue
    }
    lassign [centre_of $leaf] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set nearest $leaf
    }
  }
  return $nearest
}
set macro_buffer [$db findMaster $::env(CTS_MACRO_BUFFER)]
set macro_pins_by_inst [dict create]
foreach iterm $macro_pins {
  dict lappend macro_pins_by_inst [$iterm getInst] $iterm
}
set index 0
dict for {macro pins} $macro_pins_by_inst {
  set branch [branch_of $macro]
  lassign [[lindex $pins 0] getAvgXY] found pin_x pin_y
  set nearest [nearest_leaf $leaves $branch $pin_x $pin_y]
  if {$nearest eq ""} {
    utl::error FLW 1005 "No ungated leaf of branch $branch for [$macro getName]."
  }
  set parent [[$nearest findITerm A] getNet]
  set buffer [odb::dbInst_create $block $macro_buffer clkbuf_macro_$index]
  set net [odb::dbNet_create $block clknet_macro_$index]
  $net setSigType CLOCK
  $buffer setLocation [expr {$pin_x - [ord::microns_to_dbu $::env(CTS_MACRO_BUFFER_OFFSET)]}] $pin_y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  foreach iterm $pins {
    $iterm connect $net
  }
  utl::info FLW 1004 [format "%s clocks from %s, beside leaf %s." [$macro getName] [$buffer getName] [$nearest getName]]
  incr index
}

# A macro clock gate takes the place of the macro's clock buffer. It drives
# the clock pins of the two halves of one port's bank, and stands west of
# them, midway between, in the gate cell of the tree's threshold voltage.
# That cell loads its clock with 5.9 fF, so the write and the read gate of
# a pair of halves share a clock buffer of their own, west of them, which
# takes its clock from the net above the nearest ungated leaf buffer of
# the copy. On the first layout, the primary's eight gates loaded one net
# of its tree directly, and its registers under that net clocked up to
# 326 ps.
if {[llength $macro_gates] > 0} {
  set gate_master [$db findMaster $::env(CTS_MACRO_GATE_CELL)]
  if {$gate_master eq "NULL"} {
    utl::error FLW 1007 "No cell $::env(CTS_MACRO_GATE_CELL) for the macro clock gates."
  }
}
set offset [ord::microns_to_dbu $::env(CTS_MACRO_BUFFER_OFFSET)]
set gate_groups [dict create]
foreach gate $macro_gates {
  set pins [gated_macro_pins $gate]
  set pin_x 0
  set pin_y 0
  foreach iterm $pins {
    lassign [$iterm getAvgXY] found x y
    incr pin_x $x
    incr pin_y $y
  }
  set pin_x [expr {$pin_x / [llength $pins]}]
  set pin_y [expr {$pin_y / [llength $pins]}]
  $gate swapMaster $gate_master
  $gate setLocation [expr {$pin_x - $offset}] $pin_y
  $gate setPlacementStatus PLACED
  [[$gate findITerm GCLK] getNet] setSigType CLOCK
  set macros [lsort -unique [lmap iterm $pins {[$iterm getInst] getName}]]
  dict lappend gate_groups $macros $gate
}
set gate_buffers {}
dict for {macros gates} $gate_groups {
  set gate [lindex $gates 0]
  set branch [branch_of $gate]
  lassign [$gate getLocation] gate_x gate_y
  set nearest [nearest_leaf $leaves $branch $gate_x $gate_y]
  if {$nearest eq ""} {
    utl::error FLW 1008 "No ungated leaf of branch $branch for [$gate getName]."
  }
  set buffer [odb::dbInst_create $block $macro_buffer clkbuf_macro_$index]
  set net [odb::dbNet_create $block clknet_macro_$index]
  $net setSigType CLOCK
  $buffer setLocation [expr {$gate_x - 2 * $offset}] $gate_y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  foreach gate $gates {
    [$gate findITerm CLK] connect $net
  }
  dict set gate_buffers $buffer $gates
  utl::info FLW 1009 [format "%s clocks %s, beside leaf %s." [$buffer getName] \
    [join [lmap gate $gates {$gate getName}] ", "] [$nearest getName]]
  incr index
}
global_connect

# Put the clock buffers into their copy's region and legalize
source [file join [file dirname [info script]] buffer_regions.tcl]
detailed_placement
estimate_parasitics -placement

# Return the mean latency of a branch's registers at the slow corner, from
# a sample of their clock pins
proc mean_latency {branch} {
  set block [ord::get_db_block]
  set total 0.0
  set count 0
  set step 0
  foreach inst [$block getInsts] {
    if {![regexp {^SDF} [[$inst getMaster] getName]] || [branch_of $inst] ne $branch} {
      continue
    }
    if {[incr step] % 7} {
      continue
    }
    set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "name == CLK"]
    with_output_to_variable text [list report_arrival -scene slow -digits 3 $pin]
    if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      set total [expr {$total + ($early + $late) / 2.0}]
      incr count
    }
  }
  return [expr {$total / $count}]
}

# Take a buffer out, joining its loads to its input net
proc remove_buffer {buffer} {
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $buffer} {
      lappend loads $iterm
    }
  }
  odb::dbInst_destroy $buffer
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbNet_destroy $output
}

# Balance the branches: put buffers in series ahead of each early branch's
# head, one at a time, and keep the count that brings its mean latency
# closest to the latest branch
set means [dict create]
foreach branch $branches {
  dict set means $branch [mean_latency $branch]
}
set latest [tcl::mathfunc::max {*}[dict values $means]]
set delay_master [$db findMaster $::env(CTS_DELAY_BUFFER)]
foreach branch $branches {
  set head [$block findInst ${::env(CTS_CLOCK)}_${branch}_head]
  lassign [$head getLocation] x y
  set added 0
  while {$added < $::env(CTS_MAX_DELAY_BUFFERS)} {
    set gap [expr {$latest - [dict get $means $branch]}]
    if {$gap <= 0} {
      break
    }
    set input [[$head findITerm A] getNet]
    set buffer [odb::dbInst_create $block $delay_master ${::env(CTS_CLOCK)}_${branch}_delay_$added]
    set net [odb::dbNet_create $block ${::env(CTS_CLOCK)}net_${branch}_delay_$added]
    $net setSigType CLOCK
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$head findITerm A] disconnect
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $net
    [$head findITerm A] connect $net
    estimate_parasitics -placement
    set mean [mean_latency $branch]
    if {abs($latest - $mean) >= $gap} {
      remove_buffer $buffer
      estimate_parasitics -placement
      break
    }
    dict set means $branch $mean
    incr added
  }
  utl::info FLW 1005 [format "Branch %s: mean latency %.1f ps after %d delay buffers, latest branch %.1f ps." \
    $branch [dict get $means $branch] $added $latest]
}
global_connect
source [file join [file dirname [info script]] buffer_regions.tcl]
detailed_placement
estimate_parasitics -placement

# Return the mean clock arrival at the slow corner of the macro pins that
# a list of clock gates drives
proc gated_macro_latency {gates} {
  set total 0.0
  set count 0
  foreach gate $gates {
    foreach iterm [gated_macro_pins $gate] {
      set pin [get_pins -of_objects [get_cells [[$iterm getInst] getName]] -filter "name == [[$iterm getMTerm] getName]"]
      with_output_to_variable text [list report_arrival -scene slow -digits 3 $pin]
      if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        set total [expr {$total + ($early + $late) / 2.0}]
        incr count
      }
    }
  }
  if {$count == 0} {
    utl::error FLW 1010 "No clock arrival at the macros of [join [lmap gate $gates {$gate getName}] {, }]."
  }
  return [expr {$total / $count}]
}

# Move each macro gates' clock buffer up its leaf's tree, one buffer at a
# time up to CTS_MACRO_GATE_LEVELS, and keep the tap whose macros clock
# closest to the mean latency of the copy's registers. A leaf near the
# macros can be among the copy's latest, and the buffer, the gate and the
# two macro pins take longer than a leaf buffer.
set copy_means [dict create]
dict for {buffer gates} $gate_buffers {
  set branch [branch_of [lindex $gates 0]]
  if {![dict exists $copy_means $branch]} {
    dict set copy_means $branch [mean_latency $branch]
  }
  set target [dict get $copy_means $branch]
  set clock_pin [$buffer findITerm A]
  set net [$clock_pin getNet]
  set best_net $net
  set best_latency [gated_macro_latency $gates]
  set start_latency $best_latency
  for {set level 1} {$level <= $::env(CTS_MACRO_GATE_LEVELS)} {incr level} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]] || [string match *_head [$driver getName]]} {
      break
    }
    set net [[$driver findITerm A] getNet]
    $clock_pin disconnect
    $clock_pin connect $net
    estimate_parasitics -placement
    set latency [gated_macro_latency $gates]
    if {abs($latency - $target) < abs($best_latency - $target)} {
      set best_net $net
      set best_latency $latency
    }
  }
  $clock_pin disconnect
  $clock_pin connect $best_net
  estimate_parasitics -placement
  utl::info FLW 1011 [format "%s taps %s: macros at %.1f ps, %.1f ps at the leaf's input, registers of %s at %.1f ps." \
    [$buffer getName] [$best_net getName] $best_latency $start_latency $branch $target]
}
report_clock_skew
report_clock_skew -hold

# Count port budgets from the built tree, as sign-off does. The scan
# enable is left free for repair, so that shift paths get their hold
# buffers too.
set ::clock_tree_built 1
source $::env(CTS_SDC_FILE)
unset_case_analysis [get_ports scan_enable]

# The scan enable is constant in functional mode and shifts at 10 ns, so
# its paths need no setup repair at the functional period
set_false_path -setup -from [get_ports scan_enable]
estimate_parasitics -placement

# Where the flow asks for it, buffer the long nets ahead of the repair, so
# that the repair judges the nets as they stay
if {[info exists ::env(CTS_BUFFER_FIRST)] && $::env(CTS_BUFFER_FIRST)} {
  source [file join [file dirname [info script]] repair_regions.tcl]
  estimate_parasitics -placement
}

# Repair setup and hold at both corners. The last gasp is left out,
# because it moves clock arrivals, which the port window bounds.
repair_timing -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) \
  -repair_tns 100 -skip_last_gasp -verbose

# Put the repair buffers into their copy's region and legalize
source [file join [file dirname [info script]] repair_regions.tcl]
check_placement -verbose
estimate_parasitics -placement
report_clock_skew
report_clock_skew -hold
report_worst_slack -max
report_worst_slack -min
report_tns

orfs_write_db $::env(RESULTS_DIR)/4_1_cts.odb
orfs_write_sdc $::env(RESULTS_DIR)/4_cts.sdc
puts "Elapsed time: [clock format [expr {[clock seconds] - $start}] -format %M:%S -gmt 1]"

