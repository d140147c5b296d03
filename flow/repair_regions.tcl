# Region membership after timing repair

# Buffer nets longer than 90 um. Such nets run between the bands and the
# compare, and their far-end slew after routing and extraction came out up
# to 60% above the global route's estimate, past the 0.32 ns limit.
estimate_parasitics -placement
repair_design -max_wire_length 90

# Put the buffers that repair added into their copy's region, then legalize
source [file join [file dirname [info script]] buffer_regions.tcl]
detailed_placement
