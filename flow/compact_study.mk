# floorplan study of the compact derivative
# Each SRAM arrangement of flow/xbs_slice_c/floorplan.tcl is taken through global route in a folder of its
# own, with the same netlist, pins and settings, and judged by its gcell use, its congestion map and its
# timing by group at SS with wires estimated from placement.
COMPACT_STUDY_DIR := build/c_study
COMPACT_ARRANGEMENTS := columns_332 corners

# $(1) arrangement
define compact_study
$(COMPACT_STUDY_DIR)/$(1)/study.txt: $(SYNTH_NETLIST) flow/congestion_map.tcl flow/congestion_map.py flow/group_timing.tcl \
		flow/picture.tcl always
	COMPACT_ARRANGEMENT=$(1) $(MAKE) --no-print-directory BLOCK=xbs_slice_c PNR_DIR=$(COMPACT_STUDY_DIR)/$(1) global_route
	CONGESTION_ODB=$(COMPACT_STUDY_DIR)/$(1)/4_global_route.odb CONGESTION_CSV=$(COMPACT_STUDY_DIR)/$(1)/gcells.csv \
		$(PNR) flow/congestion_map.tcl > $(COMPACT_STUDY_DIR)/$(1)/logs/congestion.log 2>&1 || \
		{ tail -5 $(COMPACT_STUDY_DIR)/$(1)/logs/congestion.log; exit 1; }
	GROUP_DEF=$(COMPACT_STUDY_DIR)/$(1)/4_global_route.def GROUP_SDC=constraints/xbs_slice_func.sdc GROUP_CORNER=SS \
		GROUP_MODE=func GROUP_REVISION=C GROUP_OUT=$(COMPACT_STUDY_DIR)/$(1)/groups_func_SS.tsv SPEED_GRADE_MHZ=1125 \
		FLOW_THREADS=4 $(PNR) flow/group_timing.tcl > $(COMPACT_STUDY_DIR)/$(1)/logs/groups.log 2>&1 || \
		{ tail -5 $(COMPACT_STUDY_DIR)/$(1)/logs/groups.log; exit 1; }
	PICTURE_DEF=$(COMPACT_STUDY_DIR)/$(1)/4_global_route.def PICTURE_PNG=$(COMPACT_STUDY_DIR)/$(1)/picture.png \
		QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/picture.tcl \
		> $(COMPACT_STUDY_DIR)/$(1)/logs/picture.log 2>&1
	{ echo "arrangement $(1)"; \
	  grep -h "^floorplan: bank" $(COMPACT_STUDY_DIR)/$(1)/logs/1_floorplan.log; \
	  grep -h "Overflow of the first routes" $(COMPACT_STUDY_DIR)/$(1)/logs/4_global_route.log; \
	  grep -h "^Total " $(COMPACT_STUDY_DIR)/$(1)/logs/4_global_route.log | tail -1; \
	  cat $(COMPACT_STUDY_DIR)/$(1)/reports/grt_wns.rpt $(COMPACT_STUDY_DIR)/$(1)/reports/grt_area.rpt \
		$(COMPACT_STUDY_DIR)/$(1)/reports/grt_clock.rpt; \
	  [ ! -e $(COMPACT_STUDY_DIR)/$(1)/reports/grt_congestion_repaired.rpt ] || echo "overflow after repair"; \
	  python3 flow/congestion_map.py $(COMPACT_STUDY_DIR)/$(1)/gcells.csv --png $(COMPACT_STUDY_DIR)/$(1)/congestion.png; \
	  cut -f6,7,8,9,10,11 $(COMPACT_STUDY_DIR)/$(1)/groups_func_SS.tsv; } > $$@.new
	mv $$@.new $$@
endef

$(foreach arrangement,$(COMPACT_ARRANGEMENTS),$(eval $(call compact_study,$(arrangement))))

.PHONY: compact-study
compact-study: $(foreach arrangement,$(COMPACT_ARRANGEMENTS),$(COMPACT_STUDY_DIR)/$(arrangement)/study.txt)
	cat $^
