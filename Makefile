DESIGN := xbs_slice

# The block that the flow builds, whose setup, floorplan and clock files stand in flow/BLOCK/: the base
# xbs_slice (revision A, and revision B by its ECO) or the compact derivative xbs_slice_c, which keeps the
# module name and builds under build/c. make builds the derivative by calling itself with BLOCK=xbs_slice_c.
BLOCK ?= xbs_slice
ifeq ($(filter $(BLOCK),xbs_slice xbs_slice_c),)
$(error BLOCK must be xbs_slice or xbs_slice_c)
endif
export FLOW_BLOCK := $(BLOCK)
BUILD_DIR := $(if $(filter xbs_slice_c,$(BLOCK)),build/c,build)
BLOCK_FILES = $(sort $(wildcard flow/$(BLOCK)/*.tcl))

PNR_DIR := $(BUILD_DIR)/pnr
LOG_DIR := $(PNR_DIR)/logs

# speed grades in MHz, whose sign-off levels and hand-off constraints at 1.25 GHz carry _g125 in their names
SPEED_GRADES := 1125 1250
grade_suffix = $(if $(filter 1250,$(1)),_g125)

.DEFAULT_GOAL := all

include tools/tools.mk
include tb/bench.mk
include signoff/checks.mk

# the base closes at the faster speed grade, whose constraints also hold the slower one's paths; the
# derivative is built for the 1.125 GHz grade alone
export SPEED_GRADE_MHZ := $(if $(filter xbs_slice_c,$(BLOCK)),1125,1250)

# flow settings
export FLOW_RESULTS := $(PNR_DIR)
export FLOW_NETLIST := $(SYNTH_NETLIST)
export FLOW_SDC := constraints/xbs_slice_func.sdc
export FLOW_THREADS := 4
export FLOW_HOOKS := tools/hooks
FLOW_HOOK_FILES = $(wildcard $(FLOW_HOOKS)/*.tcl)
FLOW_SDC_FILES := $(FLOW_SDC) constraints/xbs_slice_common.sdc constraints/xbs_slice_grade.sdc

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
FLOORPLAN_INPUTS = $(SYNTH_NETLIST) $(FLOW_SDC_FILES) flow/setup.tcl $(BLOCK_FILES) flow/floorplan.tcl flow/pins.tcl \
	flow/pdn.tcl flow/scan.tcl

$(PNR_DIR)/1_floorplan.sha256: $(SYNTH_NETLIST) always
	@$(call stamp,$(FLOORPLAN_INPUTS))

$(PNR_DIR)/1_floorplan.odb: $(PNR_DIR)/1_floorplan.sha256
	$(call run_stage,1_floorplan,flow/floorplan.tcl)

# global placement and scan chains
GLOBAL_INPUTS = $(PNR_DIR)/1_floorplan.sha256 flow/setup.tcl $(BLOCK_FILES) flow/global_place.tcl flow/spares.tcl flow/scan.tcl \
	$(FLOW_HOOK_FILES)

$(PNR_DIR)/2_1_global.sha256: $(PNR_DIR)/1_floorplan.odb always
	@$(call stamp,$(GLOBAL_INPUTS))

$(PNR_DIR)/2_1_global.odb: $(PNR_DIR)/2_1_global.sha256
	$(call run_stage,2_1_global,flow/global_place.tcl)

# repair and detailed placement
PLACE_INPUTS = $(PNR_DIR)/2_1_global.sha256 flow/setup.tcl $(BLOCK_FILES) flow/place.tcl $(FLOW_HOOK_FILES)

$(PNR_DIR)/2_2_place.sha256: $(PNR_DIR)/2_1_global.odb always
	@$(call stamp,$(PLACE_INPUTS))

$(PNR_DIR)/2_2_place.odb: $(PNR_DIR)/2_2_place.sha256
	$(call run_stage,2_2_place,flow/place.tcl)

# clock trees and repair on placement
CTS_INPUTS = $(PNR_DIR)/2_2_place.sha256 flow/setup.tcl $(BLOCK_FILES) flow/clock.tcl flow/scan.tcl flow/cts.tcl $(FLOW_HOOK_FILES)

$(PNR_DIR)/3_cts.sha256: $(PNR_DIR)/2_2_place.odb always
	@$(call stamp,$(CTS_INPUTS))

$(PNR_DIR)/3_cts.odb: $(PNR_DIR)/3_cts.sha256
	$(call run_stage,3_cts,flow/cts.tcl)

# global route and repair on its wires
GLOBAL_ROUTE_INPUTS = $(PNR_DIR)/3_cts.sha256 flow/setup.tcl $(BLOCK_FILES) flow/clock.tcl flow/global_route.tcl $(FLOW_HOOK_FILES)

$(PNR_DIR)/4_global_route.sha256: $(PNR_DIR)/3_cts.odb always
	@$(call stamp,$(GLOBAL_ROUTE_INPUTS))

$(PNR_DIR)/4_global_route.odb: $(PNR_DIR)/4_global_route.sha256
	$(call run_stage,4_global_route,flow/global_route.tcl)

# fill, detailed route and the final database
ROUTE_INPUTS = $(PNR_DIR)/4_global_route.sha256 flow/setup.tcl $(BLOCK_FILES) flow/clock.tcl flow/route.tcl $(FLOW_HOOK_FILES)

$(PNR_DIR)/6_final.sha256: $(PNR_DIR)/4_global_route.odb always
	@$(call stamp,$(ROUTE_INPUTS))

# the route stage alone runs on 8 threads
$(PNR_DIR)/6_final.odb: private PNR_THREADS = 8
$(PNR_DIR)/6_final.odb: private FLOW_THREADS = 8
$(PNR_DIR)/6_final.odb: $(PNR_DIR)/6_final.sha256
	$(call run_stage,6_final,flow/route.tcl)

# written beside each stage's database, so that a parallel make waits for them
$(PNR_DIR)/2_2_place.def: $(PNR_DIR)/2_2_place.odb ;
$(PNR_DIR)/6_final.def $(PNR_DIR)/6_final.v: $(PNR_DIR)/6_final.odb ;

# GDS, with the register files as empty cells
PYTHON_EXE ?= python3

$(PNR_DIR)/$(BLOCK).gds: $(PNR_DIR)/6_final.odb flow/gds.py
	$(PYTHON_EXE) flow/gds.py --def $(PNR_DIR)/6_final.def --top $(DESIGN) --black-box fakeregfile_128x64 -o $@ \
		> $(LOG_DIR)/gds.log 2>&1 || { tail -5 $(LOG_DIR)/gds.log; rm -f $@; exit 1; }
	tail -1 $(LOG_DIR)/gds.log

# hand-off views
# Each revision gets one folder of views. Timing models are written one corner a session, from constraints
# without set_driving_cell, which write_timing_model would add to every arc.
VIEW_CORNERS := ss tt ff
VIEW_MODES := func shift
MODEL_SDC_DIR := build/views_sdc

$(MODEL_SDC_DIR)/$(DESIGN)_%_model.sdc: constraints/$(DESIGN)_%.sdc constraints/xbs_slice_common.sdc constraints/xbs_slice_grade.sdc
	mkdir -p $(@D)
	sed '/^set_driving_cell/d' constraints/xbs_slice_common.sdc > $(@D)/$(DESIGN)_common_model.sdc
	sed 's|constraints/xbs_slice_common.sdc|$(@D)/$(DESIGN)_common_model.sdc|' $< > $@

# Each grade's hand-off files are written with the limits of its own sign-off level and checked in every mode
# and corner. $(1) views folder, $(2) revision, $(3) sign-off level, $(4) grade, $(5) log folder
define handoff_grade
python3 flow/handoff_sdc.py --limits signoff/$(3).limits.toml --sdc $(FLOW_SDC) --revision $(2) --grade $(4) \
	--name $(DESIGN)$(call grade_suffix,$(4)) --out $(1)/handoff \
	--insertion $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(mode):$(corner)=$(1)/$(DESIGN)_$(mode)_$(corner).insertion.json))
@for mode in $(VIEW_MODES); do for corner in $(VIEW_CORNERS); do \
	name=$(DESIGN)$(call grade_suffix,$(4))_$${mode}_$$corner; \
	log=$(5)/handoff$(call grade_suffix,$(4))_$${mode}_$$corner.log; \
	VIEWS_DIR=$(1) VIEW_CORNER=$$corner VIEW_MODE=$$mode HANDOFF_SDC=$(1)/handoff/$$name.sdc \
		$(PNR) flow/handoff_check.tcl > $$log 2>&1 || { tail -5 $$log; exit 1; }; \
	if sed -n '/^handoff: reading/,/^handoff: read/p' $$log | grep -n "WARNING\|ERROR\|Warning\|Error"; then exit 1; fi; \
	grep -q "^handoff: read" $$log || exit 1; \
	echo "$(4) MHz $$mode $$corner: $$(grep '^worst slack' $$log | tr '\n' ' ')"; \
done; done
endef

# $(1) results folder, $(2) views folder, $(3) revision (a or b), $(4) sign-off level at 1.125 GHz, $(5) log folder
define revision_views
$(2)/$(DESIGN)_%.lib $(2)/$(DESIGN)_%.spef $(2)/$(DESIGN)_func_%.insertion.json &: $(1)/6_final.odb \
		$(MODEL_SDC_DIR)/$(DESIGN)_func_model.sdc flow/views.tcl flow/corner_views.tcl
	mkdir -p $(2) $(5)
	FLOW_RESULTS=$(1) VIEWS_DIR=$(2) VIEWS_SDC=$(MODEL_SDC_DIR)/$(DESIGN)_func_model.sdc VIEW_MODE=func \
		VIEW_CORNER=$$$$(echo $$* | tr a-z A-Z) $$(PNR) flow/views.tcl > $(5)/views_$$*.log 2>&1 || \
		{ tail -5 $(5)/views_$$*.log; exit 1; }

$(2)/$(DESIGN)_shift_%.lib $(2)/$(DESIGN)_shift_%.insertion.json &: $(1)/6_final.odb \
		$(MODEL_SDC_DIR)/$(DESIGN)_shift_model.sdc flow/views.tcl flow/corner_views.tcl
	mkdir -p $(2) $(5)
	FLOW_RESULTS=$(1) VIEWS_DIR=$(2) VIEWS_SDC=$(MODEL_SDC_DIR)/$(DESIGN)_shift_model.sdc VIEW_MODE=shift \
		VIEW_CORNER=$$$$(echo $$* | tr a-z A-Z) $$(PNR) flow/views.tcl > $(5)/views_shift_$$*.log 2>&1 || \
		{ tail -5 $(5)/views_shift_$$*.log; exit 1; }

# the abstract script names its pin order after revision A
$(2)/$(DESIGN).lef $(2)/$(DESIGN).v $(2)/$(DESIGN)_rev_$(3).pins.csv &: $(1)/6_final.odb flow/abstract.tcl
	mkdir -p $(2) $(5)
	FLOW_RESULTS=$(1) VIEWS_DIR=$(2) $$(PNR) flow/abstract.tcl > $(5)/abstract.log 2>&1 || \
		{ tail -5 $(5)/abstract.log; exit 1; }
	[ $(3) = a ] || mv $(2)/$(DESIGN)_rev_a.pins.csv $(2)/$(DESIGN)_rev_$(3).pins.csv

$(2)/$(DESIGN).gds: $(1)/$(DESIGN).gds
	mkdir -p $(2)
	cp $$< $$@

# hand-off constraints of every speed grade, which read with the timing model alone; a copy with a port name
# that matches nothing must fail the same check
$(2)/handoff/stamp: $(foreach corner,$(VIEW_CORNERS),$(foreach mode,$(VIEW_MODES),$(2)/$(DESIGN)_$(mode)_$(corner).insertion.json) \
		$(2)/$(DESIGN)_$(corner).lib $(2)/$(DESIGN)_shift_$(corner).lib) \
		$(2)/$(DESIGN).v $(foreach grade,$(SPEED_GRADES),signoff/$(4)$(call grade_suffix,$(grade)).limits.toml) \
		$(FLOW_SDC) constraints/xbs_slice_grade.sdc flow/handoff_sdc.py flow/handoff_wrapper.py flow/handoff_check.tcl \
		flow/model_compare_margins.csv
	rm -rf $(2)/handoff
	mkdir -p $(2)/handoff
	python3 flow/handoff_wrapper.py $(2)/$(DESIGN).v -o $(2)/handoff/$(DESIGN)_chip.v
	$$(call handoff_grade,$(2),$(3),$(4),1125,$(5))
	$$(call handoff_grade,$(2),$(3),$(4)_g125,1250,$(5))
	sed 's/get_ports {pt_in\[\*\]}/get_ports {pt_inn[*]}/' $(2)/handoff/$(DESIGN)_func_ss.sdc > $(5)/handoff_bad.sdc
	if VIEWS_DIR=$(2) VIEW_CORNER=ss VIEW_MODE=func HANDOFF_SDC=$(5)/handoff_bad.sdc \
		$$(PNR) flow/handoff_check.tcl > $(5)/handoff_bad.log 2>&1 && \
		! sed -n '/^handoff: reading/,/^handoff: read/p' $(5)/handoff_bad.log | grep -q "WARNING\|ERROR\|Warning\|Error"; then \
		echo "a hand-off SDC with an unknown port passed the check"; exit 1; fi
	echo "bad copy refused: $$$$(grep -m1 'pt_inn' $(5)/handoff_bad.log)"
	touch $$@

# mean insertion delays within 10 ps of release 1.2's; a copy with clk 10.5 ps later than release 1.2's at SS
# must fail
$(2)/insertion.txt: $(foreach corner,$(VIEW_CORNERS),$(2)/$(DESIGN)_func_$(corner).insertion.json) \
		flow/insertion_check.py flow/insertion_release_1_2.csv
	python3 flow/insertion_check.py --reference flow/insertion_release_1_2.csv --revision $(3) \
		$(foreach corner,$(VIEW_CORNERS),--insertion $(corner)=$(2)/$(DESIGN)_func_$(corner).insertion.json) -o $$@.new
	python3 -c 'import csv, json; d = json.load(open("$(2)/$(DESIGN)_func_ss.insertion.json")); \
		d["clk"] = 10.5 + [float(r["insertion_ps"]) for r in csv.DictReader(open("flow/insertion_release_1_2.csv")) \
		if (r["clock"], r["revision"], r["corner"]) == ("clk", "$(3)", "ss")][0]; json.dump(d, open("$(5)/insertion_bad_ss.json", "w"))'
	if python3 flow/insertion_check.py --reference flow/insertion_release_1_2.csv --revision $(3) \
		--insertion ss=$(5)/insertion_bad_ss.json --insertion tt=$(2)/$(DESIGN)_func_tt.insertion.json \
		--insertion ff=$(2)/$(DESIGN)_func_ff.insertion.json -o $(5)/insertion_bad.txt > /dev/null; then \
		echo "a clk insertion 10.5 ps late passed the insertion check"; exit 1; fi
	tail -1 $(5)/insertion_bad.txt
	mv $$@.new $$@

# every view is there and holds something
$(2)/views.txt: $(2)/insertion.txt $(2)/handoff/stamp $(2)/$(DESIGN).gds $(2)/$(DESIGN).lef $(2)/$(DESIGN).v $(2)/$(DESIGN)_rev_$(3).pins.csv \
		$(foreach corner,$(VIEW_CORNERS),$(2)/$(DESIGN)_$(corner).lib $(2)/$(DESIGN)_shift_$(corner).lib \
		$(2)/$(DESIGN)_$(corner).spef) flow/views_list.py
	python3 flow/views_list.py --dir $(2) --revision $(3) --corners $(VIEW_CORNERS) --modes $(VIEW_MODES) \
		--constraints $(foreach grade,$(SPEED_GRADES),$(DESIGN)$(call grade_suffix,$(grade))) -o $$@
endef

VIEWS_DIR := $(PNR_DIR)/views
ECO_DIR := build/eco/revb
ECO_VIEWS_DIR := $(ECO_DIR)/views

$(eval $(call revision_views,$(PNR_DIR),$(VIEWS_DIR),a,xbs_slice,$(LOG_DIR)))
$(eval $(call revision_views,$(ECO_DIR),$(ECO_VIEWS_DIR),b,xbs_slice_revb,$(ECO_DIR)/logs))

# spare lists and the spare check
include flow/spares.mk

# hand-off views of the compact derivative, in a folder of its own
include flow/compact_views.mk

# revision B's pins and abstract against revision A's and the pin request; a copy of revision B's pin order
# with one ingress pin moved must fail the same comparison
COMPARE_INPUTS = $(VIEWS_DIR)/$(DESIGN)_rev_a.pins.csv $(ECO_VIEWS_DIR)/$(DESIGN)_rev_b.pins.csv \
	$(VIEWS_DIR)/$(DESIGN).lef $(ECO_VIEWS_DIR)/$(DESIGN).lef $(PNR_DIR)/6_final.def flow/compare_views.py

build/views_compare.txt: $(COMPARE_INPUTS)
	python3 flow/compare_views.py --pins $(wordlist 1,2,$^) --lef $(wordlist 3,4,$^) --def $(PNR_DIR)/6_final.def -o $@.new
	sed 's/^\(ing_data\[0\],M[0-9]*,[0-9.]*,\)\([0-9]*\)\.\([0-9]*\)/\1\2.9\3/' $(ECO_VIEWS_DIR)/$(DESIGN)_rev_b.pins.csv \
		> build/views_compare_bad.csv
	if python3 flow/compare_views.py --pins $(word 1,$^) build/views_compare_bad.csv --lef $(wordlist 3,4,$^) \
		--def $(PNR_DIR)/6_final.def -o build/views_compare_bad.txt > /dev/null; then \
		echo "a moved ingress pin passed the comparison"; exit 1; fi
	grep -m1 FAULT build/views_compare_bad.txt
	mv $@.new $@

.PHONY: compare-views
compare-views: build/views_compare.txt

# pictures
include flow/picture.mk

# views against release 1.2's
include flow/release_views.mk

# routed picture
$(PNR_DIR)/$(BLOCK)_route.png: $(PNR_DIR)/6_final.odb flow/picture.tcl
	PICTURE_DEF=$(PNR_DIR)/6_final.def PICTURE_PNG=$(PNR_DIR)/picture_route_full.png QT_QPA_PLATFORM=offscreen \
		openroad -no_init -no_splash -exit flow/picture.tcl > $(LOG_DIR)/picture_route.log 2>&1
	convert $(PNR_DIR)/picture_route_full.png -colors 16 -define png:exclude-chunks=date,time $@ || cp $(PNR_DIR)/picture_route_full.png $@

# floorplan and scan checks, with their bad cases
include flow/floorplan_check.mk

# picture
# a palette of 16 colours keeps the PNG near 80 kB
$(PNR_DIR)/$(BLOCK)_place.png: $(PNR_DIR)/2_2_place.odb flow/picture.tcl
	PICTURE_DEF=$(PNR_DIR)/2_2_place.def PICTURE_PNG=$(PNR_DIR)/picture_full.png QT_QPA_PLATFORM=offscreen \
		openroad -no_init -no_splash -exit flow/picture.tcl > $(LOG_DIR)/picture.log 2>&1
	convert $(PNR_DIR)/picture_full.png -colors 16 -define png:exclude-chunks=date,time $@ || cp $(PNR_DIR)/picture_full.png $@

.PHONY: floorplan global_place place picture ci-flow early
floorplan: $(PNR_DIR)/check_1_floorplan.txt
global_place: $(PNR_DIR)/2_1_global.odb
place: $(PNR_DIR)/check_1_floorplan.txt $(PNR_DIR)/check_2_2_place.txt
picture: $(PNR_DIR)/$(BLOCK)_place.png

# the CI flow ends at global placement
ci-flow: $(PNR_DIR)/check_1_floorplan.txt $(PNR_DIR)/check_2_1_global.txt check-cases unconstrained-case

# Global placement's check of unconstrained endpoints, run on its database with a copy of the constraints
# whose pass-through output delays leave out one bit, so that exactly one endpoint is unconstrained. The
# scan outputs would not serve, since test_mode gates them to a constant in functional mode.
UNCONSTRAINED_CASE_DIR := $(PNR_DIR)/cases/unconstrained

.PHONY: unconstrained-case
unconstrained-case: $(PNR_DIR)/2_1_global.odb flow/setup.tcl flow/unconstrained.tcl tests/cases/unconstrained_pt_out.sed
	mkdir -p $(UNCONSTRAINED_CASE_DIR)
	CHECK_STAGE=2_1_global CHECK_REPORT=$(UNCONSTRAINED_CASE_DIR)/good.rpt $(PNR) flow/unconstrained.tcl \
		> $(UNCONSTRAINED_CASE_DIR)/good.log 2>&1 || { tail -5 $(UNCONSTRAINED_CASE_DIR)/good.log; exit 1; }
	sed -f tests/cases/unconstrained_pt_out.sed $(FLOW_SDC) > $(UNCONSTRAINED_CASE_DIR)/func.sdc
	[ $$(diff $(FLOW_SDC) $(UNCONSTRAINED_CASE_DIR)/func.sdc | grep -c '^>.*lrange') -eq 2 ] || \
		{ echo "the case's constraints do not change exactly the two output delays"; exit 1; }
	if FLOW_SDC=$(UNCONSTRAINED_CASE_DIR)/func.sdc CHECK_STAGE=2_1_global CHECK_REPORT=$(UNCONSTRAINED_CASE_DIR)/report.rpt \
		$(PNR) flow/unconstrained.tcl > $(UNCONSTRAINED_CASE_DIR)/check.log 2>&1; then \
		echo "one unconstrained endpoint passed the check"; exit 1; fi
	grep -q "unconstrained endpoints: 1 in" $(UNCONSTRAINED_CASE_DIR)/check.log || \
		{ tail -5 $(UNCONSTRAINED_CASE_DIR)/check.log; exit 1; }
	echo "one unconstrained endpoint caught: $$(grep -m1 'unconstrained endpoint' $(UNCONSTRAINED_CASE_DIR)/report.rpt)"

early: $(PNR_DIR)/2_1_global.odb
	signoff run signoff/$(BLOCK).toml --early $(PNR_DIR)/2_1_global.def

# the testbench on the frozen RTL: the project's test command
.PHONY: test
test: bench-rtl

# from placement to GDS and the hand-off views
.PHONY: all cts global_route route gds views picture-route signoff compact compact-%
ifeq ($(BLOCK),xbs_slice)
all: place gds views $(PNR_DIR)/$(DESIGN)_route.png eco views-revb compare-views picture-units release-defs compact
else
all: place gds picture-route views
endif

# the compact derivative: make compact-TARGET makes TARGET with BLOCK=xbs_slice_c
compact: compact-all
compact-%:
	$(MAKE) --no-print-directory BLOCK=xbs_slice_c $*
cts: $(PNR_DIR)/3_cts.odb
global_route: $(PNR_DIR)/4_global_route.odb
route: $(PNR_DIR)/6_final.odb
gds: $(PNR_DIR)/$(BLOCK).gds
ifeq ($(BLOCK),xbs_slice)
views: $(VIEWS_DIR)/views.txt
else
views: views-c
endif
picture-route: $(PNR_DIR)/$(BLOCK)_route.png

# sign-off of the five levels and the project's own checks
# SIGNOFF_ARGS=--record writes the run's figures to runs/signoff.csv, which is then committed
# Sign-off takes up to 8.6 GB a level, and four side by side ran the machine out of memory in the release run
# of release 1.4. The 1.125 GHz levels of both blocks run three side by side, then the two 1.25 GHz levels,
# and nothing else may run beside them. A level alone spends its last minutes on single-threaded timing
# audits with most cores idle, which the other levels' checks fill.
SIGNOFF_JOBS := 4
SIGNOFF_ARGS ?=
SIGNOFF_LEVELS := $(DESIGN) $(DESIGN)_revb $(DESIGN)_c
SIGNOFF_GRADE_LEVELS := $(DESIGN)_g125 $(DESIGN)_revb_g125

# each console is printed once all runs are done
signoff_levels = mkdir -p build/signoff; pids=""; \
	for level in $(1); do \
		signoff run signoff/$$level.toml -j $(SIGNOFF_JOBS) --out build/signoff/$$level $(SIGNOFF_ARGS) \
			> build/signoff/$$level.console 2>&1 & pids="$$pids $$!"; \
	done; \
	levels_status=0; for pid in $$pids; do wait $$pid || levels_status=1; done; \
	for level in $(1); do cat build/signoff/$$level.console; done; \
	[ $$levels_status -eq 0 ]

signoff: all
	$(call signoff_levels,$(SIGNOFF_LEVELS)); status=$$?; \
	$(call signoff_levels,$(SIGNOFF_GRADE_LEVELS)) || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	$(MAKE) --no-print-directory compact-own-checks || status=1; \
	$(MAKE) --no-print-directory release-paths release-hold-cells || status=1; \
	for grade in 1125 1250; do \
		$(MAKE) --no-print-directory group-timing GROUP_TIMING_GRADE=$$grade GROUP_TIMING_DIR=$(REPORTS_DIR)/group_timing \
			|| status=1; \
	done; \
	$(MAKE) --no-print-directory group-timing GROUP_TIMING_GRADE=1125 GROUP_TIMING_REVISIONS=C \
		GROUP_TIMING_DIR=$(REPORTS_DIR)/group_timing_c || status=1; \
	exit $$status

# the base block's routed DEFs against release 1.6's
include flow/release_defs.mk

# SRAM arrangements of the compact derivative, each through global route
include flow/compact_study.mk

# path excerpts and hold repair cells of both revisions, from sign-off's parasitics and reports
include flow/release_reports.mk

# timing by path group at one speed grade (make group-timing GROUP_TIMING_GRADE=1125 or 1250)
include flow/group_timing.mk

# revision B
# The ECO reads the routed database of revision A and writes a folder of its own, which the GDS and the
# views then read in place of build/pnr.
ECO_INPUTS = $(PNR_DIR)/6_final.sha256 eco/revb.tcl flow/setup.tcl $(BLOCK_FILES) flow/clock.tcl $(FLOW_SDC_FILES) $(FLOW_HOOK_FILES)

$(ECO_DIR)/6_final.sha256: $(PNR_DIR)/6_final.odb always
	@$(call stamp,$(ECO_INPUTS))

$(ECO_DIR)/6_final.odb: private PNR_THREADS = 8
$(ECO_DIR)/6_final.odb: private FLOW_THREADS = 8
$(ECO_DIR)/6_final.odb: $(ECO_DIR)/6_final.sha256
	mkdir -p $(ECO_DIR)/logs
	ECO_RESULTS=$(ECO_DIR) $(PNR) eco/revb.tcl > $(ECO_DIR)/logs/revb.log 2>&1 || { tail -20 $(ECO_DIR)/logs/revb.log; exit 1; }
	grep "^eco:" $(ECO_DIR)/logs/revb.log

$(ECO_DIR)/6_final.def $(ECO_DIR)/6_final.v: $(ECO_DIR)/6_final.odb ;

$(ECO_DIR)/$(DESIGN).gds: $(ECO_DIR)/6_final.odb flow/gds.py
	$(PYTHON_EXE) flow/gds.py --def $(ECO_DIR)/6_final.def --top $(DESIGN) --black-box fakeregfile_128x64 -o $@ \
		> $(ECO_DIR)/logs/gds.log 2>&1 || { tail -5 $(ECO_DIR)/logs/gds.log; rm -f $@; exit 1; }
	tail -1 $(ECO_DIR)/logs/gds.log

.PHONY: eco views-revb
eco: $(ECO_DIR)/$(DESIGN).gds
views-revb: $(ECO_VIEWS_DIR)/views.txt

# trial metal-only change
# One spare cluster is wired into a toggle bit on a scratch copy of the routed revision A database, and
# sign-off's frozen check then holds every base layer to the start. It is not part of any release.
TRIAL_DIR := build/eco/spare_trial

$(TRIAL_DIR)/6_final.odb: private PNR_THREADS = 8
$(TRIAL_DIR)/6_final.odb: private FLOW_THREADS = 8
$(TRIAL_DIR)/6_final.odb: $(PNR_DIR)/6_final.odb eco/spare_trial.tcl flow/setup.tcl flow/clock.tcl
	mkdir -p $(TRIAL_DIR)/logs
	ECO_RESULTS=$(TRIAL_DIR) $(PNR) eco/spare_trial.tcl > $(TRIAL_DIR)/logs/trial.log 2>&1 || \
		{ tail -20 $(TRIAL_DIR)/logs/trial.log; exit 1; }
	grep "^trial:" $(TRIAL_DIR)/logs/trial.log

.PHONY: spare-trial
spare-trial: $(TRIAL_DIR)/6_final.odb
	signoff run signoff/xbs_slice_spare_trial.toml --only frozen --out build/signoff/spare_trial
