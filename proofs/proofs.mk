# FORMAL PROOFS
# Proofs behind the timing exceptions inside one clock, run by SymbiYosys from the
# project root.
PROOF_DIR := $(BUILD)/proofs

.PHONY: proofs proofs-broken
proofs: proofs-memory proofs-reset-phase reset-wiring
	@mkdir -p $(PROOF_DIR)
	sby -f --prefix $(PROOF_DIR)/reset_release proofs/reset_release.sby
	sby -f --prefix $(PROOF_DIR)/reset_clocked proofs/reset_clocked.sby

# The reset release proof on a copy whose synchronizer releases after one stage, and the
# clocked reset proof on a copy whose stages all load arst_n. Each must fail, and
# proofs-broken passes only when the named assertion is the one that fails.
BROKEN_PROOF := $(PROOF_DIR)/broken
BROKEN_CLOCKED := $(PROOF_DIR)/broken_clocked
proofs-broken: proofs-memory-broken
	@rm -rf $(BROKEN_PROOF) && mkdir -p $(BROKEN_PROOF)/rtl $(BROKEN_PROOF)/proofs
	@sed "s/sync_last <= sync_first;/sync_last <= 1'b1;/" rtl/soap_reset_sync.sv > $(BROKEN_PROOF)/rtl/soap_reset_sync.sv
	@grep -q "sync_last <= 1'b1;" $(BROKEN_PROOF)/rtl/soap_reset_sync.sv \
	  || { echo "proofs-broken: FAIL, the second stage was not found in the copy"; exit 1; }
	@cp proofs/reset_release.sv proofs/reset_release.sby $(BROKEN_PROOF)/proofs/
	@cd $(BROKEN_PROOF) && sby -f --prefix run proofs/reset_release.sby prove > run.log 2>&1; status=$$?; \
	  grep -E "DONE|failed assertion|returned" run.log; \
	  if [ $$status = 0 ]; then echo "proofs-broken: FAIL, the proof passed a one-stage release"; exit 1; fi; \
	  if [ $$status = 2 ] && grep -q "failed assertion .*release_after_two_edges" run.log; then \
	    echo "proofs-broken: PASS, the proof fails on the one-stage release"; \
	  else \
	    tail -20 run.log; echo "proofs-broken: FAIL, the run ended with status $$status"; exit 1; \
	  fi
	@rm -rf $(BROKEN_CLOCKED) && mkdir -p $(BROKEN_CLOCKED)/rtl $(BROKEN_CLOCKED)/proofs
	@sed "s/sync_stages <= {sync_stages\[STAGES-2:0\], arst_n};/sync_stages <= {STAGES{arst_n}};/" \
	  rtl/soap_reset_clocked.sv > $(BROKEN_CLOCKED)/rtl/soap_reset_clocked.sv
	@grep -q "sync_stages <= {STAGES{arst_n}};" $(BROKEN_CLOCKED)/rtl/soap_reset_clocked.sv \
	  || { echo "proofs-broken: FAIL, the stage chain was not found in the copy"; exit 1; }
	@cp proofs/reset_clocked.sv proofs/reset_clocked.sby $(BROKEN_CLOCKED)/proofs/
	@cd $(BROKEN_CLOCKED) && sby -f --prefix run proofs/reset_clocked.sby prove > run.log 2>&1; status=$$?; \
	  grep -E "DONE|failed assertion|returned" run.log; \
	  if [ $$status = 0 ]; then echo "proofs-broken: FAIL, the proof passed a one-stage clocked reset"; exit 1; fi; \
	  if [ $$status = 2 ] && grep -q "failed assertion .*two_stages" run.log; then \
	    echo "proofs-broken: PASS, the proof fails on the one-stage clocked reset"; \
	  else \
	    tail -20 run.log; echo "proofs-broken: FAIL, the run ended with status $$status"; exit 1; \
	  fi

# MEMORY PROOFS
# Read data of the program and data memories against their content, with the macros
# replaced by a model that keeps one freely chosen row, so memory depth does not matter.
# Both prove by k-induction and reach their cover statements.
.PHONY: proofs-memory proofs-memory-broken
proofs-memory:
	@mkdir -p $(PROOF_DIR)
	sby -f --prefix $(PROOF_DIR)/pmem_hold proofs/pmem_hold.sby
	sby -f --prefix $(PROOF_DIR)/dmem_touch proofs/dmem_touch.sby

# Each memory proof on a copy with one fault, which must fail on the named assertion:
# a program write that leaves the line held, a load touch mask missing the halfword at
# the offset, and a store touch mask missing halfword 3.
MEMORY_TWINS := pmem-write-keeps-hold dmem-load-touch dmem-store-touch
BROKEN_MEMORY := $(PROOF_DIR)/broken_memory
proofs-memory-broken: $(addprefix proofs-memory-broken-,$(MEMORY_TWINS))

proofs-memory-broken-pmem-write-keeps-hold: TWIN_PROOF := pmem_hold
proofs-memory-broken-pmem-write-keeps-hold: TWIN_RTL := soap_pmem.sv soap_sram_sp.sv
proofs-memory-broken-pmem-write-keeps-hold: TWIN_FROM := end else if (load_valid) begin
proofs-memory-broken-pmem-write-keeps-hold: TWIN_TO := end else if (1'b0) begin
proofs-memory-broken-pmem-write-keeps-hold: TWIN_MODEL := sram_sp_model.sv
proofs-memory-broken-pmem-write-keeps-hold: TWIN_ASSERT := fetch_data

proofs-memory-broken-dmem-load-touch: TWIN_PROOF := dmem_touch
proofs-memory-broken-dmem-load-touch: TWIN_RTL := soap_dmem.sv soap_sram_tp.sv
proofs-memory-broken-dmem-load-touch: TWIN_FROM := 4'b1111 << a_offset;
proofs-memory-broken-dmem-load-touch: TWIN_TO := 4'b1110 << a_offset;
proofs-memory-broken-dmem-load-touch: TWIN_MODEL := sram_tp_model.sv
proofs-memory-broken-dmem-load-touch: TWIN_ASSERT := load_data

proofs-memory-broken-dmem-store-touch: TWIN_PROOF := dmem_touch
proofs-memory-broken-dmem-store-touch: TWIN_RTL := soap_dmem.sv soap_sram_tp.sv
proofs-memory-broken-dmem-store-touch: TWIN_FROM := : first_mask;
proofs-memory-broken-dmem-store-touch: TWIN_TO := : {1'b0, first_mask[2:0]};
proofs-memory-broken-dmem-store-touch: TWIN_MODEL := sram_tp_model.sv
proofs-memory-broken-dmem-store-touch: TWIN_ASSERT := word_written

# The fault goes into the first RTL file of the twin.
proofs-memory-broken-%:
	@rm -rf $(BROKEN_MEMORY)/$* && mkdir -p $(BROKEN_MEMORY)/$*/rtl $(BROKEN_MEMORY)/$*/proofs
	@cp $(addprefix rtl/,$(TWIN_RTL)) $(BROKEN_MEMORY)/$*/rtl/
	@sed "s/$(TWIN_FROM)/$(TWIN_TO)/" rtl/$(firstword $(TWIN_RTL)) > $(BROKEN_MEMORY)/$*/rtl/$(firstword $(TWIN_RTL))
	@grep -qF "$(TWIN_TO)" $(BROKEN_MEMORY)/$*/rtl/$(firstword $(TWIN_RTL)) \
	  || { echo "proofs-memory-broken: FAIL, $*: the line to break was not found in the copy"; exit 1; }
	@cp proofs/$(TWIN_PROOF).sv proofs/$(TWIN_PROOF).sby proofs/$(TWIN_MODEL) $(BROKEN_MEMORY)/$*/proofs/
	@cd $(BROKEN_MEMORY)/$* && sby -f --prefix run proofs/$(TWIN_PROOF).sby prove > run.log 2>&1; status=$$?; \
	  grep -E "DONE|failed assertion|returned" run.log; \
	  if [ $$status = 0 ]; then echo "proofs-memory-broken: FAIL, $*: the proof passed the broken copy"; exit 1; fi; \
	  if [ $$status = 2 ] && grep -qE "failed assertion [^ ]*\.$(TWIN_ASSERT) at" run.log; then \
	    echo "proofs-memory-broken: PASS, $*: the proof fails on $(TWIN_ASSERT)"; \
	  else \
	    tail -20 run.log; echo "proofs-memory-broken: FAIL, $*: the run ended with status $$status"; exit 1; \
	  fi

# RESET PHASE PROOFS
# The macro input pins of both memories change only at rising edges of clk, whatever the
# phase of rst_n, and the input FIFO's pointer pairs stay coherent across any pair of
# legal resets on free-running clocks. reset-wiring checks that the top level clears the
# registers on clk from the clocked core reset, as the pin proof assumes of the units that
# drive the memories.
.PHONY: proofs-reset-phase reset-wiring
FIFO_REACH := reach_words_crossed reach_after_core_reset reach_after_front_end_reset
proofs-reset-phase:
	@mkdir -p $(PROOF_DIR)
	sby -f -j $(THREADS) --prefix $(PROOF_DIR)/macro_pins proofs/macro_pins.sby
	sby -f -j $(THREADS) --prefix $(PROOF_DIR)/fifo_pointers proofs/fifo_pointers.sby prove
	@sby -f -j $(THREADS) --prefix $(PROOF_DIR)/fifo_pointers proofs/fifo_pointers.sby reach_words reach_core reach_front \
	  > $(PROOF_DIR)/fifo_pointers_reach.log 2>&1; status=$$?; \
	  grep -E "DONE|failed assertion" $(PROOF_DIR)/fifo_pointers_reach.log; \
	  [ $$status = 2 ] || { echo "proofs: FAIL, the reach tasks of fifo_pointers ended with status $$status"; exit 1; }; \
	  for target in $(FIFO_REACH); do \
	    grep -qE "failed assertion [^ ]*\.$$target at" $(PROOF_DIR)/fifo_pointers_reach.log \
	      || { echo "proofs: FAIL, fifo_pointers did not reach $$target"; exit 1; }; \
	  done; \
	  echo "proofs: PASS, fifo_pointers reaches $(FIFO_REACH)"

# The flattened top level read with the macros and the clock gate cells as black boxes.
RESET_WIRING := $(PROOF_DIR)/reset_wiring
reset-wiring:
	@mkdir -p $(RESET_WIRING)
	yosys -q -l $(RESET_WIRING)/yosys.log \
	  -p "read_slang --empty-blackboxes $(RTL_FILES) proofs/cell_stubs.sv --top $(TOP); script proofs/reset_wiring.ys; write_json $(RESET_WIRING)/$(TOP).json"
	python3 proofs/reset_wiring.py $(RESET_WIRING)/$(TOP).json $(TOP)

# ENDPOINTS UNDER EACH EXCEPTION
# Counts by capture clock in the final netlist, for the exception table of the plan, and
# the removal slack that the reset hold false paths hide, on sign-off's fast-corner
# parasitics.
ENDPOINTS_NETLIST ?= $(FINAL_NETLIST)
REMOVAL_SPEF ?= $(SIGNOFF_OUT)/parasitics/fast_1p32V_m40C.spef
.PHONY: exception-endpoints
exception-endpoints:
	@for file in $(ENDPOINTS_NETLIST) $(REMOVAL_SPEF); do \
	  test -f $$file || { echo "exception-endpoints: $$file is missing"; exit 1; }; \
	done
	@mkdir -p $(PROOF_DIR)
	@for mode in func shift; do \
	  MODE=$$mode NETLIST=$(ENDPOINTS_NETLIST) SPEF=$(REMOVAL_SPEF) \
	    sta -no_init -no_splash -exit proofs/exception_endpoints.tcl > $(PROOF_DIR)/endpoints_$$mode.log 2>&1; \
	  grep -E "^$$mode (from|removal)" $(PROOF_DIR)/endpoints_$$mode.log; \
	  grep -q "^$$mode: done" $(PROOF_DIR)/endpoints_$$mode.log \
	    || { tail -5 $(PROOF_DIR)/endpoints_$$mode.log; echo "exception-endpoints: the $$mode run did not finish"; exit 1; }; \
	done
