# hand-off views of the compact derivative
# The derivative keeps the module name xbs_slice, so its files carry the level name xbs_slice_c instead. It
# has one revision (C) and one speed grade, and make compact-views-c builds its views.
ifeq ($(BLOCK),xbs_slice_c)

COMPACT_NAME := xbs_slice_c
COMPACT_VIEWS_DIR := $(BUILD_DIR)/views
COMPACT_VIEWS_LOG_DIR := $(LOG_DIR)/views
COMPACT_MODEL_SDC_DIR := $(BUILD_DIR)/views_sdc
COMPACT_VIEW_FILES := $(foreach corner,$(VIEW_CORNERS),$(COMPACT_VIEWS_DIR)/$(COMPACT_NAME)_$(corner).lib \
	$(COMPACT_VIEWS_DIR)/$(COMPACT_NAME)_shift_$(corner).lib $(COMPACT_VIEWS_DIR)/$(COMPACT_NAME)_$(corner).spef)
COMPACT_INSERTION_FILES := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),\
	$(COMPACT_VIEWS_DIR)/$(COMPACT_NAME)_$(mode)_$(corner).insertion.json))

# model constraints
# The base's edit is written to a folder of the derivative's own, because the base's make may write
# build/views_sdc at the same time when its all target builds the derivative beside it.
$(COMPACT_MODEL_SDC_DIR)/$(DESIGN)_common_model.sdc: constraints/xbs_slice_common.sdc
	mkdir -p $(@D)
	sed '/^set_driving_cell/d' $< > $@

$(COMPACT_MODEL_SDC_DIR)/$(DESIGN)_func_model.sdc $(COMPACT_MODEL_SDC_DIR)/$(DESIGN)_shift_model.sdc: \
		$(COMPACT_MODEL_SDC_DIR)/%_model.sdc: constraints/%.sdc $(COMPACT_MODEL_SDC_DIR)/$(DESIGN)_common_model.sdc \
		constraints/xbs_slice_grade.sdc
	sed 's|constraints/xbs_slice_common.sdc|$(@D)/$(DESIGN)_common_model.sdc|' $< > $@

# timing models, parasitics and insertion delays, one corner a session
$(COMPACT_VIEWS_DIR)/$(COMPACT_NAME)_%.lib $(COMPACT_VIEWS_DIR)/$(COMPACT_NAME)_%.spef \
		$(COMPACT_VIEWS_DIR)/$(COMPACT_NAME)_func_%.insertion.json &: $(PNR_DIR)/6_final.odb \
		$(COMPACT_MODEL_SDC_DIR)/$(DESIGN)_func_model.sdc flow/views.tcl flow/corner_views.tcl
	mkdir -p $(COMPACT_VIEWS_DIR) $(COMPACT_VIEWS_LOG_DIR)
	FLOW_RESULTS=$(PNR_DIR) VIEWS_DIR=$(COMPACT_VIEWS_DIR) VIEW_NAME=$(COMPACT_NAME) \
		VIEWS_SDC=$(COMPACT_MODEL_SDC_DIR)/$(DESIGN)_func_model.sdc VIEW_MODE=func VIEW_CORNER=$$(echo $* | tr a-z A-Z) \
		$(PNR) flow/views.tcl > $(COMPACT_VIEWS_LOG_DIR)/views_$*.log 2>&1 || \
		{ tail -5 $(COMPACT_VIEWS_LOG_DIR)/views_$*.log; exit 1; }

