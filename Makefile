DESIGN := xbs_slice
PNR_DIR := build/pnr
LOG_DIR := $(PNR_DIR)/logs

.DEFAULT_GOAL := place

include tools/tools.mk
include tb/bench.mk
include signoff/checks.mk

# flow settings
export FLOW_RESULTS := $(PNR_DIR)
export FLOW_NETLIST := $(SYNTH_NETLIST)
export FLOW_SDC := constraints/xbs_slice_func.sdc
export FLOW_THREADS := 4
export FLOW_HOOKS := tools/hooks
FLOW_HOOK_FILES = $(wildcard $(FLOW_HOOKS)/*.tcl)
FLOW_SDC_FILES := $(FLOW_SDC) constraints/xbs_slice_common.sdc

# A stamp holds the hashes of a stage's inputs and is rewritten only when they change, so a stage
# reruns on new content and never on a newer date alone.
stamp = mkdir -p $(@D) && sha256sum $(1) > $@.new && \
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# $(1) stage, $(2) script
define run_stage
	mkdir -p $(LOG_DIR)
	/usr/bin/time -f "$(1): %e s, %M kB" -o $(LOG_DIR)/$(1).time \
		$(PNR) $(2) > $(LOG_DIR)/$(1).log 2>&1 || { tail -20 $(LOG_DIR)/$(1).log; exit 1; }
	cat $(LOG_DIR)/$(1).time
endef

.PHONY: always
always:

# floorplan, pins, power grid and scan flops
FLOORPLAN_INPUTS = $(SYNTH_NETLIST) $(FLOW_SDC_FILES) flow/setup.tcl flow/floorplan.tcl flow/pins.tcl \
	flow/pdn.tcl flow/scan.tcl

$(PNR_DIR)/1_floorplan.sha256: $(SYNTH_NETLIST) always
	@$(call stamp,$(FLOORPLAN_INPUTS))

$(PNR_DIR)/1_floorplan.odb: $(PNR_DIR)/1_floorplan.sha256
	$(call run_stage,1_floorplan,flow/floorplan.tcl)

# global placement and scan chains
GLOBAL_INPUTS = $(PNR_DIR)/1_floorplan.sha256 flow/setup.tcl flow/global_place.tcl flow/scan.tcl $(FLOW_HOOK_FILES)

$(PNR_DIR)/2_1_global.sha256: $(PNR_DIR)/1_floorplan.odb always
	@$(call stamp,$(GLOBAL_INPUTS))

$(PNR_DIR)/2_1_global.odb: $(PNR_DIR)/2_1_global.sha256
	$(call run_stage,2_1_global,flow/global_place.tcl)

# repair and detailed placement
PLACE_INPUTS = $(PNR_DIR)/2_1_global.sha256 flow/setup.tcl flow/place.tcl $(FLOW_HOOK_FILES)

$(PNR_DIR)/2_2_place.sha256: $(PNR_DIR)/2_1_global.odb always
	@$(call stamp,$(PLACE_INPUTS))

$(PNR_DIR)/2_2_place.odb: $(PNR_DIR)/2_2_place.sha256
	$(call run_stage,2_2_place,flow/place.tcl)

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

# picture
# a palette of 16 colours keeps the PNG near 80 kB
$(PNR_DIR)/$(DESIGN)_place.png: $(PNR_DIR)/2_2_place.odb flow/picture.tcl
	PICTURE_DEF=$(PNR_DIR)/2_2_place.def PICTURE_PNG=$(PNR_DIR)/picture_full.png QT_QPA_PLATFORM=offscreen \
		openroad -no_init -no_splash -exit flow/picture.tcl > $(LOG_DIR)/picture.log 2>&1
	convert $(PNR_DIR)/picture_full.png -colors 16 $@ || cp $(PNR_DIR)/picture_full.png $@

.PHONY: floorplan global_place place picture ci-flow early
floorplan: $(PNR_DIR)/check_1_floorplan.txt
global_place: $(PNR_DIR)/2_1_global.odb
place: $(PNR_DIR)/check_1_floorplan.txt $(PNR_DIR)/check_2_2_place.txt
picture: $(PNR_DIR)/$(DESIGN)_place.png

# the CI flow ends at global placement
ci-flow: $(PNR_DIR)/check_1_floorplan.txt $(PNR_DIR)/check_2_1_global.txt check-cases

early: $(PNR_DIR)/2_1_global.odb
	signoff run signoff/$(DESIGN).toml --early $(PNR_DIR)/2_1_global.def

# the testbench on the RTL: the project's test command
.PHONY: test
test: bench-rtl
