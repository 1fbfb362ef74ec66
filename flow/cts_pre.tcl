# before the flow's tree step: the project's own clock tree (clock_tree.tcl),
# then legal places for its buffers. The tree step itself is then given only
# the port's net, which drives the root buffer alone, so it builds nothing.
source [file join [file dirname [info script]] clock_tree.tcl]
source [file join [file dirname [info script]] scan_restitch.tcl]
detailed_placement
check_placement

source [file join [file dirname [info script]] rc_correlation.tcl]

# clock wires are estimated on the trunk layer, where most of their length lies
set_wire_rc -clock -layer $::env(CTS_ESTIMATE_LAYER)
