include tools/own_checks.mk
include flow/model_compare.mk

PNR_DIR ?= build/pnr
OWN_DIR := $(BUILD_DIR)/own_checks
OWN_TIMEOUT := timeout 900

# the newest layout stage unless one is given
OWN_STAGE ?= $(basename $(notdir $(lastword $(sort $(wildcard $(PNR_DIR)/[0-9]_*.v)))))
OWN_NETLIST = $(PNR_DIR)/$(OWN_STAGE).v
OWN_TREE_DB ?= $(PNR_DIR)/$(if $(wildcard $(PNR_DIR)/6_final.odb),6_final,3_cts).odb
# The clock cases add buffers that a routed database has no wires for, so they edit the clock tree stage.
OWN_CASE_TREE_DB := $(PNR_DIR)/3_cts.odb
# the chains as the clock tree stage stitched them again along the trees
OWN_STITCHING := $(PNR_DIR)/logs/3_cts.log

# the specification's figures
# 43,000 of logic and the spare clusters' cells: 54 of 14 in the base and 52 in the compact derivative
PLANNED_PLACED_CELLS := $(if $(filter xbs_slice_c,$(BLOCK)),43728,43756)
SLVT_LIMIT_PCT := 32
CLOCK_SKEW_LIMIT_PS := 80
CLOCK_MATCH_LIMIT_PS := 20
LATENCY_LIMIT_CYCLES := 8

# $(1) netlist, $(2) work folder, $(3) stitching report in place of the global placement log
scan_shift = python3 signoff/checks/scan_shift.py prepare --netlist $(1) --stitching $(or $(3),$(OWN_STITCHING)) --folder $(2) && \
	{ $(OWN_TIMEOUT) $(call own_sim,$(2)/files.f,scan_shift_tb) > $(2)/sim.log 2>&1; \
	python3 signoff/checks/scan_shift.py judge --folder $(2) --status $$?; }

# $(1) work folder, $(2) source option
four_state = python3 signoff/checks/four_state.py prepare --folder $(1) $(2) && \
	{ $(OWN_TIMEOUT) $(call own_sim,$(1)/files.f,four_state_tb) > $(1)/sim.log 2>&1; \
	python3 signoff/checks/four_state.py judge --folder $(1) --status $$?; }

# $(1) DEF, $(2) log, $(3) name in the verdict
floorplan_check = CHECK_DEF=$(1) $(OWN_TIMEOUT) $(PNR) flow/check_floorplan.tcl > $(2) 2>&1; \
	status=$$?; summary=$$(sed -n "s/^check: \([0-9]* passed, [0-9]* failed\)$$/\1/p" $(2)); \
	grep "^check: FAIL" $(2); \
	if [ $$status -eq 0 ] && echo "$$summary" | grep -q ", 0 failed$$"; then \
		echo "floorplan: PASS $$summary ($(3))"; \
	else \
		echo "floorplan: FAIL $${summary:-cannot run, status $$status} ($(3))"; failed=1; \
	fi

# $(1) corner, $(2) case script, $(3) database in place of the newest
clock_tree = CLOCK_TREE_DB=$(or $(3),$(OWN_TREE_DB)) CLOCK_TREE_CORNER=$(1) CLOCK_TREE_EDIT=$(2) CLOCK_TREE_SPEF=$(OWN_DIR)/clock_tree_$(1).spef \
	CLOCK_TREE_SDC=constraints/xbs_slice_func.sdc CLOCK_SKEW_LIMIT_PS=$(CLOCK_SKEW_LIMIT_PS) \
	CLOCK_MATCH_LIMIT_PS=$(CLOCK_MATCH_LIMIT_PS) $(OWN_TIMEOUT) $(PNR) signoff/checks/clock_tree.tcl

.PHONY: own-checks own-scan-shift own-four-state own-four-state-netlist own-slvt own-placed-size own-clock-tree \
	own-latency own-floorplan

# The compact derivative shares the RTL checks (four-state RTL, latency and flag faults) with the base and
# runs those of its own layout.
ifeq ($(BLOCK),xbs_slice_c)
OWN_CHECKS := own-scan-shift own-four-state-netlist own-slvt own-placed-size own-clock-tree own-floorplan \
	own-spare-cells own-model-compare-c
