# ECO REVISION
# The ECO works on a copy of the routed base database, with constraints patched in a copy
# of constraints/. Its layout goes to build/eco, and its sign-off inputs to build/eco_signoff.
ECO := $(BUILD)/eco
ECO_STAMPS := $(ECO)/stamps
ECO_RESULTS := $(ECO)/flow/results/ihp-sg13g2/$(TOP)/eco
ECO_CONSTRAINTS := $(ECO)/constraints
ECO_START_DB := $(ECO)/$(TOP)_start.odb
ECO_START_DEF := $(ECO)/$(TOP)_start.def
ECO_DB := $(ECO_RESULTS)/6_final.odb
ECO_DEF := $(ECO)/$(TOP)_eco.def
ECO_GDS := $(ECO)/$(TOP)_eco.gds
ECO_NETLIST := $(ECO)/$(TOP)_eco.v
ECO_SIGNOFF := $(BUILD)/eco_signoff
ECO_CHANGE_LIMIT_PCT := 3.0
ECO_INPUTS = $(COMMON_INPUTS) $(STAMPS)/final eco/eco.mk eco/eco.tcl eco/constraints.patch \
  constraints/soapberry.sdc constraints/func.sdc constraints/shift.sdc flow/route_layers.tcl

.PHONY: eco eco-constraints eco-timing eco-measure eco-count eco-count-broken eco-hold-share eco-base
.PHONY: run-eco

# The same content-hash stamp as the base stages, kept in the ECO's own folder.
eco: final
	@mkdir -p $(ECO_STAMPS)
	@for file in $(ECO_INPUTS); do [ -f "$$file" ] || { echo "eco: input $$file is missing"; exit 1; }; done; \
	hash=$$(for file in $(ECO_INPUTS); do echo "$$file"; cat "$$file"; done | sha256sum | cut -c1-16); \
	if [ -f $(ECO_GDS) ] && [ "$$(cat $(ECO_STAMPS)/eco 2>/dev/null)" = "$$hash" ]; then \
	  echo "eco: inputs unchanged, keeping $(ECO_GDS)"; \
	else \
	  rm -f $(ECO_STAMPS)/eco && $(MAKE) --no-print-directory run-eco && echo "$$hash" > $(ECO_STAMPS)/eco; \
	fi

# CONSTRAINTS
eco-constraints:
	rm -rf $(ECO_CONSTRAINTS)
	mkdir -p $(ECO)
	cp -r constraints $(ECO_CONSTRAINTS)
	patch --no-backup-if-mismatch -p1 -d $(ECO_CONSTRAINTS) < eco/constraints.patch

# LAYOUT
# The database, both netlists and the DEF come from the script, the GDS from the flow's
# merge on the ECO's DEF.
run-eco: eco-constraints
	rm -rf $(ECO_RESULTS) $(ECO_DEF) $(ECO_GDS) $(ECO_NETLIST)
	mkdir -p $(ECO_RESULTS)
	cp $(RESULTS)/6_final.odb $(ECO_START_DB)
	cp $(FINAL_DEF) $(ECO_START_DEF)
# The script runs twice. A buffer that the first round adds is placed by estimated wire,
# and on layout f16 one net into the X stack's upper channel was then routed round by the
# channel's inner end to 0.80 ns of slew. The second round starts from the first one's
# routed database and repairs what its extraction still shows.
	mkdir -p $(ECO_RESULTS)/first
	ECO_START=$(ECO_START_DB) ECO_SDC=$(ECO_CONSTRAINTS)/soapberry.sdc ECO_OUT=$(ECO_RESULTS)/first \
	  $(LAYOUT_TCL) eco/eco.tcl > $(ECO)/eco_first.log 2>&1 || { tail -20 $(ECO)/eco_first.log; exit 1; }
	grep -E "^frozen|^changed cells|violations = " $(ECO)/eco_first.log | tail -4
	ECO_START=$(ECO_RESULTS)/first/6_final.odb ECO_SDC=$(ECO_CONSTRAINTS)/soapberry.sdc ECO_OUT=$(ECO_RESULTS) \
	  $(LAYOUT_TCL) eco/eco.tcl > $(ECO)/eco.log 2>&1 || { tail -20 $(ECO)/eco.log; exit 1; }
	rm -rf $(ECO_RESULTS)/base*.spef $(ECO_RESULTS)/routed*.spef $(ECO_RESULTS)/first
	grep -E "^frozen|^changed cells|violations = " $(ECO)/eco.log | tail -4
	mkdir -p $(ECO)/flow/logs/ihp-sg13g2/$(TOP)/eco
	$(LAYOUT_MAKE) WORK_HOME=$(PROJECT)/$(ECO)/flow FLOW_VARIANT=eco do-gds > $(ECO)/gds.log 2>&1 \
	  || { tail -20 $(ECO)/gds.log; exit 1; }
	cp $(ECO_RESULTS)/6_final.def $(ECO_DEF)
	cp $(ECO_RESULTS)/6_final.v $(ECO_NETLIST)
	cp $(ECO_RESULTS)/6_final.gds $(ECO_GDS)

