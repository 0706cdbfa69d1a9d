# floorplan and scan checks
$(PNR_DIR)/check_%.txt: $(PNR_DIR)/%.odb flow/check_floorplan.tcl
	CHECK_DEF=$(PNR_DIR)/$*.def $(PNR) flow/check_floorplan.tcl > $(LOG_DIR)/check_$*.log 2>&1 || \
		{ grep "FAIL\|rror" $(LOG_DIR)/check_$*.log; exit 1; }
	grep "^check:" $(LOG_DIR)/check_$*.log > $@
	tail -1 $@

# every bad case must fail the check
.PHONY: check-cases
check-cases:
	mkdir -p $(LOG_DIR)
	for case in tests/cases/*.def; do \
		if CHECK_DEF=$$case $(PNR) flow/check_floorplan.tcl > $(LOG_DIR)/case.log 2>&1; then \
			echo "$$case passed the floorplan check"; exit 1; \
		fi; \
		grep -q "^check: FAIL" $(LOG_DIR)/case.log || { tail -5 $(LOG_DIR)/case.log; exit 1; }; \
		echo "$$case: $$(grep -c '^check: FAIL' $(LOG_DIR)/case.log) faults found"; \
	done

