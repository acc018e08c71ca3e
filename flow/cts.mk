# CLOCK TREE
# Liberty's fanout limit of 8 binds the tree too. The tree builder spaces its own
# buffers: with CTS_BUF_DISTANCE at 160 um the register tree grew to 40 levels.
export CTS_CLUSTER_SIZE = 8
export PRE_CTS_TCL = $(FLOW_DIR)/cts_detach.tcl

# SRAM CLOCK ADVANCE
# The SRAM branch and the delay ahead of the register tree are built with the same cell
# as the tree's root. The advance is aimed above the 0.8 ns (slow) and 0.35 ns (fast)
# needed, since routing moves it.
export MACRO_CLOCK_BUFFER = sg13g2_buf_16
export MACRO_CLOCK_ADVANCE_SLOW_NS = 1.0
export MACRO_CLOCK_ADVANCE_FAST_NS = 0.45
export MACRO_CLOCK_MAX_BUFFERS = 8

# REPAIR AFTER THE TREE
# Port delays follow the built tree, so the hook reads the constraints again before repair.
# Hold is repaired with 0.1 ns in hand, so that the SRAM inputs keep 60 ps after routing.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/cts_repair.tcl
export TREE_SDC = $(PROJECT_ROOT)/constraints/soapberry.sdc
export HOLD_SLACK_MARGIN = 0.1
