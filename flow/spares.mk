DESIGN ?= xbs_slice
PNR_DIR ?= build/pnr
ECO_DIR ?= build/eco/revb
VIEWS_DIR ?= $(PNR_DIR)/views
ECO_VIEWS_DIR ?= $(ECO_DIR)/views
OWN_DIR ?= build/own_checks

SPARE_PLAN = $(PNR_DIR)/spares_plan.csv

# spare lists
# each revision's list is a hand-off view, so its views wait for it
$(VIEWS_DIR)/$(DESIGN)_spares.csv: $(PNR_DIR)/6_final.odb flow/spare_list.py flow/unit_picture.py
	python3 flow/spare_list.py --def $(PNR_DIR)/6_final.def -o $@

$(ECO_VIEWS_DIR)/$(DESIGN)_spares.csv: $(ECO_DIR)/6_final.odb flow/spare_list.py flow/unit_picture.py
	python3 flow/spare_list.py --def $(ECO_DIR)/6_final.def -o $@

$(VIEWS_DIR)/views.txt: $(VIEWS_DIR)/$(DESIGN)_spares.csv
$(ECO_VIEWS_DIR)/views.txt: $(ECO_VIEWS_DIR)/$(DESIGN)_spares.csv

.PHONY: spare-lists
spare-lists: $(VIEWS_DIR)/$(DESIGN)_spares.csv $(ECO_VIEWS_DIR)/$(DESIGN)_spares.csv

# spare cells of both revisions against the plan
spare_cells = python3 signoff/checks/spare_cells.py --plan $(SPARE_PLAN) --def $(1)

.PHONY: own-spare-cells own-case-spare-cells own-case-scan-nonscan

SPARE_CHECK_DEFS := $(PNR_DIR)/6_final.def $(if $(filter xbs_slice,$(BLOCK)),$(ECO_DIR)/6_final.def)

own-spare-cells:
	@failed=0; for def in $(SPARE_CHECK_DEFS); do \
		$(call spare_cells,$$def) || failed=1; \
	done; exit $$failed

# bad cases: a spare taken out, and a spare output on a functional net
own-case-spare-cells:
	@mkdir -p $(OWN_DIR)/cases
	@sed -f tests/cases/spare_removed.sed $(PNR_DIR)/6_final.def > $(OWN_DIR)/cases/spare_removed.def
	@$(call spare_cells,$(OWN_DIR)/cases/spare_removed.def) > $(OWN_DIR)/cases/spare_removed.log 2>&1; \
	$(call caught,spare_removed,$$?,^spare_cells: spare00_xor2 missing from the DEF)
	@sed -f tests/cases/spare_output_used.sed $(PNR_DIR)/6_final.def > $(OWN_DIR)/cases/spare_output_used.def
	@$(call spare_cells,$(OWN_DIR)/cases/spare_output_used.def) > $(OWN_DIR)/cases/spare_output_used.log 2>&1; \
	$(call caught,spare_output_used,$$?,^spare_cells: spare00_inv_0 Y output on rst_n drives)

# A used list names spare00_nand2_0 on rst_n, and spare00_nor2_0 is put on rst_n as well. Only the second
# may be found.
.PHONY: own-case-spare-unlisted

own-case-spare-unlisted:
	@mkdir -p $(OWN_DIR)/cases
	@sed -f tests/cases/spare_unlisted.sed $(PNR_DIR)/6_final.def > $(OWN_DIR)/cases/spare_unlisted.def
	@$(call spare_cells,$(OWN_DIR)/cases/spare_unlisted.def) --used tests/cases/spare_unlisted_used.csv \
		> $(OWN_DIR)/cases/spare_unlisted.log 2>&1; \
	status=$$?; \
	if grep -q "^spare_cells: .*spare00_nand2_0" $(OWN_DIR)/cases/spare_unlisted.log; then \
		grep "spare00_nand2_0" $(OWN_DIR)/cases/spare_unlisted.log; echo "case spare_unlisted: the listed spare was refused"; exit 1; \
	fi; \
	$(call caught,spare_unlisted,$$status,^spare_cells: spare00_nor2_0 A on rst_n. not on the net of spare00_tie_0)

# a functional flop swapped back to DFFHQNx1, off its chain, must fail the scan shift check
own-case-scan-nonscan:
	@mkdir -p $(OWN_DIR)/cases/scan_nonscan
	@sed -z -f tests/cases/scan_nonscan_flop.sed $(OWN_NETLIST) > $(OWN_DIR)/cases/scan_nonscan/netlist.v
	@{ $(call scan_shift,$(OWN_DIR)/cases/scan_nonscan/netlist.v,$(OWN_DIR)/cases/scan_nonscan); } \
		> $(OWN_DIR)/cases/scan_nonscan.log 2>&1; \
	$(call caught,scan_nonscan,$$?,^scan_shift: .*first_stage.101.* (DFFHQNx1_ASAP7_75t_R) is in no chain and has no)
