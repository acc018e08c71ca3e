# GLOBAL ROUTE
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_grid.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_repair.tcl

# FILL
# Decap cells break the Metal1 spacing rule next to some cells, so the rows take fill
# cells only.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
