# change 1 on the spare cells of both released revisions
# The plan finds the nets that the change reads by their function and names the spares that it takes. The
# change script then connects them on the released database and routes only the nets whose pins moved.
ECO1_DIR := build/eco1
ECO1_INPUTS = eco/eco1_plan.py flow/eco_nets.py eco/eco1.tcl eco/base_1_1.sha256 flow/setup.tcl flow/clock.tcl \
	$(FLOW_SDC_FILES) $(FLOW_HOOK_FILES)

# $(1) revision (a or b), $(2) released layout folder
define eco1_revision
$(ECO1_DIR)/$(1)/6_final.sha256: $(2)/6_final.odb always
	@$$(call stamp,$(2)/6_final.def $(2)/6_final.v $$(ECO1_INPUTS))

$(ECO1_DIR)/$(1)/6_final.odb: private PNR_THREADS = 8
$(ECO1_DIR)/$(1)/6_final.odb: private FLOW_THREADS = 8
$(ECO1_DIR)/$(1)/6_final.odb: $(ECO1_DIR)/$(1)/6_final.sha256
	mkdir -p $(ECO1_DIR)/$(1)/logs
	$$(ECO1_CHECK_BASE) $(2)/6_final.def
	python3 eco/eco1_plan.py --netlist $(2)/6_final.v --def $(2)/6_final.def --out $(ECO1_DIR)/$(1) \
		> $(ECO1_DIR)/$(1)/logs/plan.log 2>&1 || { cat $(ECO1_DIR)/$(1)/logs/plan.log; exit 1; }
	grep "spares, " $(ECO1_DIR)/$(1)/logs/plan.log
	FLOW_RESULTS=$(2) ECO_RESULTS=$(ECO1_DIR)/$(1) ECO_PLAN=$(ECO1_DIR)/$(1)/eco1_plan.txt \
		$$(PNR) eco/eco1.tcl > $(ECO1_DIR)/$(1)/logs/eco1.log 2>&1 || { tail -20 $(ECO1_DIR)/$(1)/logs/eco1.log; exit 1; }
	grep "^eco1:" $(ECO1_DIR)/$(1)/logs/eco1.log

$(ECO1_DIR)/$(1)/6_final.def $(ECO1_DIR)/$(1)/6_final.v $(ECO1_DIR)/$(1)/spares_used.csv \
	$(ECO1_DIR)/$(1)/scan_chains.txt: $(ECO1_DIR)/$(1)/6_final.odb ;

$(ECO1_DIR)/$(1)/$(DESIGN).gds: $(ECO1_DIR)/$(1)/6_final.odb flow/gds.py
	$$(PYTHON_EXE) flow/gds.py --def $(ECO1_DIR)/$(1)/6_final.def --top $(DESIGN) --black-box fakeregfile_128x64 -o $$@ \
		> $(ECO1_DIR)/$(1)/logs/gds.log 2>&1 || { tail -5 $(ECO1_DIR)/$(1)/logs/gds.log; rm -f $$@; exit 1; }
	tail -1 $(ECO1_DIR)/$(1)/logs/gds.log
endef

$(eval $(call eco1_revision,a,$(PNR_DIR)))
$(eval $(call eco1_revision,b,$(ECO_DIR)))

.PHONY: eco1
eco1: $(ECO1_DIR)/a/$(DESIGN).gds $(ECO1_DIR)/b/$(DESIGN).gds

# new paths of the change on sign-off's parasitics: setup at SS, hold at FF
.PHONY: eco1-new-paths
eco1-new-paths:
	@for revision in a b; do \
		level=$$( [ $$revision = a ] && echo $(DESIGN)_eco1 || echo $(DESIGN)_revb_eco1 ); \
		for corner in SS FF; do \
			NEW_PATHS_CORNER=$$corner NEW_PATHS_NETLIST=$(ECO1_DIR)/$$revision/6_final.v \
			NEW_PATHS_SPEF=build/signoff/$$level/parasitics/$$corner.spef NEW_PATHS_PLAN=$(ECO1_DIR)/$$revision/eco1_plan.txt \
			FLOW_THREADS=4 $(PNR) eco/eco1_new_paths.tcl > $(ECO1_DIR)/$$revision/reports/new_paths_$$corner.rpt 2>&1 || \
				{ tail -5 $(ECO1_DIR)/$$revision/reports/new_paths_$$corner.rpt; exit 1; }; \
			echo "$$level $$corner: $$(grep -m1 -E '\((MET|VIOLATED)\)' $(ECO1_DIR)/$$revision/reports/new_paths_$$corner.rpt)"; \
		done; \
	done
