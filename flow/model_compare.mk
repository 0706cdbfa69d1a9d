# timing models against signed-off flat timing
# Each run times the routed block with sign-off's parasitics, libraries and constraints, and the block's
# timing model under its hand-off constraints with the same outside driver. Every speed grade is compared
# against the sign-off level of its own grade.
MODEL_COMPARE_DIR ?= build/own_checks/model_compare
MODEL_COMPARE_CASE_DIR ?= build/own_checks/cases/model_compare
MODEL_COMPARE_LAYOUT_A ?= build/pnr
MODEL_COMPARE_LAYOUT_B ?= build/eco/revb
MODEL_COMPARE_VIEWS_A ?= $(MODEL_COMPARE_LAYOUT_A)/views
MODEL_COMPARE_VIEWS_B ?= $(MODEL_COMPARE_LAYOUT_B)/views
MODEL_COMPARE_HANDOFF_A ?= $(MODEL_COMPARE_VIEWS_A)/handoff
MODEL_COMPARE_HANDOFF_B ?= $(MODEL_COMPARE_VIEWS_B)/handoff
MODEL_COMPARE_SIGNOFF ?= build/signoff
MODEL_COMPARE_MARGINS ?= flow/model_compare_margins.csv
MODEL_COMPARE_GRADES ?= $(SPEED_GRADES)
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

model_compare_upper = $(subst a,A,$(subst b,B,$(subst c,C,$(subst s,S,$(subst t,T,$(subst f,F,$(1)))))))

# name of a revision's view files, ahead of mode and corner
# The compact derivative keeps the module name xbs_slice, so its files carry its level name instead.
model_compare_name = xbs_slice$(if $(filter c,$(1)),_c)
model_compare_lib = $(or $(3),xbs_slice)_$(if $(filter func,$(1)),,$(1)_)$(2).lib

# sign-off level of a revision at a grade, and the folder that its run wrote
model_compare_level = $(if $(filter c,$(1)),xbs_slice_c,xbs_slice$(if $(filter b,$(1)),_revb)$(call grade_suffix,$(2)))
model_compare_signoff = $(or $(MODEL_COMPARE_SIGNOFF_$(call model_compare_level,$(1),$(2))),$(MODEL_COMPARE_SIGNOFF)/$(call model_compare_level,$(1),$(2)))

model_compare_cases = $(foreach revision,$(MODEL_COMPARE_REVISIONS),$(foreach mode,$(MODEL_COMPARE_MODES),$(foreach corner,$(MODEL_COMPARE_CORNERS),\
	$(revision)_$(mode)_$(corner))))
MODEL_COMPARE_RUNS := $(foreach grade,$(MODEL_COMPARE_GRADES),$(addprefix $(grade)_,$(model_compare_cases)))

model_compare_field = $(word $(1),$(subst _, ,$(2)))

