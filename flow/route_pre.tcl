source [file join [file dirname [info script]] rc_correlation.tcl]

# signals on M2 to M7 above the cells' M1 pins; clock nets above the leaf
# buffers on the trunk layers. The global router keeps the clock range for
# clock nets that drive no register, so leaf nets route as signals.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock [join $::env(CTS_TRUNK_LAYERS) -]

