# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The block's supply pins are the TopMetal1 straps. TopMetal2 is left to the chip.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
# The rails join the TopMetal1 straps through via stacks at most two cuts wide. A stack
# as wide as the 2.2 um strap took about five Metal2 and five Metal4 tracks from its
# gcell column, and global routing overflowed beside the straps. The core has no Metal5
# straps: they joined only the TopMetal1 straps to each other and took 4% of Metal5's
# tracks. With both, static IR drop was 0.111% of the supply against a limit of 3%.
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 2

# SRAM GRID
# The SRAMs bring VDD!, VDDARRAY! and VSS! up as Metal4 stripes. Metal5 straps cross
# them and meet the TopMetal1 straps above.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_.*} -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 25.0 -offset 5.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
