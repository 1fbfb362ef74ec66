# Flow settings that let signals route on M9.
# expect: FAIL routing_layers: .*MAX_ROUTING_LAYER = M9
export MIN_ROUTING_LAYER    = M2
export MAX_ROUTING_LAYER    = M9
export PIN_LAYER_VERTICAL   = M5
export PIN_LAYER_HORIZONTAL = M4
export CLOCK_PIN_LAYER      = M6
export MACRO_ROWS_HALO_X    = 2.0
export MACRO_ROWS_HALO_Y    = 2.0
