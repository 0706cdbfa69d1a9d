# timing by path group
# Each run times one revision, mode and corner at the speed grade that GROUP_TIMING_GRADE names (1125 or
# 1250), apart from the flow's own grade, and the table joins every grade found under GROUP_TIMING_DIR.
GROUP_TIMING_DIR ?= build/group_timing
GROUP_TIMING_NETLIST_A ?= build/pnr/6_final.v
GROUP_TIMING_NETLIST_B ?= build/eco/revb/6_final.v
GROUP_TIMING_SPEF_A ?= build/signoff/xbs_slice/parasitics
GROUP_TIMING_SPEF_B ?= build/signoff/xbs_slice_revb/parasitics
GROUP_TIMING_THREADS ?= 4

# revisions timed, each with its netlist and sign-off's parasitics; the compact derivative is revision C alone
GROUP_TIMING_REVISIONS ?= A B
GROUP_TIMING_NETLIST_C ?= build/c/pnr/6_final.v
GROUP_TIMING_SPEF_C ?= build/signoff/xbs_slice_c/parasitics

# The groups are counted in the router's timer. The timer that sign-off runs crashed in property queries on
# path ends here, and it takes another register as the reference of the port budgets (1.85 ps later on
# release 1.3), so sign-off's own slacks stand beside this table.
GROUP_TIMING_TIMER = $(PNR)

GROUP_TIMING_GRADE ?=
GROUP_TIMING_GRADE_DIR = $(GROUP_TIMING_DIR)/grade_$(GROUP_TIMING_GRADE)
GROUP_TIMING_SCRIPTS := flow/group_timing.tcl flow/corner_views.tcl constraints/xbs_slice_grade.sdc \
	constraints/xbs_slice_common.sdc /opt/signoff/sdc.tcl

# $(1) revision, $(2) mode, $(3) corner
define group_timing_run
$(GROUP_TIMING_GRADE_DIR)/$(1)_$(2)_$(3).tsv: private PNR_THREADS = $(GROUP_TIMING_THREADS)
$(GROUP_TIMING_GRADE_DIR)/$(1)_$(2)_$(3).tsv: $(GROUP_TIMING_NETLIST_$(1)) $(GROUP_TIMING_SPEF_$(1))/$(3).spef \
		constraints/xbs_slice_$(2).sdc $(GROUP_TIMING_SCRIPTS)
	$$(if $$(filter 1125 1250,$$(GROUP_TIMING_GRADE)),,$$(error group timing: GROUP_TIMING_GRADE is neither 1125 nor 1250))
	mkdir -p $$(@D)
	GROUP_NETLIST=$(GROUP_TIMING_NETLIST_$(1)) GROUP_SPEF=$(GROUP_TIMING_SPEF_$(1))/$(3).spef \
	GROUP_SDC=constraints/xbs_slice_$(2).sdc GROUP_CORNER=$(3) GROUP_MODE=$(2) GROUP_REVISION=$(1) \
	GROUP_OUT=$$@ SPEED_GRADE_MHZ=$(GROUP_TIMING_GRADE) FLOW_THREADS=$(GROUP_TIMING_THREADS) \
		$(GROUP_TIMING_TIMER) flow/group_timing.tcl > $$(@:.tsv=.log) 2>&1 || { tail -5 $$(@:.tsv=.log); exit 1; }
endef

GROUP_TIMING_RESULTS := $(foreach revision,$(GROUP_TIMING_REVISIONS),$(foreach mode,func shift,$(foreach corner,SS FF,\
	$(GROUP_TIMING_GRADE_DIR)/$(revision)_$(mode)_$(corner).tsv)))

$(foreach revision,$(GROUP_TIMING_REVISIONS),$(foreach mode,func shift,$(foreach corner,SS FF,\
	$(eval $(call group_timing_run,$(revision),$(mode),$(corner))))))

.PHONY: group-timing
group-timing: $(GROUP_TIMING_RESULTS)
	sha256sum $(foreach revision,$(GROUP_TIMING_REVISIONS),$(GROUP_TIMING_NETLIST_$(revision)) \
		$(GROUP_TIMING_SPEF_$(revision))/SS.spef $(GROUP_TIMING_SPEF_$(revision))/FF.spef) \
		constraints/xbs_slice_func.sdc constraints/xbs_slice_shift.sdc $(GROUP_TIMING_SCRIPTS) \
		> $(GROUP_TIMING_GRADE_DIR)/inputs.sha256
	python3 flow/group_timing_table.py $(GROUP_TIMING_DIR) \
		$(if $(filter-out A B,$(GROUP_TIMING_REVISIONS)),--revision $(GROUP_TIMING_REVISIONS))
