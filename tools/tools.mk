# Including this file must not change the default goal of the project's Makefile.
tools_default_goal := $(.DEFAULT_GOAL)

# the block's build folder, build/ for the base and build/c for the compact derivative
BUILD_DIR ?= build
SYNTH_NETLIST := $(BUILD_DIR)/synth/xbs_slice.v
PNR_THREADS ?= 4
PNR = laypnr -no_init -no_splash -threads $(PNR_THREADS) -exit
SIM = poppy

# content stamps
# A stamp is rewritten only when the hashed files or the command change, so whatever depends on it
# reruns on new content and never on a newer date alone.
content_stamp = mkdir -p $(@D) && { echo '$(2)'; sha256sum $(1); } > $@.new && \
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: tools-always
tools-always:

# synthesis
SYNTH_DIR := $(BUILD_DIR)/synth
SYNTH_RTL = $(sort $(wildcard rtl/*.sv))
SYNTH_SDC := constraints/xbs_slice_func.sdc
SYNTH_INPUTS = tools/synth.tcl $(SYNTH_RTL) $(SYNTH_SDC) constraints/xbs_slice_common.sdc constraints/xbs_slice_grade.sdc \
	/opt/signoff/sdc.tcl
SYNTH_PARAMETERS ?=
SYNTH_CMD = SPEED_GRADE_MHZ=$(SPEED_GRADE_MHZ) gatesyn tools/synth.tcl $(SYNTH_DIR) $(SYNTH_SDC) $(SYNTH_PARAMETERS) $(SYNTH_RTL)

$(SYNTH_DIR)/inputs.sha256: tools-always
	@$(call content_stamp,$(SYNTH_INPUTS),$(SYNTH_CMD))

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	rm -rf $(SYNTH_DIR)/stages
	$(SYNTH_CMD) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; rm -f $@; exit 1; }
	cat $(SYNTH_DIR)/summary.txt

.PHONY: synth
synth: $(SYNTH_NETLIST)

# equivalence
# The checker refuses paths through the build link and inputs in its own folder, so each job runs in the
# real folder and reads copies one level below it.
EQCHECK_ROOT = $(shell mkdir -p $(BUILD_DIR) && readlink -f $(BUILD_DIR))/eqcheck
EQCHECK_CLOCKS := [clk, axi_clk]
EQCHECK_THREADS ?= 4

# $(1) job name, $(2) netlist, $(3) output left out of both designs, $(4) extra job line, $(5) synthesis folder
# and $(6) RTL files, by default those of release 1.1
# Where the reference holds an x (a read past the end of the DEPTH 6 elastic buffer, for one), the netlist
# may take any value there, so the job says dont_care. Otherwise it must agree for every value of an x.
define eqcheck_job
	rm -rf $(EQCHECK_ROOT)/$(1)
	mkdir -p $(EQCHECK_ROOT)/$(1)/in
	$(if $(3),python3 tools/drop_output.py $(2) $(3),cp $(2)) $(EQCHECK_ROOT)/$(1)/in/netlist.v
	cp -r $(or $(5),$(SYNTH_DIR))/stages $(EQCHECK_ROOT)/$(1)/in/stages
	gatesyn ref --top xbs_slice $(foreach lib,$(shell cat $(or $(5),$(SYNTH_DIR))/libraries.txt),--lib $(lib)) \
		$(if $(3),--remove-port $(3)) --findings $(EQCHECK_ROOT)/$(1)/in/reference.findings \
		-o $(EQCHECK_ROOT)/$(1)/in/reference.v $(or $(6),$(SYNTH_RTL)) > $(EQCHECK_ROOT)/$(1)/reference.log 2>&1
	golden_x=free; \
	if grep -qE '^(x|undriven|full_case|parallel_case) ' $(EQCHECK_ROOT)/$(1)/in/reference.findings; then \
		golden_x=dont_care; \
	fi; \
	{ echo "input_paths:"; \
	  echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
	  echo "  - ['in/netlist.v', 'in/reference.v.boxes']"; \
	  echo "verilog_design1_top: 'xbs_slice'"; \
	  echo "verilog_design2_top: 'xbs_slice'"; \
	  echo "liberty_files: [$$(sed "s/.*/'&'/" $(or $(5),$(SYNTH_DIR))/libraries.txt | paste -sd, -)]"; \
	  echo "mode: replace"; \
	  echo "golden_x: $$golden_x"; \
	  echo "coarse_cells: true"; \
	  echo "clock: $(EQCHECK_CLOCKS)"; \
	  echo "control_rule: off"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(EQCHECK_THREADS)"; \
	  echo "budget_wall_s: 3600"; \
	  echo "report_json: report.json"; \
	  echo "log_file: eqcheck.log"; \
	  $(if $(4),echo "$(4)";) } > $(EQCHECK_ROOT)/$(1)/job.yaml
	cd $(EQCHECK_ROOT)/$(1) && eqcheck --config job.yaml > verdict.txt 2>&1; \
		status=$$?; tail -1 verdict.txt; exit $$status
endef

$(BUILD_DIR)/eqcheck/synth.sha256: $(SYNTH_NETLIST) tools-always
	@$(call content_stamp,$(SYNTH_NETLIST) $(SYNTH_RTL) tools/tools.mk,synth)

$(BUILD_DIR)/eqcheck/synth.pass: $(BUILD_DIR)/eqcheck/synth.sha256
	$(call eqcheck_job,synth,$(SYNTH_NETLIST))
	touch $@

# The placed netlist carries stitched scan chains. It is compared in functional mode, and the scan outputs,
# which the RTL ties low, are left out of both designs.
EQCHECK_PLACED_NETLIST ?= $(BUILD_DIR)/pnr/2_1_global.v
EQCHECK_FUNCTIONAL := constants: {scan_en: 0, test_mode: 0}

$(BUILD_DIR)/eqcheck/place.sha256: $(EQCHECK_PLACED_NETLIST) tools-always
	@$(call content_stamp,$(EQCHECK_PLACED_NETLIST) $(SYNTH_RTL) tools/tools.mk tools/drop_output.py,place)

$(BUILD_DIR)/eqcheck/place.pass: $(BUILD_DIR)/eqcheck/place.sha256 $(SYNTH_NETLIST)
	$(call eqcheck_job,place,$(EQCHECK_PLACED_NETLIST),scan_out,$(EQCHECK_FUNCTIONAL))
	touch $@

# revision B's netlist is compared as the placed one is
EQCHECK_REVB_NETLIST ?= build/eco/revb/6_final.v

$(BUILD_DIR)/eqcheck/revb.sha256: $(EQCHECK_REVB_NETLIST) tools-always
	@$(call content_stamp,$(EQCHECK_REVB_NETLIST) $(SYNTH_RTL) tools/tools.mk tools/drop_output.py,revb)

$(BUILD_DIR)/eqcheck/revb.pass: $(BUILD_DIR)/eqcheck/revb.sha256 $(SYNTH_NETLIST)
	$(call eqcheck_job,revb,$(EQCHECK_REVB_NETLIST),scan_out,$(EQCHECK_FUNCTIONAL))
	touch $@

# the routed revision A netlist is compared as the placed one is
EQCHECK_ROUTE_NETLIST ?= $(BUILD_DIR)/pnr/6_final.v

$(BUILD_DIR)/eqcheck/route.sha256: $(EQCHECK_ROUTE_NETLIST) tools-always
	@$(call content_stamp,$(EQCHECK_ROUTE_NETLIST) $(SYNTH_RTL) tools/tools.mk tools/drop_output.py,route)

$(BUILD_DIR)/eqcheck/route.pass: $(BUILD_DIR)/eqcheck/route.sha256 $(SYNTH_NETLIST)
	$(call eqcheck_job,route,$(EQCHECK_ROUTE_NETLIST),scan_out,$(EQCHECK_FUNCTIONAL))
	touch $@

.PHONY: eqcheck eqcheck-place eqcheck-revb eqcheck-route
eqcheck: $(BUILD_DIR)/eqcheck/synth.pass
eqcheck-place: $(BUILD_DIR)/eqcheck/place.pass
eqcheck-revb: $(BUILD_DIR)/eqcheck/revb.pass
eqcheck-route: $(BUILD_DIR)/eqcheck/route.pass

# tool-neutral names for the rest of the project
.PHONY: equivalence equivalence-place equivalence-revb equivalence-route
equivalence: eqcheck
equivalence-place: eqcheck-place
equivalence-revb: eqcheck-revb
equivalence-route: eqcheck-route

.DEFAULT_GOAL := $(tools_default_goal)
