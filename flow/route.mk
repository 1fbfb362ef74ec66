# routing, fill and the final database
export PRE_GLOBAL_ROUTE_TCL   = $(FLOW_DIR)/route_pre.tcl
export PRE_FINAL_REPORT_TCL   = $(FLOW_DIR)/final_pre.tcl
# the design rules on the final routes, then the clock trunk guides on M6
# and M7 (route_post.tcl)
export POST_GLOBAL_ROUTE_TCL  = $(FLOW_DIR)/route_post.tcl
export SKIP_REPORT_METRICS    = 1
export GLOBAL_ROUTE_ARGS      = -congestion_iterations 30 -congestion_report_iter_step 10 -verbose
# design and timing repair after global routing, on the global routes
export SKIP_INCREMENTAL_REPAIR = 0
# ASAP7 has no antenna rules, and the flow's antenna repair after a route
# that kept overflow left no routes for the parasitics (EST-0005)
export SKIP_ANTENNA_REPAIR    = 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
# ps, margins of the repairs after global routing, and percent below the
# slew limit (route_pre.tcl). The hold margin covers every endpoint but the
# scan hops under one clock group buffer, which get the scan hold margin
# (route_hold.tcl).
export GRT_SETUP_SLACK_MARGIN = 25
export GRT_HOLD_SLACK_MARGIN  = 20
export GRT_SCAN_HOLD_SLACK_MARGIN = 12
export GRT_SLEW_MARGIN        = 20
# the final repair of the nets whose wire sets their slew (route_post.tcl):
# the slew limit in ns, as the constraints give it, and pairs of a largest
# load count and the factor on the wire's share of the slew on the
# global-route estimate, from run Q's extraction
export GRT_SLEW_LIMIT_NS      = 0.1
export GRT_WIRE_SLEW_FACTORS  = 2 1.25 4 1.5 8 1.7 100000 2.0
