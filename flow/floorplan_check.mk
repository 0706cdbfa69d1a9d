# floorplan and scan checks
$(PNR_DIR)/check_%.txt: $(PNR_DIR)/%.odb flow/check_floorplan.tcl flow/$(BLOCK)/floorplan_targets
	CHECK_DEF=$(PNR_DIR)/$*.def $(PNR) flow/check_floorplan.tcl > $(LOG_DIR)/check_$*.log 2>&1 || \
		{ grep "FAIL\|rror" $(LOG_DIR)/check_$*.log; exit 1; }
	grep "^check:" $(LOG_DIR)/check_$*.log > $@
	tail -1 $@

# bad cases
# Every case must fail the check. A case run with the block's own targets that fails only on reading
# them was never judged, so it stops the rule like a case that passes.
# $(1) DEF, $(2) log, $(3) environment of the check where it is not the block's own
floorplan_case = if env $(3) CHECK_DEF=$(1) $(PNR) flow/check_floorplan.tcl > $(2) 2>&1; then \
		echo "$(1)$(if $(3), with env $(3)) passed the floorplan check"; exit 1; \
	fi; \
	grep -q "^check: FAIL" $(2) || { tail -5 $(2); exit 1; }; \
	$(if $(3),,! grep -q "^check: FAIL targets" $(2) || { grep "^check: FAIL targets" $(2); exit 1; };) \
	echo "$(1)$(if $(3), with env $(3)): $$(grep -c '^check: FAIL' $(2)) faults found"

.PHONY: check-cases
ifeq ($(BLOCK),xbs_slice)
check-cases:
	mkdir -p $(LOG_DIR)
	for case in tests/cases/*.def; do \
		$(call floorplan_case,$$case,$(LOG_DIR)/case.log); \
	done
else

# The derivative's cases are bad copies of its own floorplan, which must pass the check first. A study
# floorplan can stand in for it (PNR_DIR=build/c_study/NAME, with COMPACT_ARRANGEMENT where it differs).
COMPACT_CASE_SEED ?= $(PNR_DIR)/1_floorplan.def
COMPACT_CASE_DIR := $(PNR_DIR)/cases

check-cases:
	@test -f $(COMPACT_CASE_SEED) || { echo "no floorplan $(COMPACT_CASE_SEED) to copy: make compact-floorplan"; exit 1; }
	mkdir -p $(COMPACT_CASE_DIR)
	CHECK_DEF=$(COMPACT_CASE_SEED) $(PNR) flow/check_floorplan.tcl > $(COMPACT_CASE_DIR)/good.log 2>&1 || \
		{ grep "^check: FAIL\|rror" $(COMPACT_CASE_DIR)/good.log; echo "$(COMPACT_CASE_SEED) fails its own check"; exit 1; }
	@echo "$(COMPACT_CASE_SEED): $$(tail -1 $(COMPACT_CASE_DIR)/good.log)"

# the good floorplan without the derivative's targets
	@$(call floorplan_case,$(COMPACT_CASE_SEED),$(COMPACT_CASE_DIR)/block_missing.log,-u FLOW_BLOCK)
	@$(call floorplan_case,$(COMPACT_CASE_SEED),$(COMPACT_CASE_DIR)/block_revb.log,FLOW_BLOCK=xbs_slice_revb)
	@$(call floorplan_case,$(COMPACT_CASE_SEED),$(COMPACT_CASE_DIR)/block_base.log,FLOW_BLOCK=xbs_slice)

# bad copies, each removed once caught
	rm -f $(COMPACT_CASE_DIR)/floorplan_c_*.def
	$(PYTHON_EXE) tests/cases/floorplan_c_cases.py --def $(COMPACT_CASE_SEED) --out $(COMPACT_CASE_DIR)
	@for case in $(COMPACT_CASE_DIR)/floorplan_c_*.def; do \
		$(call floorplan_case,$$case,$${case%.def}.log); \
		rm $$case; \
	done
endif
