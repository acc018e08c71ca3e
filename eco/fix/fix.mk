# REVISION SOAPBERRY_FIX
# The RTL of the revision is a copy of the design's files with eco/fix/rtl.patch applied,
# and its bench a copy of tb/ with eco/fix/bench.patch, both under build/fix with a design
# description that points at them. Both patches take paths from the project root.
FIX := $(BUILD)/fix
FIX_JSON := $(FIX)/design.json
FIX_SYNTH := $(FIX)/synth
FIX_NETLIST := $(FIX_SYNTH)/$(TOP).v
FIX_BENCH := tb/soap_model.sv tb/soapberry_tb.sv tb/soap_fetch_idle_check.sv
FIX_ALLOW_NO_BENCH ?= 0
FIX_BASE_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FIX_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(FIX_JSON)"))["files"]))')

.PHONY: fix-rtl fix-synth run-fix-synth

# SOURCES
# Rebuilt on every call, as it takes well under a second. Without the bench patch the
# bench is copied as it is, and the target fails unless FIX_ALLOW_NO_BENCH=1.
fix-rtl:
	rm -rf $(FIX)/rtl $(FIX)/tb $(FIX_JSON)
	mkdir -p $(FIX)
	cp --parents $(FIX_BASE_FILES) $(FIX)
	patch --no-backup-if-mismatch -p1 -d $(FIX) < eco/fix/rtl.patch
	cp --parents $(FIX_BENCH) $(FIX)
	@if [ -f eco/fix/bench.patch ]; then \
	  echo "patch --no-backup-if-mismatch -p1 -d $(FIX) < eco/fix/bench.patch"; \
	  patch --no-backup-if-mismatch -p1 -d $(FIX) < eco/fix/bench.patch; \
	else \
	  echo "fix-rtl: eco/fix/bench.patch is missing, $(FIX)/tb holds the unpatched bench"; \
	fi
	python3 eco/fix/design_json.py design.json $(FIX) $(FIX_JSON)
	@[ -f eco/fix/bench.patch ] || [ "$(FIX_ALLOW_NO_BENCH)" = 1 ] \
	  || { echo "fix-rtl: FAIL, no bench patch (FIX_ALLOW_NO_BENCH=1 goes on without it)"; exit 1; }

# SYNTHESIS
# The base stage and synthesis on the patched RTL, with the stamp kept in build/fix.
FIX_SYNTH_INPUTS = $(COMMON_INPUTS) $(FIX_JSON) $(FIX_FILES) tools/synth.tcl constraints/soapberry.sdc

fix-synth: STAMPS := $(FIX)/stamps
fix-synth: fix-rtl
	$(call stage,fix-synth,$(FIX_SYNTH_INPUTS),$(FIX_NETLIST))

run-fix-synth: override DESIGN_JSON := $(FIX_JSON)
run-fix-synth:
	mkdir -p $(FIX_SYNTH)
	$(call synthesize,$(FIX_SYNTH))
	grep -E "FLOW-040|area " $(FIX_SYNTH)/synth.log

# LAYOUT
# The metal-only change works on a copy of the ECO revision's routed database. Its
# layout goes to build/fix, and its sign-off inputs to build/fix_signoff.
FIX_STAMPS := $(FIX)/stamps
FIX_RESULTS := $(FIX)/flow/results/ihp-sg13g2/$(TOP)/fix
FIX_START_DB := $(FIX)/$(TOP)_start.odb
FIX_DB := $(FIX_RESULTS)/6_final.odb
FIX_DEF := $(FIX)/$(TOP)_fix.def
FIX_GDS := $(FIX)/$(TOP)_fix.gds
FIX_LAYOUT_NETLIST := $(FIX)/$(TOP)_fix.v
FIX_SIGNOFF := $(BUILD)/fix_signoff
FIX_BUFFER_SPAN_UM := 700
FIX_INPUTS = $(COMMON_INPUTS) $(ECO_STAMPS)/eco eco/fix/fix.mk eco/fix/metal_eco.tcl flow/route_layers.tcl

.PHONY: fix-layout run-fix-layout fix-timing fix-count fix-equiv fix-gatesims fix-base fix-checks signoff-fix

fix-layout: eco
	@mkdir -p $(FIX_STAMPS)
	@for file in $(FIX_INPUTS); do [ -f "$$file" ] || { echo "fix-layout: input $$file is missing"; exit 1; }; done; \
	hash=$$(for file in $(FIX_INPUTS); do echo "$$file"; cat "$$file"; done | sha256sum | cut -c1-16); \
	if [ -f $(FIX_GDS) ] && [ "$$(cat $(FIX_STAMPS)/layout 2>/dev/null)" = "$$hash" ]; then \
	  echo "fix-layout: inputs unchanged, keeping $(FIX_GDS)"; \
	else \
	  rm -f $(FIX_STAMPS)/layout && $(MAKE) --no-print-directory run-fix-layout && echo "$$hash" > $(FIX_STAMPS)/layout; \
	fi

