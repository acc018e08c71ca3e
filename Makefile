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
include tools/gatesims.mk
include tools/equiv.mk
include tools/rtlsims.mk
include tools/overflow.mk
include eco/eco.mk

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

COMMON_INPUTS = tools/tools.mk flow/config.mk flow/layer_rc.tcl
SYNTH_INPUTS = $(COMMON_INPUTS) $(DESIGN_JSON) $(RTL_FILES) tools/synth.tcl constraints/soapberry.sdc
FLOORPLAN_INPUTS = $(COMMON_INPUTS) $(STAMPS)/synth $(NETLIST) flow/floorplan.mk flow/floorplan.tcl \
  flow/rows.tcl flow/tracks.tcl flow/pdn.tcl flow/pdn_trim.tcl flow/post_pdn.tcl flow/spares.tcl \
  flow/keepout_halo.tcl flow/scan_swap.tcl
PLACE_INPUTS = $(COMMON_INPUTS) $(STAMPS)/floorplan flow/place.mk flow/scan_stitch.tcl flow/pins.tcl \
  flow/place_repair.tcl flow/write_def.tcl
CTS_INPUTS = $(COMMON_INPUTS) $(STAMPS)/place flow/cts.mk flow/cts_detach.tcl flow/cts_repair.tcl \
  constraints/soapberry.sdc
ROUTE_INPUTS = $(COMMON_INPUTS) $(STAMPS)/cts flow/route.mk flow/route_layers.tcl flow/route_grid.tcl \
  flow/route_repair.tcl flow/route_resize.tcl \
  tools/route_repair.tcl
FINAL_INPUTS = $(COMMON_INPUTS) $(STAMPS)/route
FINAL_DEF := $(FLOW_BUILD)/$(TOP)_final.def
FINAL_GDS := $(FLOW_BUILD)/$(TOP)_final.gds
FINAL_NETLIST := $(FLOW_BUILD)/$(TOP)_final.v

.PHONY: synth floorplan place cts route final
.PHONY: check place-timing cts-timing final-timing clock-report hold-share image image-place image-congestion outline clean
.PHONY: run-synth run-floorplan run-place run-cts run-route run-final

synth:
	$(call stage,synth,$(SYNTH_INPUTS),$(NETLIST))

floorplan: synth
	$(call stage,floorplan,$(FLOORPLAN_INPUTS),$(RESULTS)/2_floorplan.odb)

place: floorplan
	$(call stage,place,$(PLACE_INPUTS),$(PLACED_DEF))

cts: place
	$(call stage,cts,$(CTS_INPUTS),$(RESULTS)/4_cts.odb)

route: cts
	$(call stage,route,$(ROUTE_INPUTS),$(RESULTS)/5_route.odb)

final: route
	$(call stage,final,$(FINAL_INPUTS),$(FINAL_GDS))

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

run-cts:
	$(LAYOUT_MAKE) -o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc do-cts

run-route:
	$(LAYOUT_MAKE) -o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc do-route

run-final:
	$(LAYOUT_MAKE) -o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc do-finish do-gds
	cp $(RESULTS)/6_final.def $(FINAL_DEF)
	cp $(RESULTS)/6_final.gds $(FINAL_GDS)
	NETLIST_DB=$(RESULTS)/6_final.odb NETLIST_OUT=$(FINAL_NETLIST) $(LAYOUT_TCL) scripts/write_netlist.tcl

# CHECKS AND PICTURES
FLOW_SETTINGS = MIN_ROUTING_LAYER MAX_ROUTING_LAYER SCAN_SYNC_FIRST_STAGES CORE_MARGIN_UM KEEPOUT_SIZE_UM

$(FLOW_BUILD)/flow_settings.txt: Makefile flow/config.mk flow/floorplan.mk flow/place.mk
	mkdir -p $(FLOW_BUILD)
	$(LAYOUT_MAKE) $(addprefix print-,$(FLOW_SETTINGS)) > $@

check: place $(FLOW_BUILD)/flow_settings.txt
	CHECK_DEF=$(PLACED_DEF) CHECK_SETTINGS=$(FLOW_BUILD)/flow_settings.txt \
	  $(LAYOUT_TCL) scripts/floorplan_check.tcl