# TIMING
# The base and the ECO database against the ECO's constraints, in both sign-off modes at
# both corners, on extracted wires.
ECO_STAGE_TIMING = TIMING_DB=$(1) TIMING_SDC=$(ECO_CONSTRAINTS)/$(2).sdc TIMING_CORNER=$(3) \
  TIMING_CLOCKS=propagated TIMING_PARASITICS=extracted $(LAYOUT_TCL) scripts/stage_timing.tcl \
  > $(ECO)/$(4)_timing_$(2)_$(3).txt && grep -A7 "^mode" $(ECO)/$(4)_timing_$(2)_$(3).txt

eco-timing: eco
	$(call ECO_STAGE_TIMING,$(ECO_DB),func,slow,eco)
	$(call ECO_STAGE_TIMING,$(ECO_DB),func,fast,eco)
	$(call ECO_STAGE_TIMING,$(ECO_DB),shift,slow,eco)
	$(call ECO_STAGE_TIMING,$(ECO_DB),shift,fast,eco)

# Slew misses by class and hold misses on the base, before any change.
eco-measure: final eco-constraints
	for mode in func shift; do for corner in slow fast; do \
	  MEASURE_DB=$(RESULTS)/6_final.odb MEASURE_SDC=$(ECO_CONSTRAINTS)/$$mode.sdc MEASURE_CORNER=$$corner \
	    $(LAYOUT_TCL) eco/measure.tcl > $(ECO)/measure_$${mode}_$$corner.txt \
	    || { tail -5 $(ECO)/measure_$${mode}_$$corner.txt; exit 1; }; \
	  sed -n '/^mode/,$$p' $(ECO)/measure_$${mode}_$$corner.txt | grep -v "^  "; \
	done; done

# CHANGES AGAINST THE BASE
ECO_COUNT = python3 eco/count_changes.py count --limit-pct $(ECO_CHANGE_LIMIT_PCT)

eco-count: eco
	$(ECO_COUNT) $(ECO_START_DEF) $(ECO_DEF) > $(ECO)/count.txt; status=$$?; cat $(ECO)/count.txt; exit $$status

# The count of a copy with every 20th movable cell shifted by one site must fail.
eco-count-broken: eco
	python3 eco/count_changes.py spoil $(ECO_DEF) $(ECO)/count_broken.def --step 20
	@if $(ECO_COUNT) $(ECO_START_DEF) $(ECO)/count_broken.def > $(ECO)/count_broken.txt 2>&1; then \
	  cat $(ECO)/count_broken.txt; echo "eco-count-broken: FAIL, the count passed a layout over the limit"; exit 1; \
	fi; cat $(ECO)/count_broken.txt; grep -q "change count: over the limit" $(ECO)/count_broken.txt \
	  && echo "eco-count-broken: PASS, the count rejects the moved cells"

# HOLD BUFFERS
eco-hold-share: eco
	HOLD_LAYOUT=$(ECO_START_DB) HOLD_LIMIT_PCT=2.0 $(LAYOUT_TCL) scripts/hold_share.tcl > $(ECO)/hold_share_base.txt \
	  || { tail -3 $(ECO)/hold_share_base.txt; exit 1; }
	HOLD_LAYOUT=$(ECO_DB) HOLD_LIMIT_PCT=2.0 $(LAYOUT_TCL) scripts/hold_share.tcl > $(ECO)/hold_share_eco.txt \
	  || { tail -3 $(ECO)/hold_share_eco.txt; exit 1; }
	grep "^hold" $(ECO)/hold_share_base.txt $(ECO)/hold_share_eco.txt

# SIGN-OFF
# signoff/soapberry_eco.toml reads the ECO's layout, constraints and starting DEF here.
eco-base: eco
	rm -rf $(ECO_SIGNOFF)
	mkdir -p $(ECO_SIGNOFF)
	cp $(NETLIST) $(ECO_SIGNOFF)/$(TOP)_synth.v
	cp $(ECO_DEF) $(ECO_SIGNOFF)/$(TOP)_eco.def
	cp $(ECO_GDS) $(ECO_SIGNOFF)/$(TOP)_eco.gds
	cp $(ECO_START_DEF) $(ECO_SIGNOFF)/$(TOP)_base.def
	cp -r $(ECO_CONSTRAINTS) $(ECO_SIGNOFF)/constraints
	python3 scripts/ir_sources.py --check $(ECO_DEF) signoff/soapberry_eco.toml

# The ECO's own measurements after its sign-off run, as for the base.
ECO_SIGNOFF_OUT ?= $(BUILD)/signoff/eco
.PHONY: eco-checks signoff-eco
eco-checks: eco
	$(MAKE) --no-print-directory eco-timing eco-count eco-count-broken eco-hold-share eco-equiv eco-gatesims

signoff-eco: eco-base
	signoff run signoff/soapberry_eco.toml --out $(ECO_SIGNOFF_OUT) $(SIGNOFF_ARGS); status=$$?; \
	  $(MAKE) --no-print-directory eco-checks || status=1; exit $$status
