PNR_DIR ?= build/pnr
ECO_DIR ?= build/eco/revb

REPORTS_DIR ?= build/release_reports
REPORTS_PNR_DIR ?= $(PNR_DIR)
REPORTS_ECO_DIR ?= $(ECO_DIR)
REPORTS_SIGNOFF_DIR ?= build/signoff
REPORTS_SDC ?= constraints/xbs_slice_func.sdc
REPORTS_PLACED_DEF ?= $(REPORTS_PNR_DIR)/2_2_place.def
REPORTS_THREADS ?= 4

# path excerpts
# $(1) revision, $(2) routed netlist, $(3) sign-off folder of the revision, $(4) speed grade where it is not the
# flow's
# Each corner is timed in a session of its own. Where sign-off's timing folder exists, its path reports
# give the two worst paths.
define revision_paths
$(REPORTS_DIR)/paths_$(1).txt: $(2) $(3)/parasitics/SS.spef $(3)/parasitics/FF.spef $(REPORTS_SDC) \
		constraints/xbs_slice_common.sdc constraints/xbs_slice_grade.sdc flow/path_report.tcl flow/corner_views.tcl
	mkdir -p $(REPORTS_DIR)/logs
	for corner in SS FF; do \
		timing=$(3)/timing/func/$$$$corner; \
		[ -d $$$$timing ] || timing=; \
		$(if $(4),SPEED_GRADE_MHZ=$(4)) PATHS_CORNER=$$$$corner PATHS_NETLIST=$(2) PATHS_SPEF=$(3)/parasitics/$$$$corner.spef \
		PATHS_SDC=$(REPORTS_SDC) PATHS_SIGNOFF_TIMING=$$$$timing PATHS_OUT=$$@.$$$$corner \
		FLOW_THREADS=$(REPORTS_THREADS) $(PNR) flow/path_report.tcl \
			> $(REPORTS_DIR)/logs/paths_$(1)_$$$$corner.log 2>&1 || \
			{ tail -5 $(REPORTS_DIR)/logs/paths_$(1)_$$$$corner.log; exit 1; }; \
	done
	cat $$@.SS $$@.FF > $$@
	rm $$@.SS $$@.FF
	grep -E '^(==|Startpoint:|Endpoint:)' $$@
endef

# hold repair cells
# The cells are sorted by their hold paths at FF, and their area and power are summed at TT with
# sign-off's workload activity, or the default activity where sign-off has none.
# $(1) revision, $(2) routed netlist, $(3) sign-off folder, $(4) placed DEF where it is not the base's
define revision_hold_cells
$(REPORTS_DIR)/hold_cells_$(1).txt: $(2) $(3)/parasitics/FF.spef $(3)/parasitics/TT.spef $(or $(4),$(REPORTS_PLACED_DEF)) \
		$(REPORTS_SDC) constraints/xbs_slice_common.sdc constraints/xbs_slice_grade.sdc flow/hold_cells.tcl flow/corner_views.tcl
	mkdir -p $(REPORTS_DIR)/logs
	for corner in FF TT; do \
		HOLD_CORNER=$$$$corner HOLD_NETLIST=$(2) HOLD_SPEF=$(3)/parasitics/$$$$corner.spef \
		HOLD_SDC=$(REPORTS_SDC) HOLD_PLACED_DEF=$(or $(4),$(REPORTS_PLACED_DEF)) HOLD_CLASSES=$(REPORTS_DIR)/hold_cells_$(1).tsv \
		HOLD_ACTIVITY=$(wildcard $(3)/activity/activity.tcl) HOLD_OUT=$$@ \
		FLOW_THREADS=$(REPORTS_THREADS) $(PNR) flow/hold_cells.tcl \
			> $(REPORTS_DIR)/logs/hold_cells_$(1)_$$$$corner.log 2>&1 || \
			{ tail -5 $(REPORTS_DIR)/logs/hold_cells_$(1)_$$$$corner.log; rm -f $$@; exit 1; }; \
	done
	cat $$@
endef

# The paths are timed at the flow's grade (SPEED_GRADE_MHZ) beside that grade's sign-off reports, and the hold
# cells, which no period moves, with the 1.125 GHz workload as in release 1.3.
$(eval $(call revision_paths,a,$(REPORTS_PNR_DIR)/6_final.v,$(REPORTS_SIGNOFF_DIR)/xbs_slice$(if $(filter 1250,$(SPEED_GRADE_MHZ)),_g125)))
$(eval $(call revision_paths,b,$(REPORTS_ECO_DIR)/6_final.v,$(REPORTS_SIGNOFF_DIR)/xbs_slice_revb$(if $(filter 1250,$(SPEED_GRADE_MHZ)),_g125)))
$(eval $(call revision_hold_cells,a,$(REPORTS_PNR_DIR)/6_final.v,$(REPORTS_SIGNOFF_DIR)/xbs_slice))
$(eval $(call revision_hold_cells,b,$(REPORTS_ECO_DIR)/6_final.v,$(REPORTS_SIGNOFF_DIR)/xbs_slice_revb))

# the compact derivative, revision C of these reports, at 1.125 GHz
$(eval $(call revision_paths,c,build/c/pnr/6_final.v,$(REPORTS_SIGNOFF_DIR)/xbs_slice_c,1125))
$(eval $(call revision_hold_cells,c,build/c/pnr/6_final.v,$(REPORTS_SIGNOFF_DIR)/xbs_slice_c,build/c/pnr/2_2_place.def))

.PHONY: release-paths release-hold-cells
release-paths: $(REPORTS_DIR)/paths_a.txt $(REPORTS_DIR)/paths_b.txt $(REPORTS_DIR)/paths_c.txt
release-hold-cells: $(REPORTS_DIR)/hold_cells_a.txt $(REPORTS_DIR)/hold_cells_b.txt $(REPORTS_DIR)/hold_cells_c.txt
