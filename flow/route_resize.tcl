# SIZING ON THE SLOW CORNER'S PARASITICS
# The repair before this one times the routes at nominal extraction against a margin. On
# layout f28 it ended its rounds 0.015 ns short of setup at the slow corner, where sign-off
# measured +0.012 ns, too little for the ECO revision's hold buffers. Here the routes are
# extracted and read for each corner with its capacitance factor, as the project's timing
# scripts and sign-off read them, and cells are only upsized or swapped, so that just the
# nets of changed cells are routed again. On the same routes this took 60 cells and
# reached +0.082 ns.
proc read_corner_parasitics {spef} {
  upvar #0 corner_factors factors
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
  set file [open $spef]
  set nominal [read $file]
  close $file
  foreach corner {slow fast} {
    if {![regsub -line {^\*C_UNIT 1 PF$} $nominal "*C_UNIT [dict get $factors $corner] PF" scaled]} {
      error "no capacitance unit in $spef"
    }
    set file [open $spef.$corner w]
    puts -nonewline $file $scaled
    close $file
    read_spef -corner $corner $spef.$corner
  }
  file delete $spef $spef.slow $spef.fast
}

# The corners' capacitance factors come from the wire values, read at the top level since
# this script runs inside a procedure of the flow.
uplevel #0 [list source $::env(FLOW_DIR)/layer_rc.tcl]
set resize_spef $::env(RESULTS_DIR)/5_2_route_resize.spef
read_corner_parasitics $resize_spef
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

global_route -start_incremental
repair_timing -setup -setup_margin 0.08 -sequence sizeup,swap -verbose
detailed_placement
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -or_seed $::env(OR_SEED) -verbose 1
if {[repair_antennas]} {
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -or_seed $::env(OR_SEED) -verbose 1
}

read_corner_parasitics $resize_spef
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