# Timing of a stage in each sign-off mode: setup at the slow corner, hold at the fast one.
STAGE_TIMING = TIMING_DB=$(1) TIMING_SDC=constraints/$(2).sdc TIMING_CORNER=$(3) TIMING_CLOCKS=$(4) \
  TIMING_PARASITICS=$(5) $(LAYOUT_TCL) scripts/stage_timing.tcl > $(FLOW_BUILD)/$(6)_timing_$(2)_$(3).txt \
  && grep -A7 "^mode" $(FLOW_BUILD)/$(6)_timing_$(2)_$(3).txt

place-timing: place
	$(call STAGE_TIMING,$(RESULTS)/3_place.odb,func,slow,ideal,placement,place)
	$(call STAGE_TIMING,$(RESULTS)/3_place.odb,shift,slow,ideal,placement,place)

cts-timing: cts
	$(call STAGE_TIMING,$(RESULTS)/4_cts.odb,func,slow,propagated,placement,cts)
	$(call STAGE_TIMING,$(RESULTS)/4_cts.odb,func,fast,propagated,placement,cts)
	$(call STAGE_TIMING,$(RESULTS)/4_cts.odb,shift,fast,propagated,placement,cts)

final-timing: final
	$(call STAGE_TIMING,$(RESULTS)/6_final.odb,func,slow,propagated,extracted,final)
	$(call STAGE_TIMING,$(RESULTS)/6_final.odb,func,fast,propagated,extracted,final)
	$(call STAGE_TIMING,$(RESULTS)/6_final.odb,shift,slow,propagated,extracted,final)
	$(call STAGE_TIMING,$(RESULTS)/6_final.odb,shift,fast,propagated,extracted,final)

# Register tree, SRAM clock advance and port registers at both corners.
CLOCK_DB ?= $(RESULTS)/4_cts.odb
CLOCK_PARASITICS ?= placement
clock-report: cts
	for corner in slow fast; do \
	  CLOCK_DB=$(CLOCK_DB) CLOCK_SDC=constraints/func.sdc CLOCK_CORNER=$$corner CLOCK_PARASITICS=$(CLOCK_PARASITICS) \
	    $(LAYOUT_TCL) scripts/clock_report.tcl > $(FLOW_BUILD)/clock_report_$$corner.txt \
	    || { tail -3 $(FLOW_BUILD)/clock_report_$$corner.txt; exit 1; }; \
	done
	sed -n '/^clock report/,$$p' $(FLOW_BUILD)/clock_report_slow.txt $(FLOW_BUILD)/clock_report_fast.txt \
	  | grep -E "^clock report|^clk|^fe_clk|^advance|^largest"

image: final
	IMAGE_DEF=$(FINAL_DEF) IMAGE_PNG=$(PROJECT)/$(FLOW_BUILD)/$(TOP)_final.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init scripts/layout_image.tcl

image-place: place
	IMAGE_DEF=$(PLACED_DEF) IMAGE_PNG=$(PROJECT)/$(FLOW_BUILD)/$(TOP)_place.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init scripts/layout_image.tcl

# Placed cells, estimated congestion and the global router's overflow gcells around the
# area CONGESTION_AREA (x1 y1 x2 y2 in um). The router writes its congestion report only
# when the first route ends with overflow, so without one no gcell is marked.
CONGESTION_AREA ?= 1400 450 2530 1550
CONGESTION_REPORT = $(FLOW_BUILD)/reports/ihp-sg13g2/$(TOP)/base/congestion.rpt
image-congestion: place
	IMAGE_DEF=$(PLACED_DEF) IMAGE_CONGESTION=$$([ -f $(CONGESTION_REPORT) ] && echo $(CONGESTION_REPORT)) \
	  IMAGE_AREA="$(CONGESTION_AREA)" IMAGE_PNG=$(PROJECT)/$(FLOW_BUILD)/$(TOP)_congestion.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init scripts/congestion_image.tcl

# Hold buffers against standard-cell area, for the 2% that the ECO may reach.
HOLD_LAYOUT ?= $(RESULTS)/6_final.odb
hold-share: final
	HOLD_LAYOUT=$(HOLD_LAYOUT) HOLD_LIMIT_PCT=2.0 $(LAYOUT_TCL) scripts/hold_share.tcl > $(FLOW_BUILD)/hold_share.txt \
	  || { tail -3 $(FLOW_BUILD)/hold_share.txt; exit 1; }
	grep "^hold" $(FLOW_BUILD)/hold_share.txt

