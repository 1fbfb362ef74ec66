# clock tree: built by clock_tree.tcl in the hook before the flow's tree step
export PRE_CTS_TCL            = $(FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# SLVT above the leaves: six cells from the port must stay within the
# insertion limit at SS with aging
export CTS_ROOT_CELL          = BUFx24_ASAP7_75t_SL
export CTS_NODE_CELL          = BUFx24_ASAP7_75t_SL
export CTS_TREE_CELL          = BUFx16f_ASAP7_75t_SL
export CTS_LEAF_CELL          = BUFx6f_ASAP7_75t_L
export CTS_MACRO_LEAF_CELL    = BUFx12f_ASAP7_75t_L
export CTS_LEAF_SINKS         = 20
# a clone drives fewer flops than a leaf buffer, so that its slew stays
# within the limit at its size
export CTS_GATED_LEAF_SINKS   = 12
# um, half perimeter of a leaf's sinks: leaf nets run on the lower layers
export CTS_LEAF_SPAN          = 16
# each clock gate clone drives the flops within this span itself
export CTS_GATED_LEAF_SPAN    = 30
export CTS_GROUP_LOADS        = 16
export CTS_NODES              = 16
# centre buffers, each driving an equal share of the nodes
export CTS_CENTRES            = 4
# node balance: the share of each node's estimated lag that its pads add, at
# most this many pads, the pad cells and the smaller node cells from the
# slowest, and the tolerance in ps
export CTS_NODE_BALANCE       = 0.75
export CTS_NODE_PADS          = 3
export CTS_PAD_CELLS          = BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL
export CTS_NODE_SLOW_CELLS    = BUFx8_ASAP7_75t_SL BUFx10_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
export CTS_NODE_TOLERANCE     = 2.0
# trunk repeaters from the root buffer to the centre point, the last one on it
export CTS_TRUNK_REPEATERS    = 2
# the estimates after the tree and after global routing take 1.2 times the
# platform's wire capacitance. On run I's routed database, the extracted
# paths into dsp_data carried about a fifth more net capacitance than the
# global-route estimate, and their setup slack was 80 ps worse.
export RC_CAPACITANCE_SCALE   = 1.2
export CTS_ESTIMATE_LAYER     = M6
export CTS_LEAF_ESTIMATE_LAYER = M3
export CTS_TRUNK_LAYERS       = M6 M7
# um, from the layers' width and spacing tables
export CTS_TRUNK_WIDTH        = 0.160
export CTS_TRUNK_SPACING      = 0.072
# um between an M6 power strap and a trunk-rule buffer (root, trunk, centre,
# node) before legalisation: three rows
export CTS_TRUNK_STRAP_CLEARANCE = 0.81
# ps, under the 60 ps limit by what routing adds
export CTS_GATE_SLEW          = 45
# the tree step sees only the port's net, which has one sink, and skips it
export CTS_ARGS               = -clk_nets clk
# percent below the slew limit for the repair after the tree, and um of wire
# that it leaves unbuffered: the resizer's own optimum for the estimate's wire
# parasitics is 139 um, and 60 um buffered 853 wires and cost 30 ps of setup
export REPAIR_SLEW_MARGIN     = 20
export REPAIR_MAX_WIRE        = 130
# um from an output port to its driver beyond which a repeater is placed
# halfway (port_repeaters.tcl)
export PORT_WIRE_MAX          = 60
