# Release 1.1 ECO: payload compare, payload injection and spare cells
#
# The change is made on the routed release-1.0 database before filler
# cells. Every start cell keeps its place and master. New cells are placed
# in free sites of their copy's region or of the gap, new flip-flops hang on
# the clock net of a flop of their own domain and join a chain of that
# domain, and only nets with a new or rewired pin are routed again.
#
# Layout repair restructured the logic between registers: it renamed nets,
# removed inverters and hung cells on branches of the opposite polarity. So
# the change reads and changes only pins whose function layout keeps:
# flip-flop D and QN pins, macro outputs and the buffers behind the input
# pins. Every register whose next state the change alters gets a gate in
# front of its D pin.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT) 5_1_grt.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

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

# Return the net behind an input pin's buffer
proc port_net {name} {
  set net [[$::block findBTerm $name] getNet]
  set loads [$net getITerms]
  set buffer [[lindex $loads 0] getInst]
  if {[llength $loads] != 1 || ![regexp {^(BUF|HB)} [[$buffer getMaster] getName]]} {
    utl::error FLW 1304 "Port $name has no lone buffer to tap behind."
  }
  return [pin_net $buffer Y]
}

# Return the net on a register's D pin
proc register_d {name} {
  return [pin_net [find_inst $name] D]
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

# New flip-flops, wired to their clock and scan chain later
set new_flops [dict create]
proc flop {register domain d} {
  # Keep the bit index of a register's name escaped, as the layout keeps
  # every other register name, so that no writer takes it for a bus bit
  set name [string map {[ \\[ ] \\]} $register]
  set inst [odb::dbInst_create $::block [master $::env(ECO_FLOP_CELL)] $name]
  if {$inst eq "NULL"} {
    utl::error FLW 1307 "Instance $name exists already."
  }
  dict set ::added_domain $name $domain
  dict lappend ::new_flops $domain $inst
  [$inst findITerm D] connect $d
  touch $d
  set qn [new_net "eco_[string map {$ _ [ _ ] _ . _} $register]_qn"]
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

proc inv {name domain net {cell INVx2}} {
  return [gate $name [gate_cell $cell] $domain [list A $net]]
}

# Put a gate in front of a register's D pin. The inputs may name the old
# D net as OLD.
proc patch_d {register name cell domain inputs} {
  set d [[find_inst $register] findITerm D]
  set old [$d getNet]
  set inputs [lmap item $inputs {expr {$item eq "OLD" ? $old : $item}}]
  $d disconnect
  touch $old
  set new [gate $name $cell $domain $inputs]
  $d connect $new
  dict set ::anchor $name [list [find_inst $register]]
  return $new
}

# Checker signatures, G+2: fold each bank's half and select the bank read,
# with a bank register of their own beside the issue pipeline's
set checker_signature {}
foreach port {0 1} {
  set bank_qn [flop "u_checker.u_payload_signature.g_read.read_bank_q\[$port\]\$_DFF_P_" checker \
    [register_d "u_checker.u_issue_pipeline.read_bank_q\[$port\]\$_DFF_P_"]]
  set bank [gate eco_checker_sign_bank_$port [gate_cell INVx4] checker [list A $bank_qn]]
  set bank_n [gate eco_checker_sign_bank_n_$port [gate_cell INVx4] checker [list A $bank]]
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
        [list A1 [lindex $folds 1] A2 $bank B1 [lindex $folds 0] B2 $bank_n]]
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

# Records of the primary, G+3 and G+4. The issue-valid registers are tapped
# through an inverter beside them, because their nets already reach far.
set shared_reset_qn [register_qn "shared_rst_n\$_DFF_P_"]
set record_qn {}
for {set index 0} {$index < 32} {incr index} {
  lappend record_qn [flop "u_payload_compare.signature_record\[$index\]\$_DFF_P_" shared \
    [lindex $primary_signature $index]]
}
set valid_2_qn {}
foreach port {0 1} {
  set issued_register "u_primary.u_issue_pipeline.issued_valid\[$port\]\$_SDFF_PP0_"
  set issued [inv eco_compare_issued_$port primary [register_qn $issued_register]]
  dict set anchor eco_compare_issued_$port [list [find_inst $issued_register]]
  set issued_qn [inv eco_compare_issued_n_$port shared $issued]
  set valid_1_qn [flop "u_payload_compare.issued_valid_record_1\[$port\]\$_SDFF_PP0_" shared \
    [gate eco_compare_valid_1_$port [gate_cell NOR2x1] shared [list A $shared_reset_qn B $issued_qn]]]
  lappend valid_2_qn [flop "u_payload_compare.issued_valid_record_2\[$port\]\$_SDFF_PP0_" shared \
    [gate eco_compare_valid_2_$port [gate_cell NOR2x1] shared [list A $shared_reset_qn B $valid_1_qn]]]
}
set index_qn {}
for {set bit 0} {$bit < 14} {incr bit} {
  set payload_bit [expr {$bit < 7 ? $bit : 83 + $bit}]
  set issue_qn [register_qn "u_primary.u_issue_pipeline.issue_payload\[$payload_bit\]\$_DFF_P_"]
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
  set checker_register "u_checker.u_issue_pipeline.issued_valid\[$port\]\$_SDFF_PP0_"
  set checker_valid [inv eco_compare_checker_issued_$port checker [register_qn $checker_register]]
  dict set anchor eco_compare_checker_issued_$port [list [find_inst $checker_register]]
  set checker_valid_qn [inv eco_compare_checker_issued_n_$port shared $checker_valid]
  lappend payload_differ [gate eco_compare_payload_differ_$port [gate_cell NOR3x1] shared \
    [list A $none B [lindex $valid_2_qn $port] C $checker_valid_qn]]
}

# The decision of G+4, from registers: the mismatch bits are the D pins of
# the cause register, and the check is valid when no decision was shown in
# G+1 to G+4 (kill, rollback and the cancel history all 0) outside reset
set mismatch_any [gate eco_compare_mismatch_any [gate_cell OR4x1] shared \
  [list A [register_d "u_rollback_control.divergence_cause\[0\]\$_DFF_P_"] \
    B [register_d "u_rollback_control.divergence_cause\[1\]\$_DFF_P_"] \
    C [register_d "u_rollback_control.divergence_cause\[2\]\$_DFF_P_"] \
    D [register_d "u_rollback_control.divergence_cause\[3\]\$_DFF_P_"]]]
set no_decision [gate eco_compare_no_decision [gate_cell AND5x1] shared \
  [list A [register_qn "u_rollback_control.kill\$_SDFF_PP0_"] \
    B [register_qn "u_rollback_control.rollback\$_SDFF_PP0_"] \
    C [register_qn "u_lockstep_compare.cancel_history\[0\]\$_SDFF_PP0_"] \
    D [register_qn "u_lockstep_compare.cancel_history\[1\]\$_SDFF_PP0_"] \
    E [register_qn "u_lockstep_compare.cancel_history\[2\]\$_SDFF_PP0_"]]]
set check_valid [gate eco_compare_check_valid [gate_cell NOR2x1] shared \
  [list A $shared_reset_qn B [inv eco_compare_no_decision_n shared $no_decision]]]
set any_differ [gate eco_compare_payload_differ [gate_cell OR2x2] shared \
  [list A [lindex $payload_differ 0] B [lindex $payload_differ 1]]]
set none_differ [gate eco_compare_payload_same [gate_cell NOR2x2] shared \
  [list A [lindex $payload_differ 0] B [lindex $payload_differ 1]]]
set payload_fail [gate eco_compare_payload_fail [gate_cell AND2x2] shared [list A $any_differ B $check_valid]]
set failed_once_qn [register_qn "u_lockstep_compare.failed_once\$_DFF_P_"]

# Kill and rollback: a payload difference fails the check too
patch_d "u_rollback_control.kill\$_SDFF_PP0_" eco_decision_kill [gate_cell AO21x1] shared \
  [list A1 $payload_fail A2 $failed_once_qn B OLD]
patch_d "u_rollback_control.rollback\$_SDFF_PP0_" eco_decision_rollback [gate_cell AO21x1] shared \
  [list A1 $payload_fail A2 [inv eco_decision_failed_once shared $failed_once_qn] B OLD]

# Broadcasts: only a check that passes on payloads as well
for {set bit 0} {$bit < 2} {incr bit} {
  patch_d "u_rollback_control.broadcast_valid\[$bit\]\$_SDFF_PP0_" eco_decision_broadcast_valid_$bit \
    [gate_cell AND2x2] shared [list A OLD B $none_differ]
}
for {set bit 0} {$bit < 16} {incr bit} {
  patch_d "u_rollback_control.broadcast_tag\[$bit\]\$_SDFF_PP0_" eco_decision_broadcast_tag_$bit \
    [gate_cell AND2x2] shared [list A OLD B $none_differ]
}

# Cause bit 1: issued tags or payload differ
patch_d "u_rollback_control.divergence_cause\[1\]\$_DFF_P_" eco_decision_cause_1 [gate_cell OR2x2] shared \
  [list A OLD B $any_differ]

# ROB index. Alongside any other failure the tag compare's index stands. A
# payload difference alone names the primary's index on the lowest port
# whose payload differs.
set no_other [inv eco_decision_index_no_other shared $mismatch_any]
set port_0 [gate eco_decision_index_port_0 [gate_cell AND3x1] shared \
  [list A [lindex $payload_differ 0] B $check_valid C $no_other]]
set port_1 [gate eco_decision_index_port_1 [gate_cell AND4x1] shared \
  [list A [lindex $payload_differ 1] B $check_valid C $no_other \
    D [inv eco_decision_index_port_0_n shared [lindex $payload_differ 0]]]]
for {set bit 0} {$bit < 7} {incr bit} {
  set primary_0 [inv eco_decision_index_0_$bit shared [lindex $index_qn $bit]]
  set primary_1 [inv eco_decision_index_1_$bit shared [lindex $index_qn [expr {7 + $bit}]]]
  patch_d "u_rollback_control.rob_index\[$bit\]\$_SDFF_PP0_" eco_decision_rob_index_$bit [gate_cell AO222x2] shared \
    [list A1 $port_0 A2 $primary_0 B1 $mismatch_any B2 OLD C1 $port_1 C2 $primary_1]
}

# A copy of the primary's beat transfer, formed from the dispatch pins and
# registers. Layout repair buffered the original into a tree whose branches
# arrive too late to gate the injection. The injection's nets reach both
# lane registers, about 140 um apart, so their drivers are strong.
set ready_qn [register_qn "dispatch_ready\$_SDFF_PP0_"]
set rollback_qn [register_qn "u_rollback_control.rollback\$_SDFF_PP0_"]
set discard_qn [register_qn "discard\$_SDFFE_PP0P_"]
set beat_pins [gate eco_primary_inject_beat_pins [gate_cell NOR2x1] primary \
  [list A $ready_qn B [port_net dispatch_packet]]]
set beat_kept [gate eco_primary_inject_beat_kept [gate_cell AND4x1] primary \
  [list A [port_net dispatch_valid] B [port_net rst_n] C $rollback_qn D $discard_qn]]
set primary_transfer [gate eco_primary_inject_transfer [gate_cell AND2x6] primary \
  [list A $beat_pins B $beat_kept]]

# An INJECT write with the payload target is held under address 13 (bit 3
# set on the way into the address register), so that the tag injection's
# decode never sees it
set payload_bit [lmap bit {0 1 2 4 5 6 7 35} {port_net "dispatch_payload\[$bit\]"}]
lassign $payload_bit opcode_0 opcode_1 opcode_2 address_0 address_1 address_2 address_3 target
set packet_pins [gate eco_config_inject_packet [gate_cell AND4x1] shared \
  [list A [port_net dispatch_valid] B [port_net dispatch_packet] C [port_net rst_n] \
    D [inv eco_config_inject_ready shared $ready_qn]]]
set write_opcode [gate eco_config_inject_write [gate_cell AND3x1] shared \
  [list A $opcode_1 B [gate eco_config_inject_opcode [gate_cell NOR2x1] shared [list A $opcode_0 B $opcode_2]] \
    C $target]]
set inject_address [gate eco_config_inject_address [gate_cell AND3x1] shared \
  [list A $address_0 B $address_2 C [gate eco_config_inject_address_n [gate_cell NOR2x1] shared \
    [list A $address_1 B $address_3]]]]
patch_d "u_config_registers.address\[3\]\$_DFFE_PP_" eco_config_inject_held [gate_cell AO31x2] shared \
  [list A1 $packet_pins A2 $write_opcode A3 $inject_address B OLD]

# Payload injection strobes, cycle c+1: a WRITE held under address 13
set address_qn [lmap bit {0 1 2 3} {register_qn "u_config_registers.address\[$bit\]\$_DFFE_PP_"}]
set opcode_qn [lmap bit {0 1 2} {register_qn "u_config_registers.opcode\[$bit\]\$_DFFE_PP_"}]
set opcode_write [gate eco_config_payload_opcode [gate_cell AND3x1] shared \
  [list A [inv eco_config_payload_opcode_1 shared [lindex $opcode_qn 1]] B [lindex $opcode_qn 0] C [lindex $opcode_qn 2]]]
set address_held [gate eco_config_payload_address [gate_cell NOR3x1] shared \
  [list A [lindex $address_qn 0] B [lindex $address_qn 2] C [lindex $address_qn 3]]]
set payload_write [gate eco_config_payload_write [gate_cell AND4x1] shared \
  [list A [inv eco_config_payload_valid shared [register_qn "u_config_registers.packet_valid\$_SDFF_PP0_"]] \
    B $opcode_write C $address_held D [lindex $address_qn 1]]]
set copy_qn [register_qn "u_config_registers.data\[0\]\$_DFFE_PP_"]
set primary_strobe [gate eco_config_payload_primary [gate_cell AND2x2] shared [list A $payload_write B $copy_qn]]
set checker_strobe [gate eco_config_payload_checker [gate_cell AND2x2] shared \
  [list A $payload_write B [inv eco_config_payload_copy shared $copy_qn]]]

# The checker sees the dispatch fields and strobes through its delay line.
# Stage 1 holds strobe bit b in strobe_stage[9 + b] and data bit b in
# data_stage[292 + b], in the order in which the copy packs them.
proc delayed {kind bit} {
  set size [dict get {strobe 9 data 292} $kind]
  set qn [register_qn "u_checker.g_lag.${kind}_stage\[[expr {$size + $bit}]\]\$_[expr {$kind eq "strobe" ? "SDFF_PP0" : "DFF_P"}]_"]
  return [inv eco_checker_inject_${kind}_$bit checker $qn INVx8]
}

# The checker delays its payload strobe by two cycles itself, with reset
set checker_reset [register_qn "u_checker.reset_n_q\$_DFF_P_"]
set stage_0_qn [flop "u_checker.u_payload_inject.g_lag.valid_stage\[0\]\$_SDFF_PP0_" checker \
  [gate eco_checker_inject_stage_0 [gate_cell NOR2x1] checker \
    [list A $checker_reset B [inv eco_checker_inject_strobe_n checker $checker_strobe]]]]
set stage_1_qn [flop "u_checker.u_payload_inject.g_lag.valid_stage\[1\]\$_SDFF_PP0_" checker \
  [gate eco_checker_inject_stage_1 [gate_cell NOR2x1] checker [list A $checker_reset B $stage_0_qn]]]

set copy_inputs [dict create \
  primary [dict create valid $primary_strobe \
    port [inv eco_primary_inject_port primary [register_qn "u_config_registers.data\[1\]\$_DFFE_PP_"]] \
    transfer $primary_transfer \
    lane_valid [list [port_net "dispatch_lane_valid\[0\]"] [port_net "dispatch_lane_valid\[1\]"]] \
    lane_port [list [port_net "dispatch_port\[0\]"] [port_net "dispatch_port\[1\]"]]] \
  checker [dict create valid [inv eco_checker_inject_valid checker $stage_1_qn] port [delayed data 1] \
    transfer [delayed strobe 8] lane_valid [list [delayed data 290] [delayed data 291]] \
    lane_port [list [delayed data 288] [delayed data 289]]]]

# Payload injection of each copy
foreach copy {primary checker} {
  set prefix u_$copy.u_payload_inject
  set reset [register_qn "u_$copy.reset_n_q\$_DFF_P_"]
  set inputs [dict get $copy_inputs $copy]
  set valid [dict get $inputs valid]
  set transfer [dict get $inputs transfer]

  # Armed state and port, connected to their next state below
  set armed_d [new_net eco_${copy}_inject_armed_d]
  set port_d [new_net eco_${copy}_inject_port_d]
  set armed_qn [flop "$prefix.armed\$_SDFFE_PP0P_" $copy $armed_d]
  set port_qn [flop "$prefix.armed_port\$_DFFE_PP_" $copy $port_d]
  set armed [gate eco_${copy}_inject_armed [gate_cell INVx8] $copy [list A $armed_qn]]

  # Pick the first lane of the next beat bound to the armed port
  set bound {}
  foreach lane {0 1} {
    set same [gate eco_${copy}_inject_same_$lane [gate_cell XOR2x1] $copy \
      [list A [lindex [dict get $inputs lane_port] $lane] B $port_qn]]
    lappend bound [gate eco_${copy}_inject_bound_$lane [gate_cell AND2x6] $copy \
      [list A [lindex [dict get $inputs lane_valid] $lane] B $same]]
  }
  set flip_0 [gate eco_${copy}_inject_flip_0 [gate_cell AND3x1] $copy \
    [list A $armed B $transfer C [lindex $bound 0]]]
  set flip_1 [gate eco_${copy}_inject_flip_1 [gate_cell AND4x1] $copy \
    [list A $armed B $transfer C [lindex $bound 1] D [gate eco_${copy}_inject_bound_0_n [gate_cell INVx2] $copy \
      [list A [lindex $bound 0]]]]]

  # Next state: set on a write, clear once fired or on reset. The beat
  # transfer comes late from the dispatch pins, so it enters last.
  set any_bound [gate eco_${copy}_inject_any_bound [gate_cell OR2x2] $copy [list A [lindex $bound 0] B [lindex $bound 1]]]
  set idle [gate eco_${copy}_inject_idle [gate_cell NOR2x1] $copy [list A $armed_qn B $any_bound]]
  set early [gate eco_${copy}_inject_early [gate_cell OR2x2] $copy [list A $valid B $idle]]
  set keep_n [gate eco_${copy}_inject_keep_n [gate_cell AOI21x1] $copy \
    [list A1 $armed A2 [inv eco_${copy}_inject_transfer_n $copy $transfer] B $early]]
  set inst [odb::dbInst_create $block [master [gate_cell NOR2x1]] eco_${copy}_inject_armed_next]
  dict set added_domain eco_${copy}_inject_armed_next $copy
  foreach {pin net} [list A $reset B $keep_n Y $armed_d] {
    [$inst findITerm $pin] connect $net
    touch $net
  }
  set inst [odb::dbInst_create $block [master [gate_cell AO22x1]] eco_${copy}_inject_port_next]
  dict set added_domain eco_${copy}_inject_port_next $copy
  foreach {pin net} [list A1 $valid A2 [dict get $inputs port] \
      B1 [inv eco_${copy}_inject_valid_n $copy $valid] B2 [inv eco_${copy}_inject_port_now $copy $port_qn] \
      Y $port_d] {
    [$inst findITerm $pin] connect $net
    touch $net
  }

  # Keep the injection's cells together, by the buffer of the port bits for
  # the primary and by the delayed strobe for the checker, where their
  # inputs arrive
  if {$copy eq "primary"} {
    set centre [driver_of [port_net "dispatch_port\[0\]"]]
  } else {
    set centre [find_inst "u_checker.g_lag.strobe_stage\[11\]\$_SDFF_PP0_"]
  }
  dict for {name domain} $added_domain {
    if {[string match eco_${copy}_inject_* $name] || [string match "$prefix.*" $name]} {
      dict set anchor $name [list $centre]
    }
  }

  # Invert payload bit 44 of the chosen lane on its way into the lane
  # register. The flip implies a transfer, so the register's hold path is
  # never changed.
  foreach lane {0 1} flip [list $flip_0 $flip_1] {
    set register "u_$copy.lane_payload\[[expr {90 * $lane + 44}]\]\$_DFFE_PP_"
    patch_d $register eco_${copy}_inject_payload_$lane [gate_cell XOR2x2] $copy [list A OLD B $flip]
    dict set anchor eco_${copy}_inject_flip_$lane [list [find_inst $register]]
    if {$lane == 1} {
      dict set anchor eco_${copy}_inject_bound_0_n [list [find_inst $register]]
    }
  }
}

set logic_cells [dict size $added_domain]
utl::info FLW 1310 "$logic_cells logic cells added, [llength [dict get $new_flops shared]] shared and\
  [expr {[llength [dict get $new_flops primary]] + [llength [dict get $new_flops checker]]}] copy flip-flops among them."

source [file join [file dirname [info script]] eco_place.tcl]