else
OWN_CHECKS := own-scan-shift own-four-state own-four-state-netlist own-slvt own-placed-size own-clock-tree \
	own-latency own-floorplan own-spare-cells own-model-compare own-flag-faults
endif

own-scan-shift:
	@$(call scan_shift,$(OWN_NETLIST),$(OWN_DIR)/scan_shift)

own-four-state:
	@$(call four_state,$(OWN_DIR)/four_state)

own-four-state-netlist:
	@$(call four_state,$(OWN_DIR)/four_state_netlist,--netlist $(OWN_NETLIST))

own-slvt:
	@python3 signoff/checks/slvt_share.py $(OWN_NETLIST) --limit-pct $(SLVT_LIMIT_PCT)

own-placed-size:
	@python3 signoff/checks/placed_size.py $(OWN_NETLIST) --planned $(PLANNED_PLACED_CELLS)

own-clock-tree:
	@mkdir -p $(OWN_DIR)
	@failed=0; for corner in SS FF; do \
		$(call clock_tree,$$corner) > $(OWN_DIR)/clock_tree_$$corner.log 2>&1 || failed=1; \
		grep "^clock_" $(OWN_DIR)/clock_tree_$$corner.log || \
			{ echo "clock_tree $$corner: FAIL cannot run"; tail -5 $(OWN_DIR)/clock_tree_$$corner.log; failed=1; }; \
	done; exit $$failed

# the testbench asserts the latency in every run, and this reads the workload run's count
own-latency: bench-rtl
	@python3 signoff/checks/latency.py $(BENCH_DIR)/workload.log --limit-cycles $(LATENCY_LIMIT_CYCLES)

# outline, utilization, pins and chains are judged by the floorplan check, on the floorplan and the newest stage
own-floorplan:
	@mkdir -p $(OWN_DIR)
	@failed=0; for stage in $(sort 1_floorplan $(OWN_STAGE)); do \
		$(call floorplan_check,$(PNR_DIR)/$$stage.def,$(OWN_DIR)/floorplan_$$stage.log,$$stage.def); \
	done; exit $$failed

own-checks:
	@passed=0; failed=0; \
	for check in $(OWN_CHECKS); do \
		if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "own checks: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# a functional flop of an ingress port, which the spare case puts a spare flop ahead of
OWN_TRIAL_FLOP := g_ingress[8].u_ingress_port.data_q[26]$$_DFF_P_

# bad cases
# each case runs a check on a bad input, and counts as caught only where the check fails with its own finding
# rather than being unable to run.

# $(1) case, $(2) exit status of the check, $(3) finding
caught = status=$(2); grep -E ": (PASS|FAIL)" $(OWN_DIR)/cases/$(1).log; \
	if [ $$status -eq 0 ]; then echo "case $(1): NOT CAUGHT"; exit 1; fi; \
	grep -q "$(3)" $(OWN_DIR)/cases/$(1).log || { echo "case $(1): failed without the finding"; exit 1; }; \
	echo "case $(1): caught"

.PHONY: own-checks-cases own-case-scan-shift own-case-four-state own-case-slvt own-case-placed-size \
	own-case-clock-skew own-case-clock-match own-case-latency

OWN_CASES := own-case-scan-shift own-case-four-state own-case-slvt own-case-placed-size own-case-clock-skew \
	own-case-clock-match own-case-latency own-case-spare-cells own-case-scan-nonscan own-case-model-compare \
	own-case-scan-spare own-case-spare-unlisted own-case-flag-faults

own-case-scan-shift:
	@mkdir -p $(OWN_DIR)/cases/scan_shift
	@python3 signoff/checks/netlist_edit.py $(OWN_NETLIST) tests/cases/scan_unstitched_flop.txt \
		$(OWN_DIR)/cases/scan_shift/netlist.v > $(OWN_DIR)/cases/scan_shift.log
	@{ $(call scan_shift,$(OWN_DIR)/cases/scan_shift/netlist.v,$(OWN_DIR)/cases/scan_shift); } \
		>> $(OWN_DIR)/cases/scan_shift.log 2>&1; \
	$(call caught,scan_shift,$$?,^scan_shift: FAIL [0-9]* of 16 chains shift)

