# Release 1.1 ECO: payload compare, payload injection and spare cells
#
# The change is made on the routed release-1.0 database before filler
# cells. Every start cell keeps its place and master. New cells are placed
# in free sites of their copy's region or of the gap, new flip-flops hang on
# the clock net of a flop of their own domain and join a chain of that
# domain, and only nets with a new or rewired pin are routed again.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT) 5_1_grt.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
source $::env(ECO_BOUNDARY)

# Record the start cells, and lock them
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getPlacementStatus] [[$inst getMaster] getName]]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
global_route -start_incremental

# Cell masters of the change
set logic_vt $::env(ECO_LOGIC_VT)
proc master {name} {
  set found [$::db findMaster $name]
  if {$found eq "NULL"} {
    utl::error FLW 1300 "No cell $name in the libraries."
  }
  return $found
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    utl::error FLW 1301 "No instance $name in the start database."
  }
  return $inst
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 1302 "[$inst getName] has no pin $pin."
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    utl::error FLW 1303 "[$inst getName]/$pin is not connected."
  }
  return $net
}

# Return the net of a register's inverted output
proc register_qn {name} {
  return [pin_net [find_inst $name] QN]
}

# Return the net of a boundary signal: the net of its driver, or of its
# name where layout repair replaced the driver. A port is taken behind its
# buffer.
proc boundary {key} {
  lassign [dict get $::eco_boundary $key driver] name pin
  if {$name ne "port"} {
    set driver [$::block findInst $name]
    if {$driver ne "NULL"} {
      return [pin_net $driver $pin]
    }
    set net [$::block findNet [dict get $::eco_boundary $key net]]
    if {$net ne "NULL"} {
      utl::info FLW 1309 "$key: driver $name was replaced in layout; the net [$net getName] is taken."
      return $net
    }
    foreach reader [dict get $::eco_boundary $key readers] {
      lassign $reader reader_name reader_pin
      set inst [$::block findInst $reader_name]
      if {$inst eq "NULL"} {
        set inst [$::block findInst [string map {[ \\[ ] \\]} $reader_name]]
      }
      if {$inst ne "NULL"} {
        utl::info FLW 1311 "$key: driver $name was replaced in layout; the net at $reader_name/$reader_pin is taken."
        return [pin_net $inst $reader_pin]
      }
    }
    utl::error FLW 1312 "$key: neither its driver, its net nor a reader is in the start database."
  }
  set net [[$::block findBTerm $pin] getNet]
  set loads [$net getITerms]
  set buffer [[lindex $loads 0] getInst]
  if {[llength $loads] != 1 || ![string match BUF* [[$buffer getMaster] getName]]} {
    utl::error FLW 1304 "Port $pin has no lone buffer to tap behind."
  }
  return [pin_net $buffer Y]
}

# Domain of each new cell: primary, checker or shared. A cell that feeds
# moved readers, or one register, is placed by them.
set added_domain [dict create]
set anchor [dict create]
set touched [dict create]
proc touch {net} {
  dict set ::touched [$net getName] $net
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  if {$net eq "NULL"} {
    utl::error FLW 1305 "Net $name exists already."
  }
  $net setSigType SIGNAL
  return $net
}

# Create a cell, connect its inputs, and give its output a new net
proc gate {name cell domain inputs {output Y}} {
  set inst [odb::dbInst_create $::block [master $cell] $name]
  if {$inst eq "NULL"} {
    utl::error FLW 1306 "Instance $name exists already."
  }
  dict set ::added_domain $name $domain
  foreach {pin net} $inputs {
    [$inst findITerm $pin] connect $net
    touch $net
  }
  set out [new_net "${name}_y"]
  [$inst findITerm $output] connect $out
  touch $out
  return $out
}

proc gate_cell {kind} {
  return "${kind}_ASAP7_75t_$::logic_vt"
}