# $(1) target, $(2) run (grade_revision_mode_corner), $(3) output folder, $(4) timing model folder
define model_compare_run
.PHONY: $(1)
$(1): private PNR_THREADS = 1
$(1): private GRADE = $(call model_compare_field,1,$(2))
$(1): private REVISION = $(call model_compare_upper,$(call model_compare_field,2,$(2)))
$(1): private MODE = $(call model_compare_field,3,$(2))
$(1): private CORNER = $(call model_compare_field,4,$(2))
$(1): private LAYOUT = $$(MODEL_COMPARE_LAYOUT_$$(REVISION))
$(1): private SIGNOFF = $(call model_compare_signoff,$(call model_compare_field,2,$(2)),$(call model_compare_field,1,$(2)))
$(1): private SPEF = $$(SIGNOFF)/parasitics/$$(call model_compare_upper,$$(CORNER)).spef
$(1): private LIBERTY = $$(SIGNOFF)/liberty
$(1): private NAME = $(call model_compare_name,$(call model_compare_field,2,$(2)))
$(1): private MODEL = $(or $(4),$$(MODEL_COMPARE_VIEWS_$$(REVISION)))/$$(call model_compare_lib,$$(MODE),$$(CORNER),$$(NAME))
$(1): private HANDOFF = $$(MODEL_COMPARE_HANDOFF_$$(REVISION))
$(1): private HANDOFF_SDC = $$(HANDOFF)/$$(NAME)$$(call grade_suffix,$$(GRADE))_$$(MODE)_$$(CORNER).sdc
$(1): private STEM = $(3)/$$(GRADE)/$$(call model_compare_field,2,$(2))_$$(MODE)_$$(CORNER)
$(1):
	@mkdir -p $(3)/$$(GRADE)
	@for file in $$(LAYOUT)/6_final.def $$(SPEF) $$(MODEL) $$(HANDOFF_SDC) $$(HANDOFF)/$$(NAME)_chip.v; do \
		[ -s $$$$file ] || { echo "model_compare: FAIL cannot run, $$$$file is missing"; exit 1; }; \
	done
	@[ -d $$(LIBERTY) ] || { echo "model_compare: FAIL cannot run, $$(LIBERTY) is missing"; exit 1; }
	@SPEED_GRADE_MHZ=$$(GRADE) COMPARE_SIDE=flat COMPARE_MODE=$$(MODE) COMPARE_CORNER=$$(CORNER) FLOW_THREADS=1 \
		COMPARE_DEF=$$(LAYOUT)/6_final.def COMPARE_SPEF=$$(SPEF) COMPARE_LIBERTY=$$(LIBERTY) \
		COMPARE_SDC=constraints/xbs_slice_$$(MODE).sdc COMPARE_DELAYS=$$(STEM).flat.sdc \
		COMPARE_OUT=$$(STEM).flat.tsv $$(MODEL_COMPARE_FLAT_TIMER) flow/model_compare.tcl > $$(STEM).flat.log 2>&1 || \
		{ echo "model_compare: FAIL cannot run the flat timing of $(2)"; tail -5 $$(STEM).flat.log; exit 1; }
	@COMPARE_SIDE=model COMPARE_MODE=$$(MODE) COMPARE_CORNER=$$(CORNER) FLOW_THREADS=1 COMPARE_LIB=$$(MODEL) \
		COMPARE_NETLIST=$$(HANDOFF)/$$(NAME)_chip.v COMPARE_SDC=$$(HANDOFF_SDC) \
		COMPARE_OUT=$$(STEM).model.tsv $$(PNR) flow/model_compare.tcl > $$(STEM).model.log 2>&1 || \
		{ echo "model_compare: FAIL cannot run the model timing of $(2)"; tail -5 $$(STEM).model.log; exit 1; }
endef

$(foreach run,$(MODEL_COMPARE_RUNS),$(eval $(call model_compare_run,model-compare-$(run),$(run),$(MODEL_COMPARE_DIR))))

# a case by its former name runs at every grade
$(foreach case,$(model_compare_cases),$(eval model-compare-$(case): $(foreach grade,$(MODEL_COMPARE_GRADES),model-compare-$(grade)_$(case))))
.PHONY: $(addprefix model-compare-,$(model_compare_cases))

# $(1) output folder, $(2) grades, $(3) revisions, $(4) modes, $(5) corners, $(6) further options
model_compare_judge = python3 flow/model_compare.py --folder $(1) --modes $(4) --corners $(5) \
	--levels $(foreach grade,$(2),$(foreach revision,$(3),$(grade):$(revision):signoff/$(call model_compare_level,$(revision),$(grade)).limits.toml:$(call model_compare_signoff,$(revision),$(grade))/report.json)) \
	--sdc constraints/xbs_slice_func.sdc --tolerance-ps $(MODEL_COMPARE_TOLERANCE_PS) --margins $(MODEL_COMPARE_MARGINS) $(6)

.PHONY: own-model-compare model-compare-runs own-case-model-compare
model-compare-runs: $(addprefix model-compare-,$(MODEL_COMPARE_RUNS))

own-model-compare:
	@rm -rf $(MODEL_COMPARE_DIR)
	@mkdir -p $(MODEL_COMPARE_DIR)
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -j $(MODEL_COMPARE_JOBS) model-compare-runs || \
		{ echo "model_compare: FAIL cannot run"; exit 1; }
	@$(call model_compare_judge,$(MODEL_COMPARE_DIR),$(MODEL_COMPARE_GRADES),$(MODEL_COMPARE_REVISIONS),$(MODEL_COMPARE_MODES),\
		$(MODEL_COMPARE_CORNERS),--table $(MODEL_COMPARE_DIR)/ports.tsv --margins-out $(MODEL_COMPARE_DIR)/margins.csv)

