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
# Metal5 straps run along the middle of a row. Wider than 1.2 um they come too close to
# the via stacks that join the Metal1 rails to TopMetal1, and those stacks are dropped.
add_pdn_stripe -grid core -layer Metal5 -width 1.2 -pitch 75.6 -offset 1.29
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAM GRID
# The SRAMs bring VDD!, VDDARRAY! and VSS! up as Metal4 stripes. Metal5 straps cross
# them and meet the TopMetal1 straps above.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_.*} -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 25.0 -offset 5.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