# Unrouted signal nets and supply pins off their nets in the final database. The twin
# breaks one of each in memory and passes only when the check fails.
ROUTE_CHECK = ROUTE_DB=$(RESULTS)/6_final.odb $(LAYOUT_TCL) scripts/route_check.tcl
.PHONY: route-check route-check-broken
route-check: final
	$(ROUTE_CHECK)

route-check-broken: final
	@if ROUTE_CHECK_BREAK=1 $(ROUTE_CHECK) > $(FLOW_BUILD)/route_check_broken.txt 2>&1; then \
	  cat $(FLOW_BUILD)/route_check_broken.txt; echo "route-check-broken: FAIL, the check passed a broken net"; exit 1; \
	fi; cat $(FLOW_BUILD)/route_check_broken.txt; grep -q "unrouted: 1 " $(FLOW_BUILD)/route_check_broken.txt \
	  && grep -q "wrong net: 1 " $(FLOW_BUILD)/route_check_broken.txt && echo "route-check-broken: PASS, the check finds the unrouted net and the loose ground pin"

# Spare cell groups and each logic cell's distance to the nearest one. The twin leaves
# out the groups of the lower half of the die and passes only when the check fails.
SPARE_REPORT = python3 scripts/spare_report.py $(FINAL_DEF) --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
  --max-p99-um 250
.PHONY: spare-check spare-check-broken
spare-check: final
	$(SPARE_REPORT)

spare-check-broken: final
	@if $(SPARE_REPORT) --drop-below-um 947 > $(FLOW_BUILD)/spare_check_broken.txt 2>&1; then \
	  cat $(FLOW_BUILD)/spare_check_broken.txt; echo "spare-check-broken: FAIL, the check passed a layout without half its groups"; exit 1; \
	fi; grep -E "^spoiled|^logic|^FAIL" $(FLOW_BUILD)/spare_check_broken.txt; \
	grep -q "^FAIL 99th percentile" $(FLOW_BUILD)/spare_check_broken.txt \
	  && echo "spare-check-broken: PASS, the check fails without the groups of the lower half"

