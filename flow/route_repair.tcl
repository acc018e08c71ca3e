# Routing the nets that the first round of repair changed brings new slew and setup
# misses, so a second round repairs them on the updated routes.
global_route -start_incremental
estimate_parasitics -global_routing
repair_design_helper
repair_timing_helper
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# Incremental routing reroutes only the nets that the repairs touched, and left a few
# tracks of overflow where they met crowded gcells. All nets are routed once more from
# scratch on the repaired netlist.
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_final.rpt \
  -congestion_iterations 30 -verbose
estimate_parasitics -global_routing

# Antennas are repaired again for the rerouted nets.
repair_antennas
# An empty incremental session routes the diodes' nets again and reports any overflow left.
global_route -start_incremental
global_route -end_incremental
check_placement -verbose
check_antennas