# Fold a list of nets into one with two-input exclusive ORs, the last one
# an XNOR when the result must be inverted
proc fold {prefix domain nets invert} {
  set level 0
  while {[llength $nets] > 1} {
    set next {}
    set last [expr {[llength $nets] <= 2}]
    for {set index 0} {$index + 1 < [llength $nets]} {incr index 2} {
      set kind [expr {$last && $invert ? "XNOR2x1" : "XOR2x1"}]
      lappend next [gate "${prefix}_x${level}_$index" [gate_cell $kind] $domain \
        [list A [lindex $nets $index] B [lindex $nets [expr {$index + 1}]]]]
    }
    if {[llength $nets] % 2} {
      lappend next [lindex $nets end]
    }
    set nets $next
    incr level
  }
  return [lindex $nets 0]
}

# Move the readers of a boundary signal to a new net, except the cells of
# the change. Layout repair may have replaced the driver or some readers, so
# the readers are taken from the database: the netlist's readers, and cells
# that layout added on the same net. A netlist cell that the netlist does
# not list as a reader stays.
proc rewire {key net} {
  set listed [dict create]
  foreach reader [dict get $::eco_boundary $key readers] {
    dict set listed [string map {\\ {}} [lindex $reader 0]] 1
  }
  lassign [dict get $::eco_boundary $key driver] name pin
  set driver [$::block findInst $name]
  if {$driver ne "NULL"} {
    set nets [list [pin_net $driver $pin]]
  } else {
    set nets {}
    foreach reader [dict get $::eco_boundary $key readers] {
      set inst [$::block findInst [lindex $reader 0]]
      if {$inst eq "NULL"} {
        set inst [$::block findInst [string map {[ \\[ ] \\]} [lindex $reader 0]]]
      }
      if {$inst ne "NULL"} {
        set reader_net [pin_net $inst [lindex $reader 1]]
        if {[lsearch -exact $nets $reader_net] < 0} {
          lappend nets $reader_net
        }
      }
    }
    if {[llength $nets] == 0} {
      utl::error FLW 1314 "$key: neither the driver nor a reader of the net to rewire is in the start database."
    }
    utl::info FLW 1315 "$key: driver $name was replaced in layout; the readers' nets are taken."
  }
  set moved 0
  set readers {}
  foreach old $nets {
    foreach iterm [$old getITerms] {
      set inst [$iterm getInst]
      set inst_name [string map {\\ {}} [$inst getName]]
      if {[$iterm isOutputSignal] || [dict exists $::added_domain [$inst getName]]} {
        continue
      }
      if {![dict exists $listed $inst_name] && [regexp {(^|\.)_\d+_$|\$_} $inst_name]} {
        utl::warn FLW 1316 "$key: netlist cell $inst_name on [$old getName] is not a listed reader and stays."
        continue
      }
      $iterm disconnect
      $iterm connect $net
      lappend readers $inst
      incr moved
    }
    touch $old
  }
  touch $net
  set driver_name ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver_name [[$iterm getInst] getName]
    }
  }
  dict set ::anchor $driver_name $readers
  utl::info FLW 1313 "$key: $moved readers moved to [$net getName]."
}

# New flip-flops, wired to their clock and scan chain later
set new_flops [dict create]
proc flop {name domain d} {
  set inst [odb::dbInst_create $::block [master $::env(ECO_FLOP_CELL)] $name]
  if {$inst eq "NULL"} {
    utl::error FLW 1307 "Instance $name exists already."
  }
  dict set ::added_domain $name $domain
  dict lappend ::new_flops $domain $inst
  [$inst findITerm D] connect $d
  touch $d
  set qn [new_net "eco_[string map {$ _} $name]_qn"]
  [$inst findITerm QN] connect $qn
  return $qn
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  utl::error FLW 1317 "Net [$net getName] has no driver."
}

proc inv {name domain net} {
  return [gate $name [gate_cell INVx1] $domain [list A $net]]
}

# Checker signatures, G+2: fold each bank's half and select the bank read
set checker_signature {}
foreach port {0 1} {
  set bank_qn [register_qn "u_checker.u_issue_pipeline.read_bank_q\[$port\]\$_DFF_P_"]
  set bank [gate eco_checker_sign_bank_$port [gate_cell INVx2] checker [list A $bank_qn]]
  foreach half {0 1} {
    for {set bit 0} {$bit < 8} {incr bit} {
      set folds {}
      foreach memory_bank {0 1} {
        set macro [find_inst "u_checker.u_payload_store.g_bank\[$memory_bank\].g_half\[$half\].g_port\[$port\].u_payload_ram.u_macro"]
        set nets {}
        for {set index $bit} {$index < 45} {incr index 8} {
          lappend nets [pin_net $macro "rdata_out\[$index\]"]
        }
        lappend folds [fold eco_checker_sign_${port}_${half}_${bit}_$memory_bank checker $nets 0]
      }
      lappend checker_signature [gate eco_checker_sign_${port}_${half}_${bit} [gate_cell AO22x1] checker \
        [list A1 [lindex $folds 1] A2 $bank B1 [lindex $folds 0] B2 $bank_qn]]
    }
  }
}