# a spare flop on the functional next state of an ingress flop, left off the chains
own-case-scan-spare:
	@mkdir -p $(OWN_DIR)/cases/scan_spare
	@python3 tests/cases/spare_stitch.py --netlist $(OWN_NETLIST) --stitching $(OWN_STITCHING) --cluster spare03 \
		--flop '$(OWN_TRIAL_FLOP)' --unstitched --out $(OWN_DIR)/cases/scan_spare/layout > $(OWN_DIR)/cases/scan_spare.log
	@{ $(call scan_shift,$(OWN_DIR)/cases/scan_spare/layout/6_final.v,$(OWN_DIR)/cases/scan_spare,$(OWN_DIR)/cases/scan_spare/layout/scan_chains.txt); } \
		>> $(OWN_DIR)/cases/scan_spare.log 2>&1; \
	$(call caught,scan_spare,$$?,^scan_shift: spare03_dff_0 (DFFHQNx1_ASAP7_75t_R) is in no chain and has no scan input)

own-case-four-state:
	@rm -rf $(OWN_DIR)/cases/four_state
	@mkdir -p $(OWN_DIR)/cases/four_state/rtl
	@cp rtl/*.sv $(OWN_DIR)/cases/four_state/rtl/
	@patch -s -p1 -d $(OWN_DIR)/cases/four_state < tests/cases/four_state_bvalid_no_reset.patch
	@{ $(call four_state,$(OWN_DIR)/cases/four_state,--rtl-root $(OWN_DIR)/cases/four_state); } \
		> $(OWN_DIR)/cases/four_state.log 2>&1; \
	$(call caught,four_state,$$?,^four_state: s_axi_bvalid unknown)

own-case-slvt:
	@mkdir -p $(OWN_DIR)/cases
	@python3 signoff/checks/slvt_share.py tests/cases/slvt_heavy.v --limit-pct $(SLVT_LIMIT_PCT) \
		> $(OWN_DIR)/cases/slvt.log 2>&1; \
	$(call caught,slvt,$$?,^slvt_share: FAIL [0-9.]*% SLVT)

own-case-placed-size:
	@mkdir -p $(OWN_DIR)/cases
	@python3 signoff/checks/placed_size.py tests/cases/placed_size_truncated.v --planned $(PLANNED_PLACED_CELLS) \
		> $(OWN_DIR)/cases/placed_size.log 2>&1; \
	$(call caught,placed_size,$$?,^placed_size: FAIL cannot run: no complete module)

own-case-clock-skew:
	@mkdir -p $(OWN_DIR)/cases
	@$(call clock_tree,SS,tests/cases/clock_skew_late_sram.tcl,$(OWN_CASE_TREE_DB)) > $(OWN_DIR)/cases/clock_skew.log 2>&1; \
	$(call caught,clock_skew,$$?,^clock_skew SS: FAIL [0-9.]* ps)

own-case-clock-match:
	@mkdir -p $(OWN_DIR)/cases
	@$(call clock_tree,SS,tests/cases/clock_match_late_axi.tcl,$(OWN_CASE_TREE_DB)) > $(OWN_DIR)/cases/clock_match.log 2>&1; \
	$(call caught,clock_match,$$?,^clock_match SS: FAIL axi_clk [-+][0-9.]* ps)

own-case-latency:
	@mkdir -p $(OWN_DIR)/cases
	@python3 signoff/checks/latency.py tests/cases/latency_late_word.txt --limit-cycles $(LATENCY_LIMIT_CYCLES) \
		> $(OWN_DIR)/cases/latency.log 2>&1; \
	$(call caught,latency,$$?,^latency: FAIL 9 cycles)

# every bad case, and the floorplan check's own
own-checks-cases:
	@passed=0; failed=0; \
	for case in $(OWN_CASES) check-cases; do \
		if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$case; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "bad cases: $$passed caught, $$failed missed"; \
	[ $$failed -eq 0 ]

include signoff/flag_faults.mk
