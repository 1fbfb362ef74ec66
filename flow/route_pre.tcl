source [file join [file dirname [info script]] rc_correlation.tcl]

# signals on M2 to M7 above the cells' M1 pins; clock nets above the leaf
# buffers on the trunk layers. The global router keeps the clock range for
# clock nets that drive no register, so leaf nets route as signals.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock [join $::env(CTS_TRUNK_LAYERS) -]


# the repairs after global routing: in run J they met setup at +5.0 ps and
# hold at +10 ps on this estimate, and the extracted routed design missed
# setup by 25.0 ps at SS_aged and hold by 4.6 ps at FF, and the slew limit on
# 1,666 pins. Hold is repaired in two passes (route_hold.tcl).
set ::env(SETUP_SLACK_MARGIN) $::env(GRT_SETUP_SLACK_MARGIN)
set ::env(HOLD_SLACK_MARGIN) $::env(GRT_HOLD_SLACK_MARGIN)
set ::env(SLEW_MARGIN) $::env(GRT_SLEW_MARGIN)
source [file join [file dirname [info script]] route_hold.tcl]
