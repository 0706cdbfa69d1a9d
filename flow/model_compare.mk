# timing models against signed-off flat timing
# Each run times the routed block with sign-off's parasitics, libraries and constraints, and the block's
# timing model under its hand-off constraints with the same outside driver.
MODEL_COMPARE_DIR ?= build/own_checks/model_compare
MODEL_COMPARE_CASE_DIR ?= build/own_checks/cases/model_compare
MODEL_COMPARE_LAYOUT_A ?= build/pnr
MODEL_COMPARE_LAYOUT_B ?= build/eco/revb
MODEL_COMPARE_VIEWS_A ?= $(MODEL_COMPARE_LAYOUT_A)/views
MODEL_COMPARE_VIEWS_B ?= $(MODEL_COMPARE_LAYOUT_B)/views
MODEL_COMPARE_HANDOFF_A ?= $(MODEL_COMPARE_VIEWS_A)/handoff
MODEL_COMPARE_HANDOFF_B ?= $(MODEL_COMPARE_VIEWS_B)/handoff
MODEL_COMPARE_SIGNOFF_A ?= build/signoff/xbs_slice
MODEL_COMPARE_SIGNOFF_B ?= build/signoff/xbs_slice_revb
MODEL_COMPARE_MARGINS ?= flow/model_compare_margins.csv
MODEL_COMPARE_REVISIONS ?= a b
MODEL_COMPARE_MODES := func shift
MODEL_COMPARE_CORNERS := ss tt ff

# the most slack that a model may show at a port above the flat timing
MODEL_COMPARE_TOLERANCE_PS := 2

# four timing sessions at a time, each on one thread and about 1.2 GB
MODEL_COMPARE_JOBS := 4

# Flat timing runs in the timer that sign-off runs. The router's own timer takes another arrival at the
# reference pin of a port budget and gave the egress outputs 35.8 ps less slack than sign-off at SS.
MODEL_COMPARE_FLAT_TIMER := openroad -no_init -no_splash -threads 1 -exit

model_compare_upper = $(subst a,A,$(subst b,B,$(subst s,S,$(subst t,T,$(subst f,F,$(1))))))
model_compare_lib = xbs_slice_$(if $(filter func,$(1)),,$(1)_)$(2).lib

MODEL_COMPARE_RUNS := $(foreach revision,$(MODEL_COMPARE_REVISIONS),$(foreach mode,$(MODEL_COMPARE_MODES),$(foreach corner,$(MODEL_COMPARE_CORNERS),\
	$(revision)_$(mode)_$(corner))))

model_compare_field = $(word $(1),$(subst _, ,$(2)))

# $(1) target, $(2) run (revision_mode_corner), $(3) output folder, $(4) timing model folder
define model_compare_run
.PHONY: $(1)
$(1): private PNR_THREADS = 1
$(1): private REVISION = $(call model_compare_upper,$(call model_compare_field,1,$(2)))
$(1): private MODE = $(call model_compare_field,2,$(2))
$(1): private CORNER = $(call model_compare_field,3,$(2))
$(1): private LAYOUT = $$(MODEL_COMPARE_LAYOUT_$$(REVISION))
$(1): private SPEF = $$(MODEL_COMPARE_SIGNOFF_$$(REVISION))/parasitics/$$(call model_compare_upper,$$(CORNER)).spef
$(1): private LIBERTY = $$(MODEL_COMPARE_SIGNOFF_$$(REVISION))/liberty
$(1): private MODEL = $(or $(4),$$(MODEL_COMPARE_VIEWS_$$(REVISION)))/$$(call model_compare_lib,$$(MODE),$$(CORNER))
$(1): private HANDOFF = $$(MODEL_COMPARE_HANDOFF_$$(REVISION))
$(1): private STEM = $(3)/$(2)
$(1):
	@mkdir -p $(3)
	@for file in $$(LAYOUT)/6_final.def $$(SPEF) $$(MODEL) $$(HANDOFF)/xbs_slice_$$(MODE)_$$(CORNER).sdc \
		$$(HANDOFF)/xbs_slice_chip.v; do \
		[ -s $$$$file ] || { echo "model_compare: FAIL cannot run, $$$$file is missing"; exit 1; }; \
	done
	@[ -d $$(LIBERTY) ] || { echo "model_compare: FAIL cannot run, $$(LIBERTY) is missing"; exit 1; }
	@COMPARE_SIDE=flat COMPARE_MODE=$$(MODE) COMPARE_CORNER=$$(CORNER) FLOW_THREADS=1 COMPARE_DEF=$$(LAYOUT)/6_final.def \
		COMPARE_SPEF=$$(SPEF) COMPARE_LIBERTY=$$(LIBERTY) COMPARE_SDC=constraints/xbs_slice_$$(MODE).sdc \
		COMPARE_DELAYS=$$(STEM).flat.sdc \
		COMPARE_OUT=$$(STEM).flat.tsv $$(MODEL_COMPARE_FLAT_TIMER) flow/model_compare.tcl > $$(STEM).flat.log 2>&1 || \
		{ echo "model_compare: FAIL cannot run the flat timing of $(2)"; tail -5 $$(STEM).flat.log; exit 1; }
	@COMPARE_SIDE=model COMPARE_MODE=$$(MODE) COMPARE_CORNER=$$(CORNER) FLOW_THREADS=1 COMPARE_LIB=$$(MODEL) \
		COMPARE_NETLIST=$$(HANDOFF)/xbs_slice_chip.v COMPARE_SDC=$$(HANDOFF)/xbs_slice_$$(MODE)_$$(CORNER).sdc \
		COMPARE_OUT=$$(STEM).model.tsv $$(PNR) flow/model_compare.tcl > $$(STEM).model.log 2>&1 || \
		{ echo "model_compare: FAIL cannot run the model timing of $(2)"; tail -5 $$(STEM).model.log; exit 1; }
