# Placed design guards

source $::env(SCRIPTS_DIR)/load.tcl
load_design [file tail $::env(CHECK_ODB)] [file tail $::env(CHECK_SDC)]

set failures {}

# Read the block's own constraints again, so that a name that matches
# nothing shows as a warning in this log, which the make recipe counts
puts "reading $::env(CHECK_CONSTRAINTS)"
read_sdc $::env(CHECK_CONSTRAINTS)

# Check that every endpoint is constrained and clocked
puts "checking constraints"
if {![check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks]} {
  lappend failures constraints
}

# Check that every instance, macros included, is placed legally
puts "checking placement"
if {[catch {check_placement -verbose} message]} {
  puts $message
  lappend failures placement
}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock] && ![$inst isFixed]} {
    puts "macro [$inst getName] is not fixed"
    lappend failures macro
  }
}

# Check that both supplies reach every cell
puts "checking supplies"
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    puts $message
    lappend failures supply_$net
  }
}
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "supply pin [$inst getName]/[$mterm getName] is unconnected"
      lappend failures supply_pin
    }
  }
}

if {[llength $failures] > 0} {
  puts "CHECK FAIL [lsort -unique $failures]"
  exit 1
}
puts "CHECK PASS"
