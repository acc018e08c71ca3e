# HAND-OFF VIEWS
# A revision names its routed database, DEF, merged GDS and constraint folder. The views
# go to build/views/REVISION and are rebuilt whole, never committed.
VIEWS_REVISIONS ?= base
VIEWS_ALL := base eco
VIEWS_HOME := $(BUILD)/views
VIEWS_CORNERS := slow fast
VIEWS_MODES := func shift
VIEWS_CLOCKS := clk fe_clk
VIEWS_DIE_UM := 2530 1895
VIEWS_KEEPOUT_UM := 400

# The timing views take the functional mode.
VIEWS_MODEL_MODE := func

VIEWS_DB_base ?= $(RESULTS)/6_final.odb
VIEWS_DEF_base ?= $(FINAL_DEF)
VIEWS_GDS_base ?= $(FINAL_GDS)
VIEWS_SDC_base ?= constraints

VIEWS_DB_eco ?= $(BUILD)/eco/flow/results/ihp-sg13g2/$(TOP)/eco/6_final.odb
VIEWS_DEF_eco ?= $(BUILD)/eco/$(TOP)_eco.def
VIEWS_GDS_eco ?= $(BUILD)/eco/$(TOP)_eco.gds
VIEWS_SDC_eco ?= $(BUILD)/eco/constraints

VIEWS_INPUTS = $(VIEWS_DB_$(1)) $(VIEWS_DEF_$(1)) $(VIEWS_GDS_$(1)) \
  $(foreach mode,$(VIEWS_MODES),$(VIEWS_SDC_$(1))/$(mode).sdc)
VIEWS_OUT = $(VIEWS_HOME)/$(1)
VIEWS_LOGS = $(VIEWS_HOME)/$(1)/logs

# One session of scripts/write_views.tcl in the router: revision, step, log name, settings.
VIEWS_WRITE = { VIEWS_STEP=$(2) VIEWS_DB=$(VIEWS_DB_$(1)) VIEWS_OUT=$(call VIEWS_OUT,$(1)) $(4) \
  $(LAYOUT_TCL) scripts/write_views.tcl > $(call VIEWS_LOGS,$(1))/$(3).log 2>&1 \
  || { tail -5 $(call VIEWS_LOGS,$(1))/$(3).log; exit 1; }; }

VIEWS_SUMMARY = python3 scripts/views_summary.py $(call VIEWS_OUT,$(1)) --top $(TOP) \
  --corners $(VIEWS_CORNERS) --modes $(VIEWS_MODES)

.PHONY: views views-check views-check-broken views-clocks
.PHONY: $(addprefix views-,$(VIEWS_ALL)) $(addprefix views-check-,$(VIEWS_ALL)) $(addprefix views-clocks-,$(VIEWS_ALL))
views: $(addprefix views-,$(VIEWS_REVISIONS))
views-check: $(addprefix views-check-,$(VIEWS_REVISIONS))
views-base: final

$(addprefix views-,$(VIEWS_ALL)): views-%:
	@for file in $(call VIEWS_INPUTS,$*); do \
	  [ -f "$$file" ] || { echo "views-$*: input $$file is missing"; exit 1; }; done
	rm -rf $(call VIEWS_OUT,$*)
	mkdir -p $(call VIEWS_LOGS,$*)
	sha256sum $(call VIEWS_INPUTS,$*) > $(call VIEWS_LOGS,$*)/inputs.sha256
	cp $(VIEWS_GDS_$*) $(call VIEWS_OUT,$*)/$(TOP).gds
	$(call VIEWS_WRITE,$*,layout,layout,VIEWS_CORNER=$(firstword $(VIEWS_CORNERS)))
	for corner in $(VIEWS_CORNERS); do for mode in $(VIEWS_MODES); do \
	  $(call VIEWS_WRITE,$*,mode,mode_$${mode}_$$corner,VIEWS_CORNER=$$corner VIEWS_MODE=$$mode \
	    VIEWS_SDC=$(VIEWS_SDC_$*)/$$mode.sdc VIEWS_MODEL_SDC=$(call VIEWS_LOGS,$*)/model_$${mode}_$$corner.sdc); \
	done; done
	for corner in $(VIEWS_CORNERS); do \
	  $(call VIEWS_WRITE,$*,corner,corner_$$corner,VIEWS_CORNER=$$corner \
	    VIEWS_MODEL_SDC=$(call VIEWS_LOGS,$*)/model_$(VIEWS_MODEL_MODE)_$$corner.sdc); \
	done
