# before the flow's tree step: the project's own clock tree (clock_tree.tcl),
# then legal places for its buffers. The tree step itself is then given only
# the port's net, which drives the root buffer alone, so it builds nothing.
# The scan enable tree is rebuilt by location with the clones' scan enables.
source [file join [file dirname [info script]] clock_tree.tcl]
source [file join [file dirname [info script]] scan_restitch.tcl]
source [file join [file dirname [info script]] scan_enable_tree.tcl]
scan_enable_rebuild [ord::get_db_block] [ord::get_db]
detailed_placement
check_placement

source [file join [file dirname [info script]] rc_correlation.tcl]

# clock wires are estimated on the trunk layer, where most of their length lies
set_wire_rc -clock -layer $::env(CTS_ESTIMATE_LAYER)