# one grade alone; its renewed table keeps the other grade's margins as they are
# $(1) grade
define model_compare_grade
.PHONY: own-model-compare-$(1) model-compare-runs-$(1)
model-compare-runs-$(1): $(addprefix model-compare-$(1)_,$(model_compare_cases))

own-model-compare-$(1):
	@rm -rf $(MODEL_COMPARE_DIR)/$(1)
	@mkdir -p $(MODEL_COMPARE_DIR)/$(1)
	@$$(MAKE) --no-print-directory -f $$(firstword $$(MAKEFILE_LIST)) -j $(MODEL_COMPARE_JOBS) model-compare-runs-$(1) || \
		{ echo "model_compare: FAIL cannot run"; exit 1; }
	@$$(call model_compare_judge,$(MODEL_COMPARE_DIR),$(1),$(MODEL_COMPARE_REVISIONS),$(MODEL_COMPARE_MODES),\
		$(MODEL_COMPARE_CORNERS),--table $(MODEL_COMPARE_DIR)/$(1)/ports.tsv --margins-out $(MODEL_COMPARE_DIR)/$(1)/margins.csv)
endef

$(foreach grade,$(MODEL_COMPARE_GRADES),$(eval $(call model_compare_grade,$(grade))))

# bad case: revision A's functional model at SS with the setup arc of one ingress bit edited to pass
# anything, which the comparison must find at that port at every grade
MODEL_COMPARE_CASE_RUNS := $(addsuffix _a_func_ss,$(MODEL_COMPARE_GRADES))
$(foreach run,$(MODEL_COMPARE_CASE_RUNS),\
	$(eval $(call model_compare_run,model-compare-case-$(run),$(run),$(MODEL_COMPARE_CASE_DIR),$(MODEL_COMPARE_CASE_DIR)/views)))

.PHONY: model-compare-case
model-compare-case: $(addprefix model-compare-case-,$(MODEL_COMPARE_CASE_RUNS))

own-case-model-compare:
	@rm -rf $(MODEL_COMPARE_CASE_DIR)
	@mkdir -p $(MODEL_COMPARE_CASE_DIR)/views
	@( [ -s $(MODEL_COMPARE_VIEWS_A)/xbs_slice_ss.lib ] || { echo "model_compare: FAIL cannot run, no model"; exit 1; }; \
		sed -f tests/cases/model_setup_arc.sed $(MODEL_COMPARE_VIEWS_A)/xbs_slice_ss.lib > $(MODEL_COMPARE_CASE_DIR)/views/xbs_slice_ss.lib; \
		if cmp -s $(MODEL_COMPARE_VIEWS_A)/xbs_slice_ss.lib $(MODEL_COMPARE_CASE_DIR)/views/xbs_slice_ss.lib; then \
			echo "model_compare: FAIL cannot run, the edit changed nothing"; exit 1; fi; \
		$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -j $(MODEL_COMPARE_JOBS) model-compare-case && \
		$(call model_compare_judge,$(MODEL_COMPARE_CASE_DIR),$(MODEL_COMPARE_GRADES),a,func,ss) \
	) > $(MODEL_COMPARE_CASE_DIR).log 2>&1; \
	$(call model_compare_caught,$$?,$$grade MHz A func SS setup ing_data\[5\]: model .* optimistic)

# The case passes only where the comparison fails with its own finding at every grade, not where it cannot run.
# $(1) status, $(2) finding, $(3) case folder and $(4) grades, by default the base's
model_compare_caught = status=$(1); grep -E "^model_compare: (PASS|FAIL)" $(or $(3),$(MODEL_COMPARE_CASE_DIR)).log; \
	if [ $$status -eq 0 ]; then echo "case model_compare: NOT CAUGHT"; exit 1; fi; \
	if grep -q "cannot run" $(or $(3),$(MODEL_COMPARE_CASE_DIR)).log; then tail -5 $(or $(3),$(MODEL_COMPARE_CASE_DIR)).log; exit 1; fi; \
	for grade in $(or $(4),$(MODEL_COMPARE_GRADES)); do \
		grep "$(2)" $(or $(3),$(MODEL_COMPARE_CASE_DIR)).log || { echo "case model_compare: failed without the finding at $$grade MHz"; exit 1; }; \
	done; \
	echo "case model_compare: caught"