# Primary signatures, G+3: fold the issue registers. Each register gives
# its inverted output, so the folds of five bits end in an XNOR.
set primary_signature {}
foreach port {0 1} {
  foreach half {0 1} {
    for {set bit 0} {$bit < 8} {incr bit} {
      set nets {}
      for {set index $bit} {$index < 45} {incr index 8} {
        set payload_bit [expr {90 * $port + 45 * $half + $index}]
        lappend nets [register_qn "u_primary.u_issue_pipeline.issue_payload\[$payload_bit\]\$_DFF_P_"]
      }
      lappend primary_signature [fold eco_primary_sign_${port}_${half}_$bit primary $nets \
        [expr {[llength $nets] % 2}]]
    }
  }
}

# Records of the primary, G+3 and G+4
set shared_reset_qn [register_qn "shared_rst_n\$_DFF_P_"]
set record_qn {}
for {set index 0} {$index < 32} {incr index} {
  lappend record_qn [flop "u_payload_compare.signature_record\[$index\]\$_DFF_P_" shared \
    [lindex $primary_signature $index]]
}
set valid_2_qn {}
foreach port {0 1} {
  set issued_qn [register_qn "u_primary.u_issue_pipeline.issued_valid\[$port\]\$_SDFF_PP0_"]
  set valid_1_qn [flop "u_payload_compare.issued_valid_record_1\[$port\]\$_SDFF_PP0_" shared \
    [gate eco_compare_valid_1_$port [gate_cell NOR2x1] shared [list A $shared_reset_qn B $issued_qn]]]
  lappend valid_2_qn [flop "u_payload_compare.issued_valid_record_2\[$port\]\$_SDFF_PP0_" shared \
    [gate eco_compare_valid_2_$port [gate_cell NOR2x1] shared [list A $shared_reset_qn B $valid_1_qn]]]
}
set parity_1_qn [flop "u_payload_compare.parity_record_1\$_DFF_P_" shared [boundary primary_parity_error]]
set parity_2_qn [flop "u_payload_compare.parity_record_2\$_DFF_P_" shared \
  [inv eco_compare_parity_2 shared $parity_1_qn]]
set index_qn {}
for {set bit 0} {$bit < 7} {incr bit} {
  set issue_qn [register_qn "u_primary.u_issue_pipeline.issue_payload\[$bit\]\$_DFF_P_"]
  lappend index_qn [flop "u_payload_compare.rob_index_record\[$bit\]\$_DFF_P_" shared \
    [inv eco_compare_index_d_$bit shared $issue_qn]]
}

# Compare where both copies issued, G+4. A record's inverted output and the
# checker's bit give their difference in an XNOR.
set payload_differ {}
foreach port {0 1} {
  set groups {}
  for {set group 0} {$group < 4} {incr group} {
    set inputs {}
    foreach pin {A B C D} offset {0 1 2 3} {
      set index [expr {16 * $port + 4 * $group + $offset}]
      lappend inputs $pin [gate eco_compare_differ_$index [gate_cell XNOR2x1] shared \
        [list A [lindex $record_qn $index] B [lindex $checker_signature $index]]]
    }
    lappend groups [gate eco_compare_any_${port}_$group [gate_cell OR4x1] shared $inputs]
  }
  set none [inv eco_compare_none_$port shared [gate eco_compare_any_$port [gate_cell OR4x1] shared \
    [list A [lindex $groups 0] B [lindex $groups 1] C [lindex $groups 2] D [lindex $groups 3]]]]
  set checker_valid_qn [register_qn "u_checker.u_issue_pipeline.issued_valid\[$port\]\$_SDFF_PP0_"]
  lappend payload_differ [gate eco_compare_payload_differ_$port [gate_cell NOR3x1] shared \
    [list A $none B [lindex $valid_2_qn $port] C $checker_valid_qn]]
}

