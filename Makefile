PROJECT := $(abspath .)
TOP := soapberry
THREADS := 4

BUILD := build
SYNTH_BUILD := $(BUILD)/synth
FLOW_BUILD := $(BUILD)/flow
STAMPS := $(FLOW_BUILD)/stamps
RESULTS := $(FLOW_BUILD)/results/ihp-sg13g2/$(TOP)/base
FLOW_SDC := $(PROJECT)/constraints/soapberry.sdc
FLOW_HOME ?= /opt/orfs/flow

DESIGN_JSON ?= design.json
RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
RTL_INCLUDE = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)")).get("inc") or []))')
NETLIST := $(SYNTH_BUILD)/$(TOP).v
PLACED_DEF := $(FLOW_BUILD)/$(TOP)_place.def

include tools/tools.mk

# STAGES
# A stage runs again only when the content of its inputs changed. Its stamp holds the
# hash of those inputs, and each stage counts the stamp of the one before among them.
define stage
	@mkdir -p $(STAMPS)
	@for file in $(2); do [ -f "$$file" ] || { echo "$(1): input $$file is missing"; exit 1; }; done; \
	hash=$$(for file in $(2); do echo "$$file"; cat "$$file"; done | sha256sum | cut -c1-16); \
	if [ -f $(3) ] && [ "$$(cat $(STAMPS)/$(1) 2>/dev/null)" = "$$hash" ]; then \
	  echo "$(1): inputs unchanged, keeping $(3)"; \
	else \
	  rm -f $(STAMPS)/$(1) && $(MAKE) --no-print-directory run-$(1) && echo "$$hash" > $(STAMPS)/$(1); \
	fi
endef

COMMON_INPUTS = tools/tools.mk flow/config.mk
SYNTH_INPUTS = $(COMMON_INPUTS) $(DESIGN_JSON) $(RTL_FILES) tools/synth.tcl constraints/soapberry.sdc
FLOORPLAN_INPUTS = $(COMMON_INPUTS) $(STAMPS)/synth $(NETLIST) flow/floorplan.mk flow/floorplan.tcl \
  flow/rows.tcl flow/tracks.tcl flow/pdn.tcl flow/scan_swap.tcl
PLACE_INPUTS = $(COMMON_INPUTS) $(STAMPS)/floorplan flow/place.mk flow/scan_stitch.tcl flow/pins.tcl \
  flow/write_def.tcl

.PHONY: synth floorplan place check place-timing image outline clean
.PHONY: run-synth run-floorplan run-place

synth:
	$(call stage,synth,$(SYNTH_INPUTS),$(NETLIST))

floorplan: synth
	$(call stage,floorplan,$(FLOORPLAN_INPUTS),$(RESULTS)/2_floorplan.odb)

place: floorplan
	$(call stage,place,$(PLACE_INPUTS),$(PLACED_DEF))

run-synth:
	mkdir -p $(SYNTH_BUILD)
	$(call synthesize,$(SYNTH_BUILD))
	grep -E "FLOW-040|area " $(SYNTH_BUILD)/synth.log

run-floorplan:
	mkdir -p $(RESULTS)
	cp $(NETLIST) $(RESULTS)/1_2_yosys.v
	cp $(FLOW_SDC) $(RESULTS)/1_2_yosys.sdc
	$(LAYOUT_MAKE) -o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc do-1_synth do-floorplan

run-place:
	$(LAYOUT_MAKE) -o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc do-place
	cp $(RESULTS)/3_place.def $(PLACED_DEF)

# CHECKS AND PICTURES
FLOW_SETTINGS = MIN_ROUTING_LAYER MAX_ROUTING_LAYER SCAN_SYNC_FIRST_STAGES CORE_MARGIN_UM KEEPOUT_SIZE_UM

$(FLOW_BUILD)/flow_settings.txt: Makefile flow/config.mk flow/floorplan.mk flow/place.mk
	mkdir -p $(FLOW_BUILD)
	$(LAYOUT_MAKE) $(addprefix print-,$(FLOW_SETTINGS)) > $@

check: place $(FLOW_BUILD)/flow_settings.txt
	CHECK_DEF=$(PLACED_DEF) CHECK_SETTINGS=$(FLOW_BUILD)/flow_settings.txt \
	  $(LAYOUT_TCL) scripts/floorplan_check.tcl

# Slow-corner setup of the placed design in each sign-off mode.
place-timing: place
	TIMING_DB=$(RESULTS)/3_place.odb TIMING_SDC=constraints/func.sdc \
	  $(LAYOUT_TCL) scripts/place_timing.tcl > $(FLOW_BUILD)/place_timing_func.txt
	TIMING_DB=$(RESULTS)/3_place.odb TIMING_SDC=constraints/shift.sdc \
	  $(LAYOUT_TCL) scripts/place_timing.tcl > $(FLOW_BUILD)/place_timing_shift.txt
	grep -A3 "^mode" $(FLOW_BUILD)/place_timing_func.txt $(FLOW_BUILD)/place_timing_shift.txt

image: place
	IMAGE_DEF=$(PLACED_DEF) IMAGE_PNG=$(PROJECT)/$(FLOW_BUILD)/$(TOP)_place.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init scripts/layout_image.tcl

outline: synth $(FLOW_BUILD)/flow_settings.txt
	OUTLINE_NETLIST=$(NETLIST) CHECK_SETTINGS=$(FLOW_BUILD)/flow_settings.txt \
	  $(LAYOUT_TCL) scripts/derive_outline.tcl

clean:
	rm -rf $(SYNTH_BUILD) $(FLOW_BUILD)
