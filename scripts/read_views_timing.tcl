source [file join [file dirname [info script]] annotation.tcl]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set corner_files [dict create \
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C} \
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}]
set views $::env(VIEWS_OUT)
set top $::env(VIEWS_TOP)
set corner $::env(VIEWS_CORNER)

# A view must be read without a warning, since a net, port or pin that is not found
# loses its parasitics or its constraint.
proc read_view {command name} {
  log_begin $::env(VIEWS_LOG)
  $command $name
  log_end
  set file [open $::env(VIEWS_LOG)]
  set text [read $file]
  close $file
  if {[regexp -line {^(Warning|Error).*$} $text problem]} {
    error "$name: $problem"
  }
}

# NETLIST AND PARASITICS
lassign [dict get $corner_files $corner] cell_lib macro_suffix
read_liberty $platform/lib/$cell_lib.lib
foreach macro {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
  read_liberty $sram/${macro}_$macro_suffix.lib
}
set netlist $::env(VIEWS_NETLIST)
read_view read_verilog $views/$netlist
link_design $top
puts "netlist $netlist: [llength [get_cells *]] instances, [llength [get_nets *]] nets, [llength [get_ports *]] ports"

# The SPEF goes with the physical netlist, because it holds the antenna diodes' pins.
if {$::env(VIEWS_SPEF) ne ""} {
  read_view read_spef $views/$::env(VIEWS_SPEF)
  puts "open outputs without parasitics: [check_annotation]"
  puts "spef $::env(VIEWS_SPEF): every driver annotated"
}

# MODE
set mode $::env(VIEWS_MODE)
read_view read_sdc $views/${top}_${mode}_$corner.sdc
puts "mode $mode, $corner corner, [llength [all_clocks]] clocks, parasitics [expr {$::env(VIEWS_SPEF) eq {} ? {none} : {extracted}}]"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout
