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
proofs-broken: proofs-memory-broken proofs-reset-phase-broken reset-wiring-broken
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
# the offset, a store touch mask missing halfword 3, a load that meets a stream write and
# takes port A's output, and port A left on in the bank that a stream write takes.
MEMORY_TWINS := pmem-write-keeps-hold dmem-load-touch dmem-store-touch dmem-met-load-port-a \
  dmem-met-port-a-on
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

proofs-memory-broken-dmem-met-load-port-a: TWIN_PROOF := dmem_touch
proofs-memory-broken-dmem-met-load-port-a: TWIN_RTL := soap_dmem.sv soap_sram_tp.sv
proofs-memory-broken-dmem-met-load-port-a: TWIN_FROM := ? b_capture\[bank\]
proofs-memory-broken-dmem-met-load-port-a: TWIN_TO := ? a_capture[bank]
proofs-memory-broken-dmem-met-load-port-a: TWIN_MODEL := sram_tp_model.sv
proofs-memory-broken-dmem-met-load-port-a: TWIN_ASSERT := load_data

proofs-memory-broken-dmem-met-port-a-on: TWIN_PROOF := dmem_touch
proofs-memory-broken-dmem-met-port-a-on: TWIN_RTL := soap_dmem.sv soap_sram_tp.sv
proofs-memory-broken-dmem-met-port-a-on: TWIN_FROM := !b_meets\[bank\];
proofs-memory-broken-dmem-met-port-a-on: TWIN_TO := !1'b0;
proofs-memory-broken-dmem-met-port-a-on: TWIN_MODEL := sram_tp_model.sv
proofs-memory-broken-dmem-met-port-a-on: TWIN_ASSERT := no_collision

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
# drive the memories. The reach tasks of fifo_pointers must each break their assertion,
# which traces words across the FIFO after power-up and after a later reset of each side.
.PHONY: proofs-reset-phase proofs-reset-phase-broken reset-wiring reset-wiring-broken
FIFO_REACH := reach_words_crossed reach_after_core_reset reach_after_front_end_reset
proofs-reset-phase:
	@mkdir -p $(PROOF_DIR)
	sby -f -j $(THREADS) --prefix $(PROOF_DIR)/macro_pins proofs/macro_pins.sby
	@log=$(PROOF_DIR)/fifo_pointers.log; \
	  sby -f -j $(THREADS) --prefix $(PROOF_DIR)/fifo_pointers proofs/fifo_pointers.sby > $$log 2>&1; \
	  grep -E "DONE|failed assertion|Properties" $$log; \
	  grep -q "fifo_pointers_prove\] DONE (PASS" $$log || { echo "proofs: FAIL, fifo_pointers is not proved"; exit 1; }; \
	  for task in reach_words reach_core reach_front; do \
	    grep -q "fifo_pointers_$$task\] DONE (FAIL" $$log \
	      || { echo "proofs: FAIL, the task $$task of fifo_pointers found no trace"; exit 1; }; \
	  done; \
	  for target in $(FIFO_REACH); do \
	    grep -qE "failed assertion [^ ]*\.$$target at" $$log \
	      || { echo "proofs: FAIL, fifo_pointers did not reach $$target"; exit 1; }; \
	  done; \
	  echo "proofs: PASS, fifo_pointers is proved and reaches $(FIFO_REACH)"

# Each proof on a copy with one fault, which must fail on the named assertion: the core
# reset built from the synchronizer that asserts at once, which the pin proof takes from
# the top level; the port A row register of the data memory given back its asynchronous
# clear from the core reset; and the write side's Gray pointer cleared at once from both
# resets. The row clear comes from the clocked reset, so the row pins still change only
# at edges, and the proof catches it through the collision check of the macro model: the
# enables, which clear an edge later, let the access that was under way run on row 0.
# Each twin keeps only its named assertion, so that the search stops at its first trace.
RESET_PHASE_TWINS := core-reset-at-once dmem-row-clear write-gray-clear
BROKEN_RESET_PHASE := $(PROOF_DIR)/broken_reset_phase
proofs-reset-phase-broken: $(addprefix proofs-reset-phase-broken-,$(RESET_PHASE_TWINS))

proofs-reset-phase-broken-core-reset-at-once: TWIN_PROOF := macro_pins
proofs-reset-phase-broken-core-reset-at-once: TWIN_RTL := soapberry.sv
proofs-reset-phase-broken-core-reset-at-once: TWIN_SED := s/^  soap_reset_clocked u_core_reset (/  soap_reset_sync u_core_reset (/
proofs-reset-phase-broken-core-reset-at-once: TWIN_MARK := soap_reset_sync u_core_reset (
proofs-reset-phase-broken-core-reset-at-once: TWIN_ASSERT := pmem_on_edge

proofs-reset-phase-broken-dmem-row-clear: TWIN_PROOF := macro_pins
proofs-reset-phase-broken-dmem-row-clear: TWIN_RTL := soap_dmem.sv
proofs-reset-phase-broken-dmem-row-clear: TWIN_SED := s/^      a_row\[bank\] <= \(.*\);/    end\n  end\n\n  always_ff @(posedge clk or negedge rst_n) begin\n    if (!rst_n) a_row <= '0;\n    else for (int bank = 0; bank < 2; bank++) a_row[bank] <= \1;\n  end\n\n  always_ff @(posedge clk) begin\n    for (int bank = 0; bank < 2; bank++) begin/
proofs-reset-phase-broken-dmem-row-clear: TWIN_MARK := if (!rst_n) a_row <= '0;
proofs-reset-phase-broken-dmem-row-clear: TWIN_ASSERT := no_collision

proofs-reset-phase-broken-write-gray-clear: TWIN_PROOF := fifo_pointers
proofs-reset-phase-broken-write-gray-clear: TWIN_RTL := soap_stream_in.sv
proofs-reset-phase-broken-write-gray-clear: TWIN_SED := s/^      write_gray <= '0;//; s/^      write_gray <= \((write_bin.*\);/    end\n  end\n\n  logic both_rst_n;\n\n  assign both_rst_n = fe_side_rst_n | clk_side_rst_n;\n\n  always_ff @(posedge fe_clk or negedge both_rst_n) begin\n    if (!both_rst_n) write_gray <= '0;\n    else if (write_clear) write_gray <= '0;\n    else if (write_go) begin\n      write_gray <= \1;/
proofs-reset-phase-broken-write-gray-clear: TWIN_MARK := if (!both_rst_n) write_gray <= '0;
proofs-reset-phase-broken-write-gray-clear: TWIN_ASSERT := write_pair_on_edge

proofs-reset-phase-broken-%:
	@rm -rf $(BROKEN_RESET_PHASE)/$* && mkdir -p $(BROKEN_RESET_PHASE)/$*/proofs
	@cp -r rtl $(BROKEN_RESET_PHASE)/$*/
	@sed "$(TWIN_SED)" rtl/$(TWIN_RTL) > $(BROKEN_RESET_PHASE)/$*/rtl/$(TWIN_RTL)
	@grep -qF "$(TWIN_MARK)" $(BROKEN_RESET_PHASE)/$*/rtl/$(TWIN_RTL) \
	  || { echo "proofs-reset-phase-broken: FAIL, $*: the line to break was not found in the copy"; exit 1; }
	@cp proofs/$(TWIN_PROOF).sv proofs/sram_sp_model.sv proofs/sram_tp_model.sv proofs/cell_stubs.sv \
	  $(BROKEN_RESET_PHASE)/$*/proofs/
	@sed "/^prep -top /a chformal -assert -remove c:* c:*$(TWIN_ASSERT) %d" proofs/$(TWIN_PROOF).sby \
	  > $(BROKEN_RESET_PHASE)/$*/proofs/$(TWIN_PROOF).sby
	@cd $(BROKEN_RESET_PHASE)/$* && sby -f -j $(THREADS) --prefix run proofs/$(TWIN_PROOF).sby prove > run.log 2>&1; status=$$?; \
	  grep -E "DONE|failed assertion|Properties" run.log; \
	  if [ $$status = 0 ]; then echo "proofs-reset-phase-broken: FAIL, $*: the proof passed the broken copy"; exit 1; fi; \
	  if [ $$status = 2 ] && grep -qE "failed assertion [^ ]*\.$(TWIN_ASSERT) at" run.log; then \
	    echo "proofs-reset-phase-broken: PASS, $*: the proof fails on $(TWIN_ASSERT)"; \
	  else \
	    tail -20 run.log; echo "proofs-reset-phase-broken: FAIL, $*: the run ended with status $$status"; exit 1; \
	  fi

# The flattened top level, read with the macros and the clock gate cells as black boxes.
RESET_WIRING := $(PROOF_DIR)/reset_wiring
reset-wiring:
	@mkdir -p $(RESET_WIRING)
	yosys -q -l $(RESET_WIRING)/yosys.log \
	  -p "read_slang --empty-blackboxes $(RTL_FILES) proofs/cell_stubs.sv --top $(TOP); script proofs/reset_wiring.ys; write_json $(RESET_WIRING)/$(TOP).json"
	python3 proofs/reset_wiring.py $(RESET_WIRING)/$(TOP).json $(TOP)

# The check on two copies of the top level, which must fail with the named finding: the
# core reset taken from the synchronizer that asserts at once, and the X memory cleared
# by the port reset.
WIRING_TWINS := core-reset-async xmem-port-reset
BROKEN_WIRING := $(PROOF_DIR)/broken_reset_wiring
reset-wiring-broken: $(addprefix reset-wiring-broken-,$(WIRING_TWINS))

reset-wiring-broken-core-reset-async: TWIN_SED := s/^  soap_reset_clocked u_core_reset (/  soap_reset_sync u_core_reset (/
reset-wiring-broken-core-reset-async: TWIN_MARK := soap_reset_sync u_core_reset (
reset-wiring-broken-core-reset-async: TWIN_FINDING := the core reset does not change only at clk edges

reset-wiring-broken-xmem-port-reset: TWIN_SED := /^  soap_dmem u_xmem (/,/^  );/s/(core_rst_n)/(port_rst_n)/
reset-wiring-broken-xmem-port-reset: TWIN_MARK := (port_rst_n),
reset-wiring-broken-xmem-port-reset: TWIN_FINDING := other clear u_xmem\.

reset-wiring-broken-%:
	@rm -rf $(BROKEN_WIRING)/$* && mkdir -p $(BROKEN_WIRING)/$*
	@sed "$(TWIN_SED)" rtl/$(TOP).sv > $(BROKEN_WIRING)/$*/$(TOP).sv
	@grep -qF "$(TWIN_MARK)" $(BROKEN_WIRING)/$*/$(TOP).sv && ! cmp -s rtl/$(TOP).sv $(BROKEN_WIRING)/$*/$(TOP).sv \
	  || { echo "reset-wiring-broken: FAIL, $*: the line to break was not found in the copy"; exit 1; }
	@yosys -q -l $(BROKEN_WIRING)/$*/yosys.log \
	  -p "read_slang --empty-blackboxes $(filter-out rtl/$(TOP).sv,$(RTL_FILES)) $(BROKEN_WIRING)/$*/$(TOP).sv proofs/cell_stubs.sv --top $(TOP); script proofs/reset_wiring.ys; write_json $(BROKEN_WIRING)/$*/$(TOP).json"
	@python3 proofs/reset_wiring.py $(BROKEN_WIRING)/$*/$(TOP).json $(TOP) > $(BROKEN_WIRING)/$*/check.log; status=$$?; \
	  grep -E "FAIL|PASS|other clear|core_rst_n" $(BROKEN_WIRING)/$*/check.log; \
	  if [ $$status = 0 ]; then echo "reset-wiring-broken: FAIL, $*: the check passed the broken copy"; exit 1; fi; \
	  if grep -qE "$(TWIN_FINDING)" $(BROKEN_WIRING)/$*/check.log; then \
	    echo "reset-wiring-broken: PASS, $*: the check fails with \"$(TWIN_FINDING)\""; \
	  else \
	    echo "reset-wiring-broken: FAIL, $*: the check ended with status $$status and not the expected finding"; exit 1; \
	  fi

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