endef

$(foreach run,$(MODEL_COMPARE_RUNS),$(eval $(call model_compare_run,model-compare-$(run),$(run),$(MODEL_COMPARE_DIR))))

# $(1) output folder, $(2) revisions, $(3) modes, $(4) corners, $(5) further options
model_compare_judge = python3 flow/model_compare.py --folder $(1) --modes $(3) --corners $(4) \
	--revisions $(foreach revision,$(2),$(revision):signoff/xbs_slice$(if $(filter b,$(revision)),_revb).limits.toml:$(MODEL_COMPARE_SIGNOFF_$(call model_compare_upper,$(revision)))/report.json) \
	--sdc constraints/xbs_slice_func.sdc --tolerance-ps $(MODEL_COMPARE_TOLERANCE_PS) --margins $(MODEL_COMPARE_MARGINS) $(5)

.PHONY: own-model-compare model-compare-runs own-case-model-compare
model-compare-runs: $(addprefix model-compare-,$(MODEL_COMPARE_RUNS))

own-model-compare:
	@rm -rf $(MODEL_COMPARE_DIR)
	@mkdir -p $(MODEL_COMPARE_DIR)
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -j $(MODEL_COMPARE_JOBS) model-compare-runs || \
		{ echo "model_compare: FAIL cannot run"; exit 1; }
	@$(call model_compare_judge,$(MODEL_COMPARE_DIR),$(MODEL_COMPARE_REVISIONS),$(MODEL_COMPARE_MODES),$(MODEL_COMPARE_CORNERS),\
		--table $(MODEL_COMPARE_DIR)/ports.tsv --margins-out $(MODEL_COMPARE_DIR)/margins.csv)

# bad case: revision A's functional model at SS with the setup arc of one ingress bit edited to pass
# anything, which the comparison must find at that port
$(eval $(call model_compare_run,model-compare-case,a_func_ss,$(MODEL_COMPARE_CASE_DIR),$(MODEL_COMPARE_CASE_DIR)/views))

own-case-model-compare:
	@rm -rf $(MODEL_COMPARE_CASE_DIR)
	@mkdir -p $(MODEL_COMPARE_CASE_DIR)/views
	@( [ -s $(MODEL_COMPARE_VIEWS_A)/xbs_slice_ss.lib ] || { echo "model_compare: FAIL cannot run, no model"; exit 1; }; \
		sed -f tests/cases/model_setup_arc.sed $(MODEL_COMPARE_VIEWS_A)/xbs_slice_ss.lib > $(MODEL_COMPARE_CASE_DIR)/views/xbs_slice_ss.lib; \
		if cmp -s $(MODEL_COMPARE_VIEWS_A)/xbs_slice_ss.lib $(MODEL_COMPARE_CASE_DIR)/views/xbs_slice_ss.lib; then \
			echo "model_compare: FAIL cannot run, the edit changed nothing"; exit 1; fi; \
		$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) model-compare-case && \
		$(call model_compare_judge,$(MODEL_COMPARE_CASE_DIR),a,func,ss) \
	) > $(MODEL_COMPARE_CASE_DIR).log 2>&1; \
	$(call model_compare_caught,$$?,setup ing_data\[5\]: model .* optimistic)

# The case passes only where the comparison fails with its own finding, not where it cannot run.
model_compare_caught = status=$(1); grep -E "^model_compare: (PASS|FAIL)" $(MODEL_COMPARE_CASE_DIR).log; \
	if [ $$status -eq 0 ]; then echo "case model_compare: NOT CAUGHT"; exit 1; fi; \
	if grep -q "cannot run" $(MODEL_COMPARE_CASE_DIR).log; then tail -5 $(MODEL_COMPARE_CASE_DIR).log; exit 1; fi; \
	grep "$(2)" $(MODEL_COMPARE_CASE_DIR).log || { echo "case model_compare: failed without the finding"; exit 1; }; \
	echo "case model_compare: caught"
