# SETTINGS
set top $::env(DESIGN_TOP)
set out_dir $::env(SYNTH_OUT)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES
# The cell library goes first because it sets the time unit.
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef -library $platform/lef/sg13g2_stdcell.lef
foreach macro {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
  read_lef -library $kit/sg13g2_sram/lef/$macro.lef
}

# Scan flip-flops are put in by the layout after the floorplan, so synthesis maps to
# plain flip-flops only. The clock gates stay barred and are used only where the RTL
# instantiates them.
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port
set_port_buffer sg13g2_buf_1

# REGISTERS
# Registers keep their names and polarity so that the netlist pairs with the RTL
# register by register. Constant and equal registers stay for the same reason.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
set includes {}
foreach folder $::env(RTL_INCLUDE) {
  lappend includes -include $folder
}
read_rtl -top $top {*}$includes {*}$::env(RTL_FILES)
link_design $top

read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# A clock gate that synthesis finds always enabled would be removed, so every gate that
# the RTL instantiates stays.
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" *]

# BUILD
synthesize -effort medium

write_netlist $out_dir/$top.v
report_design_area
report_cell_usage -flat
report_checks -path_delay max -group_path_count 10
