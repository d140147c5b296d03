# Spare in the wrong region

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(CASE_SOURCE_DEF)

# Move one spare of the primary to the middle of the checker's loop region
set block [ord::get_db_block]
set spare [$block findInst spare_primary_0_nand2]
if {$spare eq "NULL"} {
  puts "FAIL the layout has no spare_primary_0_nand2"
  exit 1
}
set region [$block findRegion checker_loop]
set box [lindex [$region getBoundaries] 0]
$spare setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
puts "moved spare_primary_0_nand2 into the checker's loop region"
write_def $::env(CASE_DEF)
