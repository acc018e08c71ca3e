source $::env(FLOW_DIR)/pdn_trim.tcl
source $::env(FLOW_DIR)/spares.tcl
source $::env(FLOW_DIR)/keepout_halo.tcl
