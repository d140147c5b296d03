# Region membership after timing repair

# Put the buffers that repair added into their copy's region, then legalize
source [file join [file dirname [info script]] buffer_regions.tcl]
detailed_placement