# Tags or payload differ, into the decision and the cause
set differ [gate eco_compare_tags_or_payload [gate_cell OR3x2] shared \
  [list A [boundary tags_differ] B [lindex $payload_differ 0] C [lindex $payload_differ 1]]]
rewire tags_differ $differ

# ROB index of a payload difference on port 0
set checker_parity [boundary checker_parity_error]
set from_checker [gate eco_compare_from_checker [gate_cell NOR2x1] shared \
  [list A $parity_2_qn B $checker_parity]]
set from_primary [gate eco_compare_from_primary [gate_cell OR2x2] shared \
  [list A $parity_2_qn B $checker_parity]]
set other_port [inv eco_compare_other_port shared [lindex $payload_differ 0]]
for {set bit 0} {$bit < 7} {incr bit} {
  set primary_index [inv eco_compare_index_$bit shared [lindex $index_qn $bit]]
  set port_index [gate eco_compare_port_index_$bit [gate_cell AO22x1] shared \
    [list A1 [boundary checker_rob_index_$bit] A2 $from_checker B1 $primary_index B2 $from_primary]]
  set key tags_rob_index_$bit
  set index [gate eco_compare_rob_index_$bit [gate_cell AO22x2] shared \
    [list A1 $port_index A2 [lindex $payload_differ 0] B1 [boundary $key] B2 $other_port]]
  rewire $key $index
}

# A copy of the primary's beat transfer, formed from the dispatch pins and
# registers. Layout repair buffered the original into a tree whose branches
# arrive too late to gate the injection.
set ready_qn [register_qn "dispatch_ready\$_SDFF_PP0_"]
set rollback_qn [register_qn "u_rollback_control.rollback\$_SDFF_PP0_"]
set discard_qn [register_qn "discard\$_SDFFE_PP0P_"]
set beat_pins [gate eco_primary_inject_beat_pins [gate_cell NOR2x1] primary \
  [list A $ready_qn B [boundary dispatch_packet]]]
set beat_kept [gate eco_primary_inject_beat_kept [gate_cell AND4x1] primary \
  [list A [boundary dispatch_valid] B [boundary reset_pin] C $rollback_qn D $discard_qn]]
set primary_transfer [gate eco_primary_inject_transfer [gate_cell AND2x2] primary \
  [list A $beat_pins B $beat_kept]]

