# GLOBAL ROUTING OVERFLOW
# Every global route of the router's global routing step ends with zero overflow
# (tools/overflow_check.py reads its log), or with no more tracks over the adjusted
# capacity than a flow-overflow row in signoff/pending lists. The twin runs without the
# list. An incremental route that prints no figure
# after its reroute passes is listed but not judged when a later route of all nets
# replaces it. The twin plants each fault in a copy of the log
# and passes only when the check fails on it with the fault's own FAIL line, which the
# unchanged log does not give: a final overflow of 1 in the last full route (total), an
# incremental route left over capacity (incremental), an overflow line that cannot be
# read (mangled), an overflow message of a code that the check does not know (unknown),
# and an incremental route with overflow and no final figure that no full route follows
# (unreplaced).
GRT_LOG = $(FLOW_BUILD)/logs/ihp-sg13g2/$(TOP)/base/5_1_grt.log
OVERFLOW_BROKEN ?= $(FLOW_BUILD)/overflow_broken
OVERFLOW_FAULTS = total incremental mangled unknown unreplaced

.PHONY: overflow-check overflow-check-broken
overflow-check: route
	python3 tools/overflow_check.py $(GRT_LOG) --pending signoff/pending

overflow-check-broken: route
	@mkdir -p $(OVERFLOW_BROKEN)
	@python3 tools/overflow_check.py $(GRT_LOG) > $(OVERFLOW_BROKEN)/unchanged.txt; \
	grep -q "^overflow check: " $(OVERFLOW_BROKEN)/unchanged.txt \
	  || { cat $(OVERFLOW_BROKEN)/unchanged.txt; echo "overflow-check-broken: FAIL, the check gave no verdict on the unchanged log"; exit 1; }; \
	status=0; \
	for fault in $(OVERFLOW_FAULTS); do \
	  expected=$$(python3 tools/overflow_check.py $(GRT_LOG) --fault $$fault $(OVERFLOW_BROKEN)/$$fault.log) || exit 1; \
	  if python3 tools/overflow_check.py $(OVERFLOW_BROKEN)/$$fault.log > $(OVERFLOW_BROKEN)/$$fault.txt; then \
	    cat $(OVERFLOW_BROKEN)/$$fault.txt; echo "overflow-check-broken: FAIL, the check passed the $$fault fault"; status=1; \
	  elif grep -qF "$$expected" $(OVERFLOW_BROKEN)/unchanged.txt || ! grep -qF "$$expected" $(OVERFLOW_BROKEN)/$$fault.txt; then \
	    cat $(OVERFLOW_BROKEN)/$$fault.txt; echo "overflow-check-broken: FAIL, the $$fault fault did not fail with \"$$expected\""; status=1; \
	  else \
	    echo "$$fault: $$(grep -F "$$expected" $(OVERFLOW_BROKEN)/$$fault.txt)"; \
	  fi; \
	done; \
	echo "flow-overflow 0 a row that lists no track" > $(OVERFLOW_BROKEN)/pending_zero; \
	if python3 tools/overflow_check.py $(GRT_LOG) --pending $(OVERFLOW_BROKEN)/pending_zero > $(OVERFLOW_BROKEN)/pending_zero.txt; then \
	  cat $(OVERFLOW_BROKEN)/pending_zero.txt; echo "overflow-check-broken: FAIL, a row of 0 tracks let the log pass"; status=1; \
	else \
	  echo "pending_zero: $$(tail -1 $(OVERFLOW_BROKEN)/pending_zero.txt)"; \
	fi; \
	[ $$status = 0 ] && echo "overflow-check-broken: PASS, the check fails on each of the $(words $(OVERFLOW_FAULTS)) faulty logs for its own reason, and under a row of 0 tracks"; \
	exit $$status
