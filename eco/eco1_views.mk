# hand-off views of the changed revisions
# The views read the changed databases and GDS files that the change's own rules write. A scratch copy can
# stand in for either revision (ECO1_A_DIR, ECO1_B_DIR) while they are not there.
ECO1_A_DIR ?= build/eco1/a
ECO1_B_DIR ?= build/eco1/b
ECO1_A_VIEWS := $(ECO1_A_DIR)/views
ECO1_B_VIEWS := $(ECO1_B_DIR)/views

$(eval $(call revision_views,$(ECO1_A_DIR),$(ECO1_A_VIEWS),a,signoff/xbs_slice.limits.toml,$(ECO1_A_DIR)/logs))
$(eval $(call revision_views,$(ECO1_B_DIR),$(ECO1_B_VIEWS),b,signoff/xbs_slice_revb.limits.toml,$(ECO1_B_DIR)/logs))

# hand-off margins
# The changed levels' constraints take the margins measured on the changed layouts, while the released
# levels keep flow/model_compare_margins.csv.
ECO1_MARGINS := eco/eco1_model_margins.csv

$(ECO1_A_VIEWS)/handoff/stamp $(ECO1_B_VIEWS)/handoff/stamp: export HANDOFF_MARGINS = $(ECO1_MARGINS)
$(ECO1_A_VIEWS)/handoff/stamp $(ECO1_B_VIEWS)/handoff/stamp: $(ECO1_MARGINS)

# spare lists
# A changed revision's list marks the spares that the change uses, so its spares_used.csv must be there.
# $(1) layout folder
define eco1_spare_list
$(1)/views/$(DESIGN)_spares.csv: $(1)/6_final.odb $(1)/spares_used.csv flow/spare_list.py flow/unit_picture.py
	python3 flow/spare_list.py --def $(1)/6_final.def --used $(1)/spares_used.csv -o $$@

$(1)/views/views.txt: $(1)/views/$(DESIGN)_spares.csv
endef

$(eval $(call eco1_spare_list,$(ECO1_A_DIR)))
$(eval $(call eco1_spare_list,$(ECO1_B_DIR)))

.PHONY: views-eco1
views-eco1: $(ECO1_A_VIEWS)/views.txt $(ECO1_B_VIEWS)/views.txt

# pins and abstracts against release 1.1
# The released views are read in place and never named as prerequisites, so that no rule of the released
# layouts can run from here.
# $(1) changed views, $(2) released views, $(3) revision, $(4) log folder
define eco1_compare_views
$(4)/compare_views.txt: $(1)/$(DESIGN)_rev_$(3).pins.csv $(1)/$(DESIGN).lef flow/compare_views.py
	@for file in $(2)/$(DESIGN)_rev_$(3).pins.csv $(2)/$(DESIGN).lef; do \
		[ -s $$$$file ] || { echo "compare: FAIL cannot run, $$$$file is missing"; exit 1; }; \
	done
	python3 flow/compare_views.py --identical --pins $(2)/$(DESIGN)_rev_$(3).pins.csv $(1)/$(DESIGN)_rev_$(3).pins.csv \
		--lef $(2)/$(DESIGN).lef $(1)/$(DESIGN).lef -o $$@.new
	sed '/^ing_data\[0\],/s/^\([^,]*,[^,]*,[^,]*,\)\([0-9]*\)\.\([0-9]*\)/\1\2.9\3/' $(1)/$(DESIGN)_rev_$(3).pins.csv \
		> $(4)/compare_views_bad_pins.csv
	! cmp -s $(1)/$(DESIGN)_rev_$(3).pins.csv $(4)/compare_views_bad_pins.csv
	if python3 flow/compare_views.py --identical --pins $(2)/$(DESIGN)_rev_$(3).pins.csv $(4)/compare_views_bad_pins.csv \
		--lef $(2)/$(DESIGN).lef $(1)/$(DESIGN).lef -o $(4)/compare_views_bad_pins.txt > /dev/null; then \
		echo "a moved ingress pin passed the comparison of pin orders"; exit 1; fi
	grep -m1 FAULT $(4)/compare_views_bad_pins.txt
	sed '/^  PIN ing_data\[0\]$$$$/,/^  END ing_data\[0\]$$$$/s/RECT  \([0-9.]*\) \([0-9]*\)\.\([0-9]*\) \([0-9.]*\) \([0-9]*\)\.\([0-9]*\) ;/RECT  \1 \2.9\3 \4 \5.9\6 ;/' \
		$(1)/$(DESIGN).lef > $(4)/compare_views_bad.lef
	! cmp -s $(1)/$(DESIGN).lef $(4)/compare_views_bad.lef
	if python3 flow/compare_views.py --identical --pins $(2)/$(DESIGN)_rev_$(3).pins.csv $(1)/$(DESIGN)_rev_$(3).pins.csv \
		--lef $(2)/$(DESIGN).lef $(4)/compare_views_bad.lef -o $(4)/compare_views_bad_lef.txt > /dev/null; then \
		echo "a moved ingress pin passed the comparison of abstracts"; exit 1; fi
	grep -m1 FAULT $(4)/compare_views_bad_lef.txt
	mv $$@.new $$@
endef

$(eval $(call eco1_compare_views,$(ECO1_A_VIEWS),$(VIEWS_DIR),a,$(ECO1_A_DIR)/logs))
$(eval $(call eco1_compare_views,$(ECO1_B_VIEWS),$(ECO_VIEWS_DIR),b,$(ECO1_B_DIR)/logs))

.PHONY: compare-views-eco1
compare-views-eco1: $(ECO1_A_DIR)/logs/compare_views.txt $(ECO1_B_DIR)/logs/compare_views.txt

# timing models of the changed revisions against their own sign-off
# Both targets run the model comparison and its bad case with the changed layouts, views, sign-off folders
# and margin table in place of the released ones.
ECO1_SIGNOFF_A ?= build/signoff/xbs_slice_eco1
ECO1_SIGNOFF_B ?= build/signoff/xbs_slice_revb_eco1
ECO1_OWN_DIR ?= build/own_checks/eco1

ECO1_MODEL_COMPARE = MODEL_COMPARE_DIR=$(ECO1_OWN_DIR)/model_compare \
	MODEL_COMPARE_CASE_DIR=$(ECO1_OWN_DIR)/cases/model_compare \
	MODEL_COMPARE_LAYOUT_A=$(ECO1_A_DIR) MODEL_COMPARE_LAYOUT_B=$(ECO1_B_DIR) \
	MODEL_COMPARE_SIGNOFF_A=$(ECO1_SIGNOFF_A) MODEL_COMPARE_SIGNOFF_B=$(ECO1_SIGNOFF_B) \
	MODEL_COMPARE_MARGINS=$(ECO1_MARGINS)

.PHONY: own-eco1-model-compare own-eco1-case-model-compare
own-eco1-model-compare:
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) own-model-compare $(ECO1_MODEL_COMPARE)

own-eco1-case-model-compare:
	@mkdir -p $(ECO1_OWN_DIR)/cases
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) own-case-model-compare $(ECO1_MODEL_COMPARE)