# Payload injection of each copy
foreach copy {primary checker} {
  set prefix u_$copy.u_payload_inject
  set reset [register_qn "u_$copy.reset_n_q\$_DFF_P_"]
  set valid [boundary ${copy}_inject_valid]
  set target [boundary ${copy}_inject_target]
  if {$copy eq "primary"} {
    set transfer $primary_transfer
  } else {
    set transfer [boundary checker_beat_transfer]
  }

  # Pass tag injections on, arm on payload injections
  set tag_valid [gate eco_${copy}_inject_tag_valid [gate_cell AND2x2] $copy \
    [list A $valid B [inv eco_${copy}_inject_target_n $copy $target]]]
  rewire ${copy}_inject_valid $tag_valid
  set arm [gate eco_${copy}_inject_arm [gate_cell AND2x2] $copy [list A $valid B $target]]

  # Armed state and port, connected to their next state below
  set armed_d [new_net eco_${copy}_inject_armed_d]
  set port_d [new_net eco_${copy}_inject_port_d]
  set armed_qn [flop "$prefix.armed\$_SDFFE_PP0P_" $copy $armed_d]
  set port_qn [flop "$prefix.armed_port\$_DFFE_PP_" $copy $port_d]
  set armed [gate eco_${copy}_inject_armed [gate_cell INVx3] $copy [list A $armed_qn]]

  # Pick the first lane of the next beat bound to the armed port
  set bound {}
  foreach lane {0 1} {
    if {$copy eq "primary"} {
      set lane_port [boundary primary_lane_port_$lane]
    } else {
      set stage_bit [expr {292 + 288 + $lane}]
      set lane_port [inv eco_checker_inject_lane_port_$lane checker \
        [register_qn "u_checker.g_lag.data_stage\[$stage_bit\]\$_DFF_P_"]]
    }
    set same [gate eco_${copy}_inject_same_$lane [gate_cell XOR2x1] $copy [list A $lane_port B $port_qn]]
    lappend bound [gate eco_${copy}_inject_bound_$lane [gate_cell AND2x4] $copy \
      [list A [boundary ${copy}_lane_valid_$lane] B $same]]
  }
  set flip_0 [gate eco_${copy}_inject_flip_0 [gate_cell AND3x1] $copy \
    [list A $armed B $transfer C [lindex $bound 0]]]
  set flip_1 [gate eco_${copy}_inject_flip_1 [gate_cell AND4x1] $copy \
    [list A $armed B $transfer C [lindex $bound 1] D [gate eco_${copy}_inject_bound_0_n [gate_cell INVx2] $copy \
      [list A [lindex $bound 0]]]]]

  # Next state: set on arm, clear once fired or on reset. The beat transfer
  # comes late from the dispatch pins, so it enters last.
  set any_bound [gate eco_${copy}_inject_any_bound [gate_cell OR2x2] $copy [list A [lindex $bound 0] B [lindex $bound 1]]]
  set idle [gate eco_${copy}_inject_idle [gate_cell NOR2x1] $copy [list A $armed_qn B $any_bound]]
  set early [gate eco_${copy}_inject_early [gate_cell OR2x2] $copy [list A $arm B $idle]]
  set keep_n [gate eco_${copy}_inject_keep_n [gate_cell AOI21x1] $copy \
    [list A1 $armed A2 [inv eco_${copy}_inject_transfer_n $copy $transfer] B $early]]
  set inst [odb::dbInst_create $block [master [gate_cell NOR2x1]] eco_${copy}_inject_armed_next]
  dict set added_domain eco_${copy}_inject_armed_next $copy
  [$inst findITerm A] connect $reset
  [$inst findITerm B] connect $keep_n
  [$inst findITerm Y] connect $armed_d
  touch $reset
  set port_now [inv eco_${copy}_inject_port_now $copy $port_qn]
  set inst [odb::dbInst_create $block [master [gate_cell AO22x1]] eco_${copy}_inject_port_next]
  dict set added_domain eco_${copy}_inject_port_next $copy
  foreach {pin net} [list A1 $arm A2 [boundary ${copy}_inject_port] \
      B1 [inv eco_${copy}_inject_arm_n $copy $arm] B2 $port_now Y $port_d] {
    [$inst findITerm $pin] connect $net
    touch $net
  }

  # Keep the injection's cells together, by the driver of the port bits for
  # the primary and of the delayed strobe for the checker, where their
  # inputs arrive
  if {$copy eq "primary"} {
    set centre [driver_of [boundary primary_lane_port_0]]
  } else {
    set centre [driver_of $valid]
  }
  dict for {name domain} $added_domain {
    if {[string match eco_${copy}_inject_* $name] || [string match $prefix.* $name]} {
      dict set anchor $name [list $centre]
    }
  }

  # Invert payload bit 44 of the chosen lane on its way into the lane register
  foreach lane {0 1} flip [list $flip_0 $flip_1] {
    set register [find_inst "u_$copy.lane_payload\[[expr {90 * $lane + 44}]\]\$_DFFE_PP_"]
    set d [$register findITerm D]
    set old [$d getNet]
    $d disconnect
    set flipped [gate eco_${copy}_inject_payload_$lane [gate_cell XOR2x2] $copy [list A $old B $flip]]
    $d connect $flipped
    dict set anchor eco_${copy}_inject_payload_$lane [list $register]
    dict set anchor eco_${copy}_inject_flip_$lane [list $register]
    if {$lane == 1} {
      dict set anchor eco_${copy}_inject_bound_0_n [list $register]
    }
  }
}

set logic_cells [dict size $added_domain]
utl::info FLW 1310 "$logic_cells logic cells added, [llength [dict get $new_flops shared]] shared and\
  [expr {[llength [dict get $new_flops primary]] + [llength [dict get $new_flops checker]]}] copy flip-flops among them."

source [file join [file dirname [info script]] eco_place.tcl]
