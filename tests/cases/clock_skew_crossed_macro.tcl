# Macro clocked from the other copy

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(CASE_SOURCE_DEF)
set block [ord::get_db_block]

# Find a leaf net of the checker's tree
foreach net [$block getNets] {
  if {[string match clknet_leaf_*_clk_checker [$net getName]]} {
    set checker_leaf $net
    break
  }
}

# Move the clock pins of one primary macro onto it
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match u_primary.* [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        $iterm disconnect
        $iterm connect $checker_leaf
      }
    }
    puts "clocked [$inst getName] from [$checker_leaf getName]"
    break
  }
}
write_def $::env(CASE_DEF)
