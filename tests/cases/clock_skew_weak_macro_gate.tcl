# Macro clock gate of the wrapper's own strength

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(CASE_SOURCE_DEF)
set block [ord::get_db_block]

# Give one primary macro clock gate the weakest gate cell, which drives its
# two macro pins about 150 ps late
set weak [[ord::get_db] findMaster ICGx1_ASAP7_75t_R]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [string match u_primary.u_payload_store.* [$inst getName]]} {
    $inst swapMaster $weak
    puts "gave [$inst getName] the cell [$weak getName]"
    break
  }
}
write_def $::env(CASE_DEF)
