# Including this file must not change the default goal of the project's Makefile.
tools_default_goal := $(.DEFAULT_GOAL)

SYNTH_NETLIST := build/synth/xbs_slice.v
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
SYNTH_DIR := build/synth
SYNTH_RTL = $(sort $(wildcard rtl/*.sv))
SYNTH_SDC := constraints/xbs_slice_func.sdc
SYNTH_INPUTS = tools/synth.tcl $(SYNTH_RTL) $(SYNTH_SDC) constraints/xbs_slice_common.sdc /opt/signoff/sdc.tcl
SYNTH_PARAMETERS ?=
SYNTH_CMD = gatesyn tools/synth.tcl $(SYNTH_DIR) $(SYNTH_SDC) $(SYNTH_PARAMETERS) $(SYNTH_RTL)

$(SYNTH_DIR)/inputs.sha256: tools-always
	@$(call content_stamp,$(SYNTH_INPUTS),$(SYNTH_CMD))

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	rm -rf $(SYNTH_DIR)/stages
	$(SYNTH_CMD) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; rm -f $@; exit 1; }
	cat $(SYNTH_DIR)/summary.txt

.PHONY: synth
synth: $(SYNTH_NETLIST)

# synthesis of the patched RTL of change 1
# Release 1.1's synthesis is run again on the frozen RTL to write its choices and borders, and must give
# release 1.1's netlist byte for byte. The patched RTL is then built with the same settings and those choices,
# so that the vote comes out as the layout has it and the equivalence check can pair its inner nets.
ECO1_SRC_DIR ?= build/eco1/src
ECO1_BASE_DIR ?= build/eco1/synth_base
ECO1_SYNTH_DIR ?= build/eco1/synth
ECO1_SYNTH_NETLIST := $(ECO1_SYNTH_DIR)/xbs_slice.v
ECO1_SYNTH_RTL = $(patsubst rtl/%,$(ECO1_SRC_DIR)/rtl/%,$(SYNTH_RTL))
ECO1_BASE_INPUTS = tools/synth_eco1.tcl $(SYNTH_INPUTS) $(SYNTH_NETLIST)
ECO1_BASE_CMD = gatesyn tools/synth_eco1.tcl base $(SYNTH_NETLIST) $(ECO1_BASE_DIR) $(SYNTH_SDC) \
	$(SYNTH_PARAMETERS) $(SYNTH_RTL)
ECO1_SYNTH_INPUTS = tools/synth_eco1.tcl tools/synth.tcl $(ECO1_SYNTH_RTL) $(SYNTH_SDC) \
	constraints/xbs_slice_common.sdc /opt/signoff/sdc.tcl $(ECO1_BASE_DIR)/choices.txt $(ECO1_BASE_DIR)/borders.txt
ECO1_SYNTH_CMD = gatesyn tools/synth_eco1.tcl like $(ECO1_BASE_DIR) $(ECO1_SYNTH_DIR) $(SYNTH_SDC) \
	$(SYNTH_PARAMETERS) $(ECO1_SYNTH_RTL)
ECO1_FLAGS := u_control_registers/schedule_flags[1] u_control_registers/schedule_flags[2] \
	u_control_registers/schedule_flags[3]

# the new flags must come out of synthesis as registers of their own RTL names
eco1_flags_kept = awk -F'\t' -v flags="$(ECO1_FLAGS)" \
	'BEGIN { count = split(flags, wanted, " ") } $$2 == "kept" { kept[$$1] = 1 } \
	END { for (i = 1; i <= count; i++) if (!(wanted[i] in kept)) { print "synthesis: " wanted[i] " not kept"; missing++ } \
	exit missing > 0 }' $(1)/registers.tsv

# cells of a unit, or of the whole block, in a synthesis summary
summary_cells = sed -n 's/^$(1)  *\([0-9]*\).*/\1/p' $(2)/summary.txt

# The release netlist is made only where it is missing. Otherwise it is hashed and compared, so that this
# target never rewrites build/synth.
$(ECO1_BASE_DIR)/inputs.sha256: $(if $(wildcard $(SYNTH_NETLIST)),,$(SYNTH_NETLIST)) tools-always
	@$(call content_stamp,$(ECO1_BASE_INPUTS),$(ECO1_BASE_CMD))

$(ECO1_BASE_DIR)/choices.txt: $(ECO1_BASE_DIR)/inputs.sha256
	rm -rf $(ECO1_BASE_DIR)/stages
	$(ECO1_BASE_CMD) > $(ECO1_BASE_DIR)/synth.log 2>&1 || { tail -20 $(ECO1_BASE_DIR)/synth.log; rm -f $@; exit 1; }
	@grep '^synthesis: ' $(ECO1_BASE_DIR)/synth.log

$(ECO1_BASE_DIR)/borders.txt: $(ECO1_BASE_DIR)/choices.txt

$(ECO1_SYNTH_DIR)/inputs.sha256: $(ECO1_SYNTH_RTL) $(ECO1_BASE_DIR)/choices.txt tools-always
	@$(call content_stamp,$(ECO1_SYNTH_INPUTS),$(ECO1_SYNTH_CMD))

$(ECO1_SYNTH_NETLIST): $(ECO1_SYNTH_DIR)/inputs.sha256
	rm -rf $(ECO1_SYNTH_DIR)/stages
	$(ECO1_SYNTH_CMD) > $(ECO1_SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(ECO1_SYNTH_DIR)/synth.log; rm -f $@; exit 1; }
	@$(call eco1_flags_kept,$(ECO1_SYNTH_DIR)) || { rm -f $@; exit 1; }
	@grep -E '^Note: \[FLOW-(063|113)\]' $(ECO1_SYNTH_DIR)/synth.log || true
	cat $(ECO1_SYNTH_DIR)/summary.txt
	@echo "synthesis: $$($(call summary_cells,standard cells,$(ECO1_SYNTH_DIR))) cells," \
		"$$($(call summary_cells,standard cells,$(SYNTH_DIR))) in release 1.1's synthesis;" \
		"u_vote $$($(call summary_cells,u_vote,$(ECO1_SYNTH_DIR))) cells, $$($(call summary_cells,u_vote,$(SYNTH_DIR)))" \
		"in release 1.1's"

.PHONY: synth-eco1
synth-eco1: $(ECO1_SYNTH_NETLIST)

# equivalence
# The checker refuses paths through the build link and inputs in its own folder, so each job runs in the
# real folder and reads copies one level below it.
EQCHECK_ROOT = $(shell readlink -f build)/eqcheck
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

build/eqcheck/synth.sha256: $(SYNTH_NETLIST) tools-always
	@$(call content_stamp,$(SYNTH_NETLIST) $(SYNTH_RTL) tools/tools.mk,synth)

build/eqcheck/synth.pass: build/eqcheck/synth.sha256
	$(call eqcheck_job,synth,$(SYNTH_NETLIST))
	touch $@

# The placed netlist carries stitched scan chains. It is compared in functional mode, and the scan outputs,
# which the RTL ties low, are left out of both designs.
EQCHECK_PLACED_NETLIST ?= build/pnr/2_1_global.v
EQCHECK_FUNCTIONAL := constants: {scan_en: 0, test_mode: 0}

build/eqcheck/place.sha256: $(EQCHECK_PLACED_NETLIST) tools-always
	@$(call content_stamp,$(EQCHECK_PLACED_NETLIST) $(SYNTH_RTL) tools/tools.mk tools/drop_output.py,place)

build/eqcheck/place.pass: build/eqcheck/place.sha256 $(SYNTH_NETLIST)
	$(call eqcheck_job,place,$(EQCHECK_PLACED_NETLIST),scan_out,$(EQCHECK_FUNCTIONAL))
	touch $@

# revision B's netlist is compared as the placed one is
EQCHECK_REVB_NETLIST ?= build/eco/revb/6_final.v

build/eqcheck/revb.sha256: $(EQCHECK_REVB_NETLIST) tools-always
	@$(call content_stamp,$(EQCHECK_REVB_NETLIST) $(SYNTH_RTL) tools/tools.mk tools/drop_output.py,revb)

build/eqcheck/revb.pass: build/eqcheck/revb.sha256 $(SYNTH_NETLIST)
	$(call eqcheck_job,revb,$(EQCHECK_REVB_NETLIST),scan_out,$(EQCHECK_FUNCTIONAL))
	touch $@

# the routed revision A netlist is compared as the placed one is
EQCHECK_ROUTE_NETLIST ?= build/pnr/6_final.v

build/eqcheck/route.sha256: $(EQCHECK_ROUTE_NETLIST) tools-always
	@$(call content_stamp,$(EQCHECK_ROUTE_NETLIST) $(SYNTH_RTL) tools/tools.mk tools/drop_output.py,route)

build/eqcheck/route.pass: build/eqcheck/route.sha256 $(SYNTH_NETLIST)
	$(call eqcheck_job,route,$(EQCHECK_ROUTE_NETLIST),scan_out,$(EQCHECK_FUNCTIONAL))
	touch $@

# the changed routed netlists of both revisions against the patched RTL, as the routed revision A netlist is
# compared, with the stages of the patched RTL's synthesis as hints
EQCHECK_ECO1_A_NETLIST ?= build/eco1/a/6_final.v
EQCHECK_ECO1_B_NETLIST ?= build/eco1/b/6_final.v

# $(1) revision, $(2) netlist
define eqcheck_eco1_revision
build/eqcheck/eco1_$(1).sha256: $(2) tools-always
	@$$(call content_stamp,$(2) $$(ECO1_SYNTH_RTL) tools/tools.mk tools/drop_output.py,eco1_$(1))

build/eqcheck/eco1_$(1).pass: build/eqcheck/eco1_$(1).sha256 $$(ECO1_SYNTH_NETLIST)
	$$(call eqcheck_job,eco1_$(1),$(2),scan_out,$$(EQCHECK_FUNCTIONAL),$$(ECO1_SYNTH_DIR),$$(ECO1_SYNTH_RTL))
	touch $$@
endef

$(eval $(call eqcheck_eco1_revision,a,$(EQCHECK_ECO1_A_NETLIST)))
$(eval $(call eqcheck_eco1_revision,b,$(EQCHECK_ECO1_B_NETLIST)))

.PHONY: eqcheck-eco1
eqcheck-eco1: build/eqcheck/eco1_a.pass build/eqcheck/eco1_b.pass

.PHONY: eqcheck eqcheck-place eqcheck-revb eqcheck-route
eqcheck: build/eqcheck/synth.pass
eqcheck-place: build/eqcheck/place.pass
eqcheck-revb: build/eqcheck/revb.pass
eqcheck-route: build/eqcheck/route.pass

# tool-neutral names for the rest of the project
.PHONY: equivalence equivalence-place equivalence-revb equivalence-route equivalence-eco1
equivalence: eqcheck
equivalence-eco1: eqcheck-eco1
equivalence-place: eqcheck-place
equivalence-revb: eqcheck-revb
equivalence-route: eqcheck-route

.DEFAULT_GOAL := $(tools_default_goal)
