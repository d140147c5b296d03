# Timing on routed wires

# Extract the routed wires and read them back through SPEF, because the
# extraction alone leaves the timer with pin loads and no wires
proc read_routed_parasitics {spef {keep 0}} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef $spef
  if {!$keep} {
    file delete $spef
  }
}

# Worst slack of a kind (max or min) in ps
proc worst_slack {kind} {
  sta::redirect_string_begin
  report_worst_slack -$kind -digits 2
  set text [sta::redirect_string_end]
  if {![regexp {worst slack \S+ ([-0-9.]+)} $text -> value]} {
    utl::error FLW 1102 "No worst slack in: $text"
  }
  return $value
}