run-fix-layout:
	rm -rf $(FIX)/flow $(FIX_DEF) $(FIX_GDS) $(FIX_LAYOUT_NETLIST)
	mkdir -p $(FIX_RESULTS) $(FIX)/flow/logs/ihp-sg13g2/$(TOP)/fix
	cp $(ECO_DB) $(FIX_START_DB)
	FIX_START=$(FIX_START_DB) FIX_SDC=$(ECO_CONSTRAINTS)/soapberry.sdc FIX_OUT=$(FIX_RESULTS) \
	  FIX_BUFFER_SPAN_UM=$(FIX_BUFFER_SPAN_UM) $(LAYOUT_TCL) eco/fix/metal_eco.tcl > $(FIX)/metal_eco.log 2>&1 \
	  || { tail -30 $(FIX)/metal_eco.log; exit 1; }
	grep -E "^spare |^spare cells used|^nets to route|^layers touched|violations left" $(FIX)/metal_eco.log
	$(LAYOUT_MAKE) WORK_HOME=$(PROJECT)/$(FIX)/flow FLOW_VARIANT=fix do-gds > $(FIX)/gds.log 2>&1 \
	  || { tail -20 $(FIX)/gds.log; exit 1; }
	cp $(FIX_RESULTS)/6_final.def $(FIX_DEF)
	cp $(FIX_RESULTS)/6_final.v $(FIX_LAYOUT_NETLIST)
	cp $(FIX_RESULTS)/6_final.gds $(FIX_GDS)

# TIMING
# Against the ECO revision's constraints, in both sign-off modes at both corners.
FIX_STAGE_TIMING = TIMING_DB=$(FIX_DB) TIMING_SDC=$(ECO_CONSTRAINTS)/$(1).sdc TIMING_CORNER=$(2) \
  TIMING_CLOCKS=propagated TIMING_PARASITICS=extracted $(LAYOUT_TCL) scripts/stage_timing.tcl \
  > $(FIX)/fix_timing_$(1)_$(2).txt && grep -A7 "^mode" $(FIX)/fix_timing_$(1)_$(2).txt

fix-timing: fix-layout
	$(call FIX_STAGE_TIMING,func,slow)
	$(call FIX_STAGE_TIMING,func,fast)
	$(call FIX_STAGE_TIMING,shift,slow)
	$(call FIX_STAGE_TIMING,shift,fast)

# CHANGES AGAINST THE ECO REVISION
# No cell may change at all, fill cells included.
fix-count: fix-layout
	python3 eco/count_changes.py count --limit-pct 0 --with-fill $(ECO_DEF) $(FIX_DEF) > $(FIX)/count.txt; \
	  status=$$?; cat $(FIX)/count.txt; exit $$status

# EQUIVALENCE AND GATE-LEVEL RUNS
# The proof against the patched RTL, and scan flush and reset from X, each with its twin.
# The base flow is marked done (-o final), since with the patched design description its
# stages would see other RTL and run again.
fix-equiv: fix-layout fix-rtl
	$(MAKE) --no-print-directory -o final equiv equiv-bad EQUIV_NETLIST=$(FIX_LAYOUT_NETLIST) EQUIV_DIR=$(FIX)/equiv \
	  DESIGN_JSON=$(FIX_JSON)

fix-gatesims: fix-layout
	$(MAKE) --no-print-directory gatesims GATESIM_NETLIST=$(FIX_LAYOUT_NETLIST) GATESIM_DIR=$(FIX)/gatesims

# SIGN-OFF
# signoff/soapberry_fix.toml reads the change's layout, the patched RTL synthesized
# again, the ECO revision's constraints and its routed DEF as the start.
fix-base: fix-layout fix-synth
	rm -rf $(FIX_SIGNOFF)
	mkdir -p $(FIX_SIGNOFF)
	cp $(FIX_NETLIST) $(FIX_SIGNOFF)/$(TOP)_synth.v
	cp $(FIX_DEF) $(FIX_SIGNOFF)/$(TOP)_fix.def
	cp $(FIX_GDS) $(FIX_SIGNOFF)/$(TOP)_fix.gds
	cp $(ECO_DEF) $(FIX_SIGNOFF)/$(TOP)_eco.def
	cp -r $(ECO_CONSTRAINTS) $(FIX_SIGNOFF)/constraints
	python3 scripts/ir_sources.py --check $(FIX_DEF) signoff/soapberry_fix.toml

FIX_SIGNOFF_OUT ?= $(BUILD)/signoff/fix
fix-checks: fix-layout
	$(MAKE) --no-print-directory fix-timing fix-count fix-equiv fix-gatesims

signoff-fix: fix-base
	signoff run signoff/soapberry_fix.toml --out $(FIX_SIGNOFF_OUT) $(SIGNOFF_ARGS); status=$$?; \
	  $(MAKE) --no-print-directory fix-checks || status=1; exit $$status
