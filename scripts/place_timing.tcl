set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

# Setup is judged at the slow corner alone.
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
  read_liberty $sram/${macro}_slow_1p08V_125C.lib
}

read_db $::env(TIMING_DB)
read_sdc $::env(TIMING_SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

# Clocks stay ideal before the tree is built, as in the flow.
puts "mode [file rootname [file tail $::env(TIMING_SDC)]], slow corner, placement parasitics"
report_wns -digits 3
report_tns -digits 3
puts "setup violations [sta::endpoint_violation_count max]"
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay max -group_path_count 3 -fields {slew capacitance fanout}
