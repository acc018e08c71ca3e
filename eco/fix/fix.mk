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
