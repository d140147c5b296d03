# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]

# Find the library cell of a given name in any loaded Vt
proc find_master_like {pattern} {
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[string match $pattern [$master getName]]} {
        return $master
      }
    }
  }
  utl::error FLW 941 "No library cell matches $pattern."
}

set scan_enable [[$block findBTerm scan_enable] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_enable]
  [$block findBTerm scan_enable] connect $scan_enable
}

# Tie every scan input low until the chains are stitched
set tie [odb::dbInst_create $block [find_master_like TIELOx1_ASAP7_75t_*] scan_si_tie]
set tie_net [odb::dbNet_create $block scan_si_tie]
[$tie findITerm L] connect $tie_net

# Swap each flop for the scan flop of the same drive and Vt. Both have only
# QN, so the stored polarity is unchanged.
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9]+)_(ASAP7_75t_.*)$} $name -> drive suffix]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_$suffix]
  if {$scan_master eq "NULL"} {
    utl::error FLW 942 "$name has no scan twin."
  }
  set inst_name [$inst getName]
  set group [$inst getGroup]
  set scan_inst [odb::dbInst_create $block $scan_master "${inst_name}_scan"]
  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  [$scan_inst findITerm SI] connect $tie_net
  odb::dbInst_destroy $inst
  $scan_inst rename $inst_name
  if {$group ne "NULL"} {
    $group addInst $scan_inst
  }
  incr swapped
}

# Flops that have no scan twin would break the chains
set left_over 0
foreach inst [$block getInsts] {
  if {[regexp {^(DFF|ASYNC)} [[$inst getMaster] getName]]} {
    utl::warn FLW 943 "[$inst getName] ([[$inst getMaster] getName]) has no scan twin and stays off the chains."
    incr left_over
  }
}
global_connect
utl::info FLW 944 "Swapped $swapped flops for scan flops, $left_over left over."

write_db $::env(RESULTS_DIR)/2_5_scan_swap.odb
write_def $::env(RESULTS_DIR)/2_5_scan_swap.def