# compact derivative
# Revision C is the derivative's layout, compared at 1.125 GHz alone against the sign-off level xbs_slice_c
# with the c rows of the margin table.
MODEL_COMPARE_C_DIR ?= build/c/own_checks/model_compare
MODEL_COMPARE_C_CASE_DIR ?= build/c/own_checks/cases/model_compare
MODEL_COMPARE_LAYOUT_C ?= build/c/pnr
MODEL_COMPARE_VIEWS_C ?= build/c/views
MODEL_COMPARE_HANDOFF_C ?= $(MODEL_COMPARE_VIEWS_C)/handoff
MODEL_COMPARE_C_GRADE := 1125
MODEL_COMPARE_C_RUNS := $(foreach mode,$(MODEL_COMPARE_MODES),$(foreach corner,$(MODEL_COMPARE_CORNERS),\
	$(MODEL_COMPARE_C_GRADE)_c_$(mode)_$(corner)))

$(foreach run,$(MODEL_COMPARE_C_RUNS),$(eval $(call model_compare_run,model-compare-$(run),$(run),$(MODEL_COMPARE_C_DIR))))

.PHONY: own-model-compare-c model-compare-runs-c own-case-model-compare-c model-compare-case-c
model-compare-runs-c: $(addprefix model-compare-,$(MODEL_COMPARE_C_RUNS))

own-model-compare-c:
	@rm -rf $(MODEL_COMPARE_C_DIR)
	@mkdir -p $(MODEL_COMPARE_C_DIR)
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -j $(MODEL_COMPARE_JOBS) model-compare-runs-c || \
		{ echo "model_compare: FAIL cannot run"; exit 1; }
	@$(call model_compare_judge,$(MODEL_COMPARE_C_DIR),$(MODEL_COMPARE_C_GRADE),c,$(MODEL_COMPARE_MODES),\
		$(MODEL_COMPARE_CORNERS),--table $(MODEL_COMPARE_C_DIR)/ports.tsv --margins-out $(MODEL_COMPARE_C_DIR)/margins.csv)

# bad case: the derivative's functional model at SS with the same arc edited
MODEL_COMPARE_C_CASE_RUN := $(MODEL_COMPARE_C_GRADE)_c_func_ss
$(eval $(call model_compare_run,model-compare-case-$(MODEL_COMPARE_C_CASE_RUN),$(MODEL_COMPARE_C_CASE_RUN),\
	$(MODEL_COMPARE_C_CASE_DIR),$(MODEL_COMPARE_C_CASE_DIR)/views))

model-compare-case-c: model-compare-case-$(MODEL_COMPARE_C_CASE_RUN)

own-case-model-compare-c:
	@rm -rf $(MODEL_COMPARE_C_CASE_DIR)
	@mkdir -p $(MODEL_COMPARE_C_CASE_DIR)/views
	@( [ -s $(MODEL_COMPARE_VIEWS_C)/xbs_slice_c_ss.lib ] || { echo "model_compare: FAIL cannot run, no model"; exit 1; }; \
		sed -f tests/cases/model_setup_arc.sed $(MODEL_COMPARE_VIEWS_C)/xbs_slice_c_ss.lib > $(MODEL_COMPARE_C_CASE_DIR)/views/xbs_slice_c_ss.lib; \
		if cmp -s $(MODEL_COMPARE_VIEWS_C)/xbs_slice_c_ss.lib $(MODEL_COMPARE_C_CASE_DIR)/views/xbs_slice_c_ss.lib; then \
			echo "model_compare: FAIL cannot run, the edit changed nothing"; exit 1; fi; \
		$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) model-compare-case-c && \
		$(call model_compare_judge,$(MODEL_COMPARE_C_CASE_DIR),$(MODEL_COMPARE_C_GRADE),c,func,ss) \
	) > $(MODEL_COMPARE_C_CASE_DIR).log 2>&1; \
	$(call model_compare_caught,$$?,$$grade MHz C func SS setup ing_data\[5\]: model .* optimistic,$(MODEL_COMPARE_C_CASE_DIR),\
		$(MODEL_COMPARE_C_GRADE))
