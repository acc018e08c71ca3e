# GLOBAL ROUTING OVERFLOW
# Every global route of the router's global routing step ends with zero overflow
# (tools/overflow_check.py reads its log). The twin passes only when the check fails on
# two faulty copies of the log: one with an incremental route left over capacity, one
# whose last full route ends with an overflow of 1.
GRT_LOG = $(FLOW_BUILD)/logs/ihp-sg13g2/$(TOP)/base/5_1_grt.log

.PHONY: overflow-check overflow-check-broken
overflow-check: route
	python3 tools/overflow_check.py $(GRT_LOG)

overflow-check-broken: route
	python3 tools/overflow_check.py $(GRT_LOG) --fault incremental $(FLOW_BUILD)/grt_broken_incremental.log
	python3 tools/overflow_check.py $(GRT_LOG) --fault total $(FLOW_BUILD)/grt_broken_total.log
	@for fault in incremental total; do \
	  if python3 tools/overflow_check.py $(FLOW_BUILD)/grt_broken_$$fault.log > $(FLOW_BUILD)/grt_broken_$$fault.txt; then \
	    cat $(FLOW_BUILD)/grt_broken_$$fault.txt; echo "overflow-check-broken: FAIL, the check passed the $$fault fault"; exit 1; \
	  fi; grep "^FAIL" $(FLOW_BUILD)/grt_broken_$$fault.txt; \
	done
	@echo "overflow-check-broken: PASS, the check fails on both faulty logs"
