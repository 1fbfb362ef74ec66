# the route-fix stage (route_fix.tcl): the router's last markers, mended on
# the routed database before fill
# rounds at most, and the first round that moves the cells at a marker
export ROUTE_FIX_ROUNDS        ?= 3
export ROUTE_FIX_MOVE_FROM     ?= 1
# um: a cell is at a marker when a pin lies this near it; a moved cell keeps
# this far from every marker; and it may move this many rows up or down
export ROUTE_FIX_HALO          ?= 0.5
export ROUTE_FIX_KEEP          ?= 1.0
export ROUTE_FIX_ROWS          ?= 4
# um: a moved cell's outline also keeps this far from either side of every
# M5 supply strap, whose vias reach down to the M2 rails at every row
export ROUTE_FIX_STRAP_KEEP    ?= 0.1
# the router's rounds in each of the stage's routes
export ROUTE_FIX_END_ITERATION ?= 30
