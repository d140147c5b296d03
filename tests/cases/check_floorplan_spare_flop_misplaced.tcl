# Spare flop in the wrong region

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(CASE_SOURCE_DEF)

# Move the first spare flop of the primary to the middle of the checker's
# loop region. The flow places spares fixed, so it is unfixed first.
set block [ord::get_db_block]
set spare [$block findInst spare_primary_0_flop]
if {$spare eq "NULL"} {
  puts "FAIL the layout has no spare_primary_0_flop"
  exit 1
}
set region [$block findRegion checker_loop]
set box [lindex [$region getBoundaries] 0]
$spare setPlacementStatus PLACED
$spare setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
puts "moved spare_primary_0_flop into the checker's loop region"
write_def $::env(CASE_DEF)
