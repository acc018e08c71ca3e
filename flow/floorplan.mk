# OUTLINE
# A 4:3 die sized by scripts/derive_outline.tcl (make outline) so that cells after the
# scan swap plus macros fill 63% of the core less the PLL keep-out.
export DIE_WIDTH = 2530
export DIE_HEIGHT = 1895
export CORE_MARGIN_UM = 10

export DIE_AREA = 0 0 $(DIE_WIDTH) $(DIE_HEIGHT)
export CORE_AREA = $(CORE_MARGIN_UM) $(CORE_MARGIN_UM) \
  $(shell echo $(DIE_WIDTH) $(CORE_MARGIN_UM) | awk '{print $$1 - $$2}') \
  $(shell echo $(DIE_HEIGHT) $(CORE_MARGIN_UM) | awk '{print $$1 - $$2}')

# PLL keep-out at the northeast die corner
export KEEPOUT_SIZE_UM = 400
export KEEPOUT_HALO_UM = 10

# MACRO PLACEMENT
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/floorplan.tcl
export MACRO_PLACE_HALO = 5 5
export BANK_CHANNEL_UM = 100
export BANK_GAP_UM = 20
export PMEM_GAP_UM = 20
export BANK_SLICE_UM = 80

# ROUTING LAYERS
# Signals stay on Metal1 to Metal5, TopMetal1 carries the grid and TopMetal2 is the chip's.
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# ROWS, TRACKS AND GRID
export TAPCELL_TCL = $(FLOW_DIR)/rows.tcl
export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
# No via stacks from the rails to TopMetal1 inside a zone at each data memory stack's
# inner top corner (flow/pdn_trim.tcl). The zones hold every tightest global routing
# area that runs f15 and x7 to x17 reported.
export POST_PDN_TCL = $(FLOW_DIR)/post_pdn.tcl
export PDN_TRIM_INNER_UM = 334
export PDN_TRIM_OUTER_UM = 116
export PDN_TRIM_BELOW_UM = 404
export PDN_TRIM_ABOVE_UM = 196

# SPARE CELLS
# Groups of spare cells on a coarse grid over the core and a finer one over the control,
# decode, fetch and stream units (flow/spares.tcl), placed after the grid and fixed.
# The areas follow those units' registers in layout f16.
export SPARE_PITCH_UM = 200
export SPARE_DENSE_PITCH_UM = 100
export SPARE_CLEARANCE_UM = 5
export SPARE_DENSE_AREAS = {800 150 1100 480} {300 950 950 1560} {40 1250 620 1650} \
  {360 600 860 1170} {1080 15 1680 160}
# SCAN
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