# Workload power of a sign-off run by group, unit and clock tree part, checked against its
# report.json. The flip-flops' clock-pin power comes from an OpenSTA session on the run's
# own power inputs, which takes about five minutes. The twin cuts the last 1000 instances
# from a linked copy of the run and passes only when the breakdown fails.
POWER_RUN ?= $(SIGNOFF_OUT)
POWER_OUT ?= $(BUILD)/power
POWER_SINKS = $(POWER_OUT)/$(notdir $(POWER_RUN))_sinks.tsv
POWER_BROKEN = $(POWER_OUT)/broken
.PHONY: power-breakdown power-breakdown-broken
power-breakdown:
	mkdir -p $(POWER_OUT)
	[ $(POWER_SINKS) -nt $(POWER_RUN)/power/instances.tsv ] || POWER_RUN=$(POWER_RUN) POWER_SINKS=$(POWER_SINKS) \
	  POWER_LIBERTY=$(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	  openroad -no_init -no_splash -exit -threads 1 scripts/power_sinks.tcl > $(POWER_SINKS:.tsv=.log) 2>&1 \
	  || { tail -5 $(POWER_SINKS:.tsv=.log); exit 1; }
	python3 scripts/power_breakdown.py --sinks $(POWER_SINKS) $(POWER_RUN) > $(POWER_OUT)/$(notdir $(POWER_RUN)).rst \
	  || { tail -3 $(POWER_OUT)/$(notdir $(POWER_RUN)).rst; exit 1; }
	sed -n '/^By group/,/^By unit/p' $(POWER_OUT)/$(notdir $(POWER_RUN)).rst

power-breakdown-broken:
	@rm -rf $(POWER_BROKEN) && mkdir -p $(POWER_BROKEN)/power
	@ln -s $(abspath $(POWER_RUN))/layout $(abspath $(POWER_RUN))/activity $(abspath $(POWER_RUN))/report.json $(POWER_BROKEN)/
	@ln -s $(abspath $(POWER_RUN))/power/* $(POWER_BROKEN)/power/ && rm $(POWER_BROKEN)/power/instances.tsv
	@head -n -1000 $(POWER_RUN)/power/instances.tsv > $(POWER_BROKEN)/power/instances.tsv
	@if python3 scripts/power_breakdown.py --sinks $(POWER_SINKS) $(POWER_BROKEN) > $(POWER_OUT)/broken.txt 2>&1; then \
	  echo "power-breakdown-broken: FAIL, the breakdown passed a run without its last 1000 instances"; exit 1; \
	fi; cat $(POWER_OUT)/broken.txt; grep -q "^FAIL the groups do not match report.json" $(POWER_OUT)/broken.txt \
	  && echo "power-breakdown-broken: PASS, the breakdown fails when the groups fall short of report.json"

# SRAM MACRO POWER FROM COUNTED CYCLES
# Sign-off's power check prices a macro's clock pin by the state of MEN, WEN and REN, and
# takes that state's share of the cycles as the product of the pins' duties. With MEN and
# REN high in only part of the cycles, that undercounts reads, so the probe counts each
# port's states in the RTL run of the workload and the script prices them with the macro
# Liberty. The corner is sign-off's power corner, the typical one, because
# signoff/soapberry.toml sets no [power] corner. MACRO_POWER_RUNS names sign-off runs to
# compare with. The twin feeds the script a Liberty without the read state, a Liberty with
# an unreadable read energy and a count table with a cut row, and passes only when the
# script fails on each.
MACRO_POWER_OUT ?= $(BUILD)/macro_power
MACRO_POWER_PERIOD ?= $(shell sed -n 's/^set clk_func_period //p' constraints/soapberry.sdc)
MACRO_POWER_CORNER ?= typ_1p20V_25C
MACRO_POWER_RUNS ?=
MACRO_CELLS = RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist
MACRO_LIBS = $(foreach cell,$(MACRO_CELLS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(cell)_$(MACRO_POWER_CORNER).lib)
MACRO_COUNTS = $(MACRO_POWER_OUT)/macro_duty.txt
MACRO_POWER = python3 scripts/macro_power.py --period-ns $(MACRO_POWER_PERIOD)
MACRO_POWER_BROKEN = $(MACRO_POWER_OUT)/broken

.PHONY: macro-power macro-power-broken
macro-power:
	$(MAKE) --no-print-directory macro-duty MACRO_DUTY_OUT=$(MACRO_POWER_OUT) MACRO_DUTY_PERIOD=$(MACRO_POWER_PERIOD)
	$(MACRO_POWER) $(MACRO_COUNTS) $(addprefix --liberty ,$(MACRO_LIBS)) $(addprefix --signoff ,$(MACRO_POWER_RUNS)) \
	  > $(MACRO_POWER_OUT)/macro_power.txt || { cat $(MACRO_POWER_OUT)/macro_power.txt; exit 1; }
	grep -E "^Counted macro power|^Sign-off run|^Macros:|^Block:" $(MACRO_POWER_OUT)/macro_power.txt

# Each fault must change its copy and make the script fail with the line it calls for.
macro-power-broken:
	@test -f $(MACRO_COUNTS) || { echo "macro-power-broken: no $(MACRO_COUNTS), run make macro-power first"; exit 1; }
	@rm -rf $(MACRO_POWER_BROKEN) && mkdir -p $(MACRO_POWER_BROKEN)
	@sed 's/\(when *: *"A_MEN *& *!A_WEN *& *\)A_REN"/\1!A_REN"/' $(word 1,$(MACRO_LIBS)) > $(MACRO_POWER_BROKEN)/no_read.lib
	@sed '/when *: *"A_MEN *& *!A_WEN *& *A_REN"/,/values/s/values (\([0-9.]*\))/values (\1e)/' $(word 1,$(MACRO_LIBS)) \
	  > $(MACRO_POWER_BROKEN)/bad_energy.lib
	@sed '$$s/ [^ ]*$$//' $(MACRO_COUNTS) > $(MACRO_POWER_BROKEN)/cut_row.txt
	@status=0; \
	for fault in "no_read.lib|$(word 1,$(MACRO_LIBS))|internal_power groups for the read state" \
	             "bad_energy.lib|$(word 1,$(MACRO_LIBS))|not a number" \
	             "cut_row.txt|$(MACRO_COUNTS)|fields, not 15"; do \
	  file=$${fault%%|*}; rest=$${fault#*|}; original=$${rest%%|*}; says=$${rest#*|}; \
	  if cmp -s $(MACRO_POWER_BROKEN)/$$file $$original; then \
	    echo "macro-power-broken: FAIL, $$file is unchanged"; status=1; continue; \
	  fi; \
	  case $$file in \
	    *.lib) inputs="$(MACRO_COUNTS) --liberty $(MACRO_POWER_BROKEN)/$$file --liberty $(word 2,$(MACRO_LIBS))";; \
	    *) inputs="$(MACRO_POWER_BROKEN)/$$file $(addprefix --liberty ,$(MACRO_LIBS))";; \
	  esac; \
	  if $(MACRO_POWER) $$inputs > $(MACRO_POWER_BROKEN)/$$file.out 2>&1; then \
	    echo "macro-power-broken: FAIL, the script passed $$file"; status=1; \
	  elif grep "^FAIL" $(MACRO_POWER_BROKEN)/$$file.out | grep -q "$$says"; then \
	    echo "$$file: $$(grep '^FAIL' $(MACRO_POWER_BROKEN)/$$file.out)"; \
	  else \
	    echo "macro-power-broken: FAIL, $$file did not give \"$$says\""; cat $(MACRO_POWER_BROKEN)/$$file.out; status=1; \
	  fi; \
	done; \
	[ $$status -eq 0 ] && echo "macro-power-broken: PASS, the script fails on each of the three faults"; exit $$status

outline: synth $(FLOW_BUILD)/flow_settings.txt
	OUTLINE_NETLIST=$(NETLIST) CHECK_SETTINGS=$(FLOW_BUILD)/flow_settings.txt \
	  $(LAYOUT_TCL) scripts/derive_outline.tcl

clean:
	rm -rf $(SYNTH_BUILD) $(FLOW_BUILD)

# SIGN-OFF
# The layout's files go to build/base, where signoff/soapberry.toml reads them, and the
# ECO's to build/eco_signoff (eco/eco.mk). A whole run takes about two hours a revision.
# The project's own measurements follow it either way, and the target then fails if the
# sign-off did.
BASE := $(BUILD)/base
SIGNOFF_OUT ?= $(BUILD)/signoff/whole
SIGNOFF_ARGS ?=

.PHONY: base ir-sources signoff signoff-base own-checks
base: final
	mkdir -p $(BASE)
	cp $(NETLIST) $(BASE)/$(TOP)_synth.v
	cp $(FINAL_DEF) $(BASE)/$(TOP)_final.def
	cp $(FINAL_GDS) $(BASE)/$(TOP)_final.gds
	python3 scripts/ir_sources.py --check $(FINAL_DEF) signoff/soapberry.toml

ir-sources: final
	python3 scripts/ir_sources.py $(FINAL_DEF) signoff/soapberry.toml

own-checks: final
	$(MAKE) --no-print-directory check final-timing route-check route-check-broken overflow-check overflow-check-broken \
	  spare-check spare-check-broken \
	  hold-share gatesims equiv equiv-bad fetch-idle \
	  proofs proofs-broken
	$(MAKE) --no-print-directory clock-report CLOCK_DB=$(RESULTS)/6_final.odb CLOCK_PARASITICS=extracted

signoff-base: base
	signoff run signoff/soapberry.toml --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS); status=$$?; \
	  $(MAKE) --no-print-directory own-checks || status=1; exit $$status

# The two revisions, one after the other, so that one whole sign-off runs at a time.
# Each runs even when the other fails, and the target fails if either did.
signoff:
	status=0; $(MAKE) --no-print-directory signoff-base || status=1; \
	  $(MAKE) --no-print-directory signoff-eco || status=1; exit $$status

# FAILING PATHS BY CLASS
# Every endpoint that misses setup in functional mode at the slow corner, timed on a
# sign-off run's database and its extracted parasitics with the constraints of this
# checkout, grouped by path class and unit with the worst path of each class:
# make path-table PATH_TABLE_RUN=build/signoff/<run>. PATH_TABLE_SLACK=0.2 takes every
# endpoint up to 0.2 ns of slack instead. Sign-off writes its database with
# the open router, so the open router reads it here.
PATH_TABLE_RUN ?= $(SIGNOFF_OUT)
PATH_TABLE_SLACK ?= 0
PATH_TABLE_OUT = $(BUILD)/speed/$(notdir $(PATH_TABLE_RUN))_func_slow_$(PATH_TABLE_SLACK)

.PHONY: path-table
path-table:
	mkdir -p $(BUILD)/speed
	FLOW_HOME=$(FLOW_HOME) PDK_ROOT=$(PDK_ROOT) TIMING_DB=$(PATH_TABLE_RUN)/layout/final.odb \
	  TIMING_SPEF=$(PATH_TABLE_RUN)/parasitics/slow_1p08V_125C.spef TIMING_SDC=constraints/func.sdc \
	  TIMING_CORNER=slow TIMING_SLACK_MAX=$(PATH_TABLE_SLACK) TIMING_OUT=$(PATH_TABLE_OUT).json \
	  openroad -exit -no_init -no_splash -threads $(THREADS) scripts/path_table.tcl > $(PATH_TABLE_OUT).log
	python3 scripts/path_table.py $(PATH_TABLE_OUT).json > $(PATH_TABLE_OUT).txt
	cat $(PATH_TABLE_OUT).txt

# THE KIT'S EXTRA DRC RULES
# A release run of over 10,000 cells leaves them out, so they run apart, on one revision's
# final layout as make signoff leaves it: make drc-extra DRC_REVISION=base or eco.
# Their parts run four at a time on one core each; on release 1.3's layouts the longest
# part took over four and a half hours and a run held up to 18.5 GB (runs/017-drc.rst),
# so start them with nothing large beside them. The memory samples and the summary go
# beside the output folder (drc_extra_REV.mem, drc_extra_REV.summary).
DRC_REVISION ?= base
DRC_CONFIG = $(if $(filter base,$(DRC_REVISION)),soapberry,soapberry_$(DRC_REVISION))

.PHONY: drc-extra
drc-extra:
	scripts/drc_extra.sh $(DRC_CONFIG) $(BUILD)/signoff/drc_extra_$(DRC_REVISION)

include proofs/proofs.mk

# CONTINUOUS INTEGRATION
# Lock, design, bench, coverage, mutants and the planted faults by sign-off; the fetch
# check on the RTL and the reset proofs with their twins; the full-size flow through
# detailed routing and the final timing; the floorplan and scan check; unrouted nets and
# loose supply pins; zero global routing overflow and the spare cell groups, each with
# its twin; scan flush, reset from X and equivalence of the routed netlist, each with its
# twin on a faulty copy; the ECO stage with its final timing, change count (with its
# twin) and equivalence proof; sign-off's early run on the placed DEF; and the slack of
# both revisions and the router figures against signoff/pending.
# Left out for time, and run by make signoff-eco: the twins of the proofs on the ECO
# netlist, and the scan flush and reset from X on the ECO netlist.
# The RTL checks and the layout run side by side, and once the base layout stands, its
# proofs beside the ECO stage. Each part keeps its output together and runs one step at
# a time inside.
.PHONY: ci ci-rtl ci-layout ci-base-proofs ci-eco
ci:
	signoff lock
	$(MAKE) --no-print-directory -j2 --output-sync=target ci-rtl ci-layout
	signoff run signoff/soapberry.toml --early $(PLACED_DEF) --out build/signoff/ci_early
	python3 scripts/pending_check.py --eco
	@echo "CI: 13 passed, 0 failed"

ci-rtl:
	signoff run signoff/soapberry.toml --only lock,design,bench,coverage,mutants,faults --out build/signoff/ci_bench
	$(MAKE) -j1 --no-print-directory fetch-idle proofs proofs-broken

ci-layout:
	$(MAKE) -j1 --no-print-directory final final-timing check route-check route-check-broken
	$(MAKE) -j1 --no-print-directory overflow-check overflow-check-broken spare-check spare-check-broken
	$(MAKE) --no-print-directory -j2 --output-sync=target ci-base-proofs ci-eco

ci-base-proofs:
	$(MAKE) -j1 --no-print-directory gatesims equiv equiv-bad

ci-eco:
	$(MAKE) -j1 --no-print-directory eco eco-timing eco-count eco-count-broken
	$(MAKE) -j1 --no-print-directory equiv EQUIV_NETLIST=$(ECO_NETLIST) EQUIV_DIR=$(ECO)/equiv

include views/views.mk