$(COMPACT_VIEWS_DIR)/$(COMPACT_NAME)_shift_%.lib $(COMPACT_VIEWS_DIR)/$(COMPACT_NAME)_shift_%.insertion.json &: \
		$(PNR_DIR)/6_final.odb $(COMPACT_MODEL_SDC_DIR)/$(DESIGN)_shift_model.sdc flow/views.tcl flow/corner_views.tcl
	mkdir -p $(COMPACT_VIEWS_DIR) $(COMPACT_VIEWS_LOG_DIR)
	FLOW_RESULTS=$(PNR_DIR) VIEWS_DIR=$(COMPACT_VIEWS_DIR) VIEW_NAME=$(COMPACT_NAME) \
		VIEWS_SDC=$(COMPACT_MODEL_SDC_DIR)/$(DESIGN)_shift_model.sdc VIEW_MODE=shift VIEW_CORNER=$$(echo $* | tr a-z A-Z) \
		$(PNR) flow/views.tcl > $(COMPACT_VIEWS_LOG_DIR)/views_shift_$*.log 2>&1 || \
		{ tail -5 $(COMPACT_VIEWS_LOG_DIR)/views_shift_$*.log; exit 1; }

# abstract, netlist and pin order
$(COMPACT_VIEWS_DIR)/$(COMPACT_NAME).lef $(COMPACT_VIEWS_DIR)/$(COMPACT_NAME).v $(COMPACT_VIEWS_DIR)/$(COMPACT_NAME).pins.csv &: \
		$(PNR_DIR)/6_final.odb flow/abstract.tcl
	mkdir -p $(COMPACT_VIEWS_DIR) $(COMPACT_VIEWS_LOG_DIR)
	FLOW_RESULTS=$(PNR_DIR) VIEWS_DIR=$(COMPACT_VIEWS_DIR) VIEW_NAME=$(COMPACT_NAME) VIEW_PIN_ORDER=$(COMPACT_NAME).pins.csv \
		$(PNR) flow/abstract.tcl > $(COMPACT_VIEWS_LOG_DIR)/abstract.log 2>&1 || \
		{ tail -5 $(COMPACT_VIEWS_LOG_DIR)/abstract.log; exit 1; }

$(COMPACT_VIEWS_DIR)/$(COMPACT_NAME).gds: $(PNR_DIR)/$(COMPACT_NAME).gds
	mkdir -p $(@D)
	cp $< $@

$(COMPACT_VIEWS_DIR)/$(COMPACT_NAME)_spares.csv: $(PNR_DIR)/6_final.odb flow/spare_list.py flow/unit_picture.py
	python3 flow/spare_list.py --def $(PNR_DIR)/6_final.def -o $@

# hand-off constraints
# Written with the derivative's own limits and read with the timing model alone in every mode and corner. A
# copy with a port name that matches nothing must fail the same check.
$(COMPACT_VIEWS_DIR)/handoff/stamp: $(COMPACT_INSERTION_FILES) $(COMPACT_VIEW_FILES) $(COMPACT_VIEWS_DIR)/$(COMPACT_NAME).v \
		signoff/$(COMPACT_NAME).limits.toml $(FLOW_SDC) constraints/xbs_slice_grade.sdc flow/handoff_sdc.py \
		flow/handoff_wrapper.py flow/handoff_check.tcl flow/model_compare_margins.csv
	rm -rf $(@D)
	mkdir -p $(@D) $(COMPACT_VIEWS_LOG_DIR)
	python3 flow/handoff_wrapper.py $(COMPACT_VIEWS_DIR)/$(COMPACT_NAME).v -o $(@D)/$(COMPACT_NAME)_chip.v
	python3 flow/handoff_sdc.py --limits signoff/$(COMPACT_NAME).limits.toml --sdc $(FLOW_SDC) --revision c \
		--grade $(SPEED_GRADE_MHZ) --name $(COMPACT_NAME) --out $(@D) \
		--insertion $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),\
			$(mode):$(corner)=$(COMPACT_VIEWS_DIR)/$(COMPACT_NAME)_$(mode)_$(corner).insertion.json))
	@for mode in $(VIEW_MODES); do for corner in $(VIEW_CORNERS); do \
		log=$(COMPACT_VIEWS_LOG_DIR)/handoff_$${mode}_$$corner.log; \
		VIEWS_DIR=$(COMPACT_VIEWS_DIR) VIEW_NAME=$(COMPACT_NAME) VIEW_CORNER=$$corner VIEW_MODE=$$mode \
			HANDOFF_SDC=$(@D)/$(COMPACT_NAME)_$${mode}_$$corner.sdc $(PNR) flow/handoff_check.tcl > $$log 2>&1 || \
			{ tail -5 $$log; exit 1; }; \
		if sed -n '/^handoff: reading/,/^handoff: read/p' $$log | grep -n "WARNING\|ERROR\|Warning\|Error"; then exit 1; fi; \
		grep -q "^handoff: read" $$log || exit 1; \
		echo "$(SPEED_GRADE_MHZ) MHz $$mode $$corner: $$(grep '^worst slack' $$log | tr '\n' ' ')"; \
	done; done
	sed 's/get_ports {pt_in\[\*\]}/get_ports {pt_inn[*]}/' $(@D)/$(COMPACT_NAME)_func_ss.sdc > $(COMPACT_VIEWS_LOG_DIR)/handoff_bad.sdc
	if VIEWS_DIR=$(COMPACT_VIEWS_DIR) VIEW_NAME=$(COMPACT_NAME) VIEW_CORNER=ss VIEW_MODE=func \
		HANDOFF_SDC=$(COMPACT_VIEWS_LOG_DIR)/handoff_bad.sdc $(PNR) flow/handoff_check.tcl > $(COMPACT_VIEWS_LOG_DIR)/handoff_bad.log 2>&1 && \
		! sed -n '/^handoff: reading/,/^handoff: read/p' $(COMPACT_VIEWS_LOG_DIR)/handoff_bad.log | grep -q "WARNING\|ERROR\|Warning\|Error"; then \
		echo "a hand-off SDC with an unknown port passed the check"; exit 1; fi
	echo "bad copy refused: $$(grep -m1 'pt_inn' $(COMPACT_VIEWS_LOG_DIR)/handoff_bad.log)"
	touch $@

