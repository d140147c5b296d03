# Setup repair after the long-net buffering at placement
#
# The buffers that follow the placement's setup repair (repair_regions.tcl)
# changed the nets after the repair had judged them. Setup is repaired
# again on the buffered nets, to the margin of the later stages, so that
# placed timing is read after the last change to the nets. The new buffers
# join their copy's region as there.

source [file join [file dirname [info script]] repair_regions.tcl]
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(PLACE_SETUP_MARGIN) -repair_tns 100 -verbose
source [file join [file dirname [info script]] buffer_regions.tcl]
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
