# Moved issue pin

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(CASE_SOURCE_DEF)

# Move one east pin to the middle of the north edge
set die [[ord::get_db_block] getDieArea]
set x [expr {[ord::dbu_to_microns [$die xMax]] / 2.0 + 20.0}]
set y [ord::dbu_to_microns [$die yMax]]
place_pin -pin_name {issue_valid[0]} -layer M5 -location [list $x $y] \
  -pin_size {0.024 0.192} -force_to_die_boundary
puts "moved issue_valid\[0\] to the north edge"
write_def $::env(CASE_DEF)
