# new metal of change 1 against the flow's DRC deck

# Sign-off's drc draws 45 of the die's 224 windows, so the change's wiring is checked here in 10 um tiles
# of its own. Each tile is clipped from the changed GDS and from the released GDS of the same revision, and
# a marker of the changed tile is new where the released tile lacks the same rule at the same place. New
# markers fail in a rule that no released tile breaks; those in rules that the released tiles break too are
# counted and listed.
ECO1_DRC_DIR := build/eco1/drc
ECO1_DRC_CASE_DIR := build/eco1/drc_case
ECO1_DRC_DECK := $(FLOW_HOME)/platforms/asap7/drc/asap7.lydrc
ECO1_DRC := $(PYTHON_EXE) flow/drc_windows.py
ECO1_DRC_RELEASED_a := $(PNR_DIR)/$(DESIGN).gds
ECO1_DRC_RELEASED_b := $(ECO_DIR)/$(DESIGN).gds
ECO1_DRC_LEVEL_a := $(DESIGN)_eco1
ECO1_DRC_LEVEL_b := $(DESIGN)_revb_eco1

# The deck asks for 8 threads, so its runs are held to four processors. Identical clips of both revisions
# share one run, and a run that ends without status 0 leaves no report, which the judge counts as a failure.
ECO1_DRC_CPUS ?= 0-3
ECO1_DRC_JOBS := 4

# $(1) store folder
eco1_drc_deck = ls $(1)/*.gds | sed 's/\.gds$$//' | taskset -c $(ECO1_DRC_CPUS) xargs -P $(ECO1_DRC_JOBS) -I CLIP \
	sh -c 'test -s CLIP.lyrdb || { klayout -b -r $(ECO1_DRC_DECK) -rd in_gds=$$PWD/CLIP.gds \
		-rd report_file=$$PWD/CLIP.lyrdb.part > CLIP.log 2>&1 && mv CLIP.lyrdb.part CLIP.lyrdb; } || \
		echo "eco1_drc: deck failed on CLIP.gds"'

.PHONY: own-eco1-drc own-eco1-case-drc

own-eco1-drc:
	@rm -rf $(ECO1_DRC_DIR)
	@mkdir -p $(ECO1_DRC_DIR)/store
	@start=$$(date +%s); \
	$(foreach revision,a b,$(ECO1_DRC) tiles --def build/eco1/$(revision)/6_final.def \
		--nets build/eco1/$(revision)/reports/eco1_nets.txt --changed build/eco1/$(revision)/$(DESIGN).gds \
		--released $(ECO1_DRC_RELEASED_$(revision)) --folder $(ECO1_DRC_DIR)/$(revision) --store $(ECO1_DRC_DIR)/store \
		--label $(ECO1_DRC_LEVEL_$(revision)) || exit 1;) \
	$(call eco1_drc_deck,$(ECO1_DRC_DIR)/store); \
	failed=0; \
	$(foreach revision,a b,$(ECO1_DRC) judge --folder $(ECO1_DRC_DIR)/$(revision) --store $(ECO1_DRC_DIR)/store \
		--label $(ECO1_DRC_LEVEL_$(revision)) > $(ECO1_DRC_DIR)/$(revision)/judge.txt || failed=1; \
		cat $(ECO1_DRC_DIR)/$(revision)/judge.txt;) \
	echo "eco1_drc: $$(ls $(ECO1_DRC_DIR)/store/*.gds | wc -l) deck runs in $$(( $$(date +%s) - start )) s"; \
	exit $$failed

# a copy of a changed tile with an M4 strip 0.010 um beside a changed wire must fail on M4 spacing
own-eco1-case-drc:
	@rm -rf $(ECO1_DRC_CASE_DIR)
	@mkdir -p $(OWN_DIR)/cases
	@{ $(ECO1_DRC) case --def build/eco1/a/6_final.def --nets build/eco1/a/reports/eco1_nets.txt \
		--changed build/eco1/a/$(DESIGN).gds --released $(ECO1_DRC_RELEASED_a) \
		--folder $(ECO1_DRC_CASE_DIR) --store $(ECO1_DRC_CASE_DIR)/store && \
	$(call eco1_drc_deck,$(ECO1_DRC_CASE_DIR)/store) && \
	$(ECO1_DRC) judge --folder $(ECO1_DRC_CASE_DIR) --store $(ECO1_DRC_CASE_DIR)/store --label case; } \
		> $(OWN_DIR)/cases/eco1_drc.log 2>&1; \
	$(call caught,eco1_drc,$$?,^eco1_drc: new markers in rules that no released tile breaks: [1-9].*M4\.S\.1)

# windows of sign-off's drc that hold the change's wiring, read from the changed levels' sign-off folders
ECO1_DRC_WINDOWS_a ?= build/signoff/$(DESIGN)_eco1/drc
ECO1_DRC_WINDOWS_b ?= build/signoff/$(DESIGN)_revb_eco1/drc

.PHONY: eco1-drc-windows
eco1-drc-windows:
	@mkdir -p build/eco1/drc_windows
	@$(foreach revision,a b,$(ECO1_DRC) windows --def build/eco1/$(revision)/6_final.def \
		--nets build/eco1/$(revision)/reports/eco1_nets.txt --windows $(ECO1_DRC_WINDOWS_$(revision)) \
		--out build/eco1/drc_windows/windows_$(revision).txt --label $(ECO1_DRC_LEVEL_$(revision)) | tail -1 &&) true