# Another make run may rebuild the layout meanwhile, so the inputs must still match their
# hashes from the start.
	sha256sum --check --quiet $(call VIEWS_LOGS,$*)/inputs.sha256 \
	  || { echo "views-$*: an input changed while its views were written"; exit 1; }
	$(call VIEWS_SUMMARY,$*) > $(call VIEWS_LOGS,$*)/summary.txt
	cat $(call VIEWS_LOGS,$*)/summary.txt

# READING THE VIEWS BACK
# Abstract, physical netlist and timing views in OpenROAD, the GDS in KLayout, and the
# netlist with each mode's SDC and each corner's SPEF in OpenSTA.
VIEWS_READ = { VIEWS_OUT=$(call VIEWS_OUT,$(1)) VIEWS_TOP=$(TOP) VIEWS_DIE_UM="$(VIEWS_DIE_UM)" VIEWS_KEEPOUT_UM=$(VIEWS_KEEPOUT_UM) \
  VIEWS_CORNERS="$(VIEWS_CORNERS)" VIEWS_CLOCKS="$(VIEWS_CLOCKS)" \
  openroad -exit -no_init -no_splash -threads $(THREADS) scripts/read_views.tcl > $(2)/read_views.log 2>&1 \
  || { tail -5 $(2)/read_views.log; exit 1; }; } && grep -E "^(lef|lib|physical|arc)" $(2)/read_views.log
VIEWS_READ_GDS = $(PYTHON_EXE) scripts/read_gds.py $(call VIEWS_OUT,$(1))/$(TOP).gds --top $(TOP) \
  --def $(2) --die $(VIEWS_DIE_UM) --layers $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyp
# An OpenSTA session: revision, check folder, log name, corner, mode, netlist, SPEF or nothing.
VIEWS_READ_TIMING = { VIEWS_OUT=$(call VIEWS_OUT,$(1)) VIEWS_TOP=$(TOP) VIEWS_CORNER=$(4) VIEWS_MODE=$(5) \
  VIEWS_NETLIST=$(6) VIEWS_SPEF=$(7) VIEWS_LOG=$(2)/$(3).warnings \
  sta -no_init -no_splash -threads $(THREADS) -exit scripts/read_views_timing.tcl > $(2)/$(3).log 2>&1 \
  || { tail -5 $(2)/$(3).log; exit 1; }; } && grep -E "^(netlist|spef|mode|worst)" $(2)/$(3).log

# Revision, check folder, DEF.
VIEWS_CHECK = mkdir -p $(2) \
  && $(call VIEWS_SUMMARY,$(1)) > $(2)/summary.txt \
  && $(call VIEWS_READ,$(1),$(2)) \
  && $(call VIEWS_READ_GDS,$(1),$(3)) \
  && $(call VIEWS_READ_TIMING,$(1),$(2),read_logic,$(firstword $(VIEWS_CORNERS)),$(VIEWS_MODEL_MODE),$(TOP).v,) \
  && for corner in $(VIEWS_CORNERS); do for mode in $(VIEWS_MODES); do \
       $(call VIEWS_READ_TIMING,$(1),$(2),read_$${mode}_$$corner,$$corner,$$mode,$(TOP)_physical.v,$(TOP)_$$corner.spef) \
       || exit 1; done; done

$(addprefix views-check-,$(VIEWS_ALL)): views-check-%:
	$(call VIEWS_CHECK,$*,$(VIEWS_HOME)/$*/check,$(VIEWS_DEF_$*))
	@echo "views-check-$*: PASS, every view of $* read back"