# mean insertion delays
# The derivative is a new chip's block, so its figures are reported for that chip's clock tree and held to no
# earlier release.
$(COMPACT_VIEWS_DIR)/insertion.txt: $(foreach corner,$(VIEW_CORNERS),$(COMPACT_VIEWS_DIR)/$(COMPACT_NAME)_func_$(corner).insertion.json)
	python3 -c 'import json, sys; \
		corners = {path.rsplit("_", 1)[1].split(".")[0].upper(): json.load(open(path)) for path in sys.argv[1:]}; \
		print("mean insertion delay of $(COMPACT_NAME) in ps, from the clock pins"); \
		print("clock   " + "".join(f"{corner:>8}" for corner in corners)); \
		print("\n".join(f"{clock:8}" + "".join(f"{figures[clock]:8.1f}" for figures in corners.values()) \
			for clock in ("clk", "axi_clk")))' $^ > $@.new
	mv $@.new $@
	cat $@

# every view is there and holds something
$(COMPACT_VIEWS_DIR)/views.txt: $(COMPACT_VIEWS_DIR)/insertion.txt $(COMPACT_VIEWS_DIR)/handoff/stamp \
		$(COMPACT_VIEWS_DIR)/$(COMPACT_NAME).gds $(COMPACT_VIEWS_DIR)/$(COMPACT_NAME).lef $(COMPACT_VIEWS_DIR)/$(COMPACT_NAME).v \
		$(COMPACT_VIEWS_DIR)/$(COMPACT_NAME).pins.csv $(COMPACT_VIEWS_DIR)/$(COMPACT_NAME)_spares.csv $(COMPACT_VIEW_FILES) \
		flow/views_list.py
	python3 flow/views_list.py --dir $(COMPACT_VIEWS_DIR) --name $(COMPACT_NAME) --revision c \
		--pins $(COMPACT_NAME).pins.csv --corners $(VIEW_CORNERS) --modes $(VIEW_MODES) --constraints $(COMPACT_NAME) \
		--view "chip wrapper=handoff/$(COMPACT_NAME)_chip.v" --view "insertion delays=insertion.txt" -o $@

.PHONY: views-c
views-c: $(COMPACT_VIEWS_DIR)/views.txt

endif
