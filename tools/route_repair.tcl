# Repair on the extracted routes, after detailed routing. The router's own command
# extracts, repairs slew, capacitance, setup and hold, routes again and keeps a round
# only where it gains. Extraction here is nominal, while the slow corner takes 12% more
# wire capacitance, so setup and slew keep a margin for it. Hold keeps the 0.1 ns of
# the earlier repairs. Without -all_gains the command stops when setup is far from its
# aim and new wires would be needed (RCX-0970): on layout f26 it then left -1.006 ns,
# and with it three rounds reached -0.015 ns on the same placement (f28).
repair_routed_timing -rounds 3 -all_gains \
  -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules] \
  -setup_margin 0.5 -hold_margin 0.1 \
  -design_args [list -slew_margin 25 -cap_margin 15]

# Sizing against the slow corner's extracted parasitics follows (flow/route_resize.tcl).
source $::env(FLOW_DIR)/route_resize.tcl