# The check's own test, on copies of the base views with one fault each: a LEF cut off
# halfway, a mode SDC that sources the sign-off installation again, and one whose first
# reference pin does not exist. It passes only when the check fails on each for its fault.
VIEWS_FAULTS := lef source pin
views-check-broken:
	for fault in $(VIEWS_FAULTS); do \
	  rm -rf $(VIEWS_HOME)/broken_$$fault && mkdir -p $(VIEWS_HOME)/broken_$$fault \
	  && ln -s $(abspath $(VIEWS_HOME))/base/$(TOP)*.* $(VIEWS_HOME)/broken_$$fault/ || exit 1; \
	done
	rm $(VIEWS_HOME)/broken_lef/$(TOP).lef $(VIEWS_HOME)/broken_source/$(TOP)_func_slow.sdc \
	  $(VIEWS_HOME)/broken_pin/$(TOP)_func_slow.sdc
	head -n $$(($$(wc -l < $(VIEWS_HOME)/base/$(TOP).lef) / 2)) $(VIEWS_HOME)/base/$(TOP).lef > $(VIEWS_HOME)/broken_lef/$(TOP).lef
	{ cat $(VIEWS_HOME)/base/$(TOP)_func_slow.sdc; echo "source /opt/signoff/sdc.tcl"; } \
	  > $(VIEWS_HOME)/broken_source/$(TOP)_func_slow.sdc
	sed '0,/-reference_pin \[get_pins {/s//&missing_/' $(VIEWS_HOME)/base/$(TOP)_func_slow.sdc \
	  > $(VIEWS_HOME)/broken_pin/$(TOP)_func_slow.sdc
	@for fault in $(VIEWS_FAULTS); do \
	  if ( $(call VIEWS_CHECK,broken_$$fault,$(VIEWS_HOME)/broken_$$fault/check,$(VIEWS_DEF_base)) ) > $(VIEWS_HOME)/broken_$$fault.txt 2>&1; then \
	    cat $(VIEWS_HOME)/broken_$$fault.txt; echo "views-check-broken: FAIL, the check passed the broken $$fault"; exit 1; \
	  fi; \
	  echo "broken $$fault: $$(grep -E "Error|views summary" $(VIEWS_HOME)/broken_$$fault.txt | tail -1)"; \
	done
	grep -q "ODB-0292" $(VIEWS_HOME)/broken_lef.txt \
	  && grep -q "$(TOP)_func_slow.sdc sources a file" $(VIEWS_HOME)/broken_source.txt \
	  && grep -q "$(TOP)_func_slow.sdc line [0-9]*, pin 'missing_" $(VIEWS_HOME)/broken_pin.txt \
	  && echo "views-check-broken: PASS, the check fails on the cut LEF, the SDC that sources a file and the missing pin"

# Register tree, SRAM clock advance and port registers of a revision at both corners.
views-clocks: $(addprefix views-clocks-,$(VIEWS_REVISIONS))

# They go beside the views, which a rebuild removes.
$(addprefix views-clocks-,$(VIEWS_ALL)): views-clocks-%:
	mkdir -p $(VIEWS_HOME)/$*_clocks
	for corner in $(VIEWS_CORNERS); do \
	  CLOCK_DB=$(VIEWS_DB_$*) CLOCK_SDC=$(VIEWS_SDC_$*)/func.sdc CLOCK_CORNER=$$corner CLOCK_PARASITICS=extracted \
	    $(LAYOUT_TCL) scripts/clock_report.tcl > $(VIEWS_HOME)/$*_clocks/clock_report_$$corner.txt \
	    || { tail -3 $(VIEWS_HOME)/$*_clocks/clock_report_$$corner.txt; exit 1; }; \
	done
	sed -n '/^clock report/,$$p' $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_HOME)/$*_clocks/clock_report_$(corner).txt) \
	  | grep -E "^clock report|^clk|^fe_clk|^advance|^largest"
