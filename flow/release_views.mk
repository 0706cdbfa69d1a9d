# views of both revisions against an earlier release's
# The earlier views are not committed: they come from a build of the release's own commit in a clone, whose
# build folder RELEASE_1_2_BUILD (eea9923, shipped levels in eco1/a and eco1/b) or RELEASE_1_3_BUILD
# (5c6c6fe, in pnr and eco/revb) names.
RELEASE_1_2_BUILD ?= build/release_1_2
RELEASE_1_3_BUILD ?= build/release_1_3
RELEASE_VIEWS_DIR := build/release_views

# $(1) new views, $(2) earlier views, $(3) revision, $(4) release
# Copies with one ingress pin moved by 0.9 um, in the pin order and in the abstract, must fail the same
# comparison.
define release_compare_views
$(RELEASE_VIEWS_DIR)/compare_$(4)_$(3).txt: $(1)/$(DESIGN)_rev_$(3).pins.csv $(1)/$(DESIGN).lef flow/compare_views.py
	mkdir -p $(RELEASE_VIEWS_DIR)
	@for file in $(2)/$(DESIGN)_rev_$(3).pins.csv $(2)/$(DESIGN).lef; do \
		[ -s $$$$file ] || { echo "compare: FAIL cannot run, $$$$file is missing"; exit 1; }; \
	done
	python3 flow/compare_views.py --identical --pins $(2)/$(DESIGN)_rev_$(3).pins.csv $(1)/$(DESIGN)_rev_$(3).pins.csv \
		--lef $(2)/$(DESIGN).lef $(1)/$(DESIGN).lef -o $$@.new
	sed '/^ing_data\[0\],/s/^\([^,]*,[^,]*,[^,]*,\)\([0-9]*\)\.\([0-9]*\)/\1\2.9\3/' $(1)/$(DESIGN)_rev_$(3).pins.csv \
		> $(RELEASE_VIEWS_DIR)/bad_pins_$(4)_$(3).csv
	! cmp -s $(1)/$(DESIGN)_rev_$(3).pins.csv $(RELEASE_VIEWS_DIR)/bad_pins_$(4)_$(3).csv
	if python3 flow/compare_views.py --identical --pins $(2)/$(DESIGN)_rev_$(3).pins.csv $(RELEASE_VIEWS_DIR)/bad_pins_$(4)_$(3).csv \
		--lef $(2)/$(DESIGN).lef $(1)/$(DESIGN).lef -o $(RELEASE_VIEWS_DIR)/bad_pins_$(4)_$(3).txt > /dev/null; then \
		echo "a moved ingress pin passed the comparison of pin orders"; exit 1; fi
	grep -m1 FAULT $(RELEASE_VIEWS_DIR)/bad_pins_$(4)_$(3).txt
	sed '/^  PIN ing_data\[0\]$$$$/,/^  END ing_data\[0\]$$$$/s/RECT  \([0-9.]*\) \([0-9]*\)\.\([0-9]*\) \([0-9.]*\) \([0-9]*\)\.\([0-9]*\) ;/RECT  \1 \2.9\3 \4 \5.9\6 ;/' \
		$(1)/$(DESIGN).lef > $(RELEASE_VIEWS_DIR)/bad_$(4)_$(3).lef
	! cmp -s $(1)/$(DESIGN).lef $(RELEASE_VIEWS_DIR)/bad_$(4)_$(3).lef
	if python3 flow/compare_views.py --identical --pins $(2)/$(DESIGN)_rev_$(3).pins.csv $(1)/$(DESIGN)_rev_$(3).pins.csv \
		--lef $(2)/$(DESIGN).lef $(RELEASE_VIEWS_DIR)/bad_$(4)_$(3).lef -o $(RELEASE_VIEWS_DIR)/bad_lef_$(4)_$(3).txt > /dev/null; then \
		echo "a moved ingress pin passed the comparison of abstracts"; exit 1; fi
	grep -m1 FAULT $(RELEASE_VIEWS_DIR)/bad_lef_$(4)_$(3).txt
	mv $$@.new $$@
	cat $$@
endef

$(eval $(call release_compare_views,$(VIEWS_DIR),$(RELEASE_1_2_BUILD)/eco1/a/views,a,1_2))
$(eval $(call release_compare_views,$(ECO_VIEWS_DIR),$(RELEASE_1_2_BUILD)/eco1/b/views,b,1_2))
$(eval $(call release_compare_views,$(VIEWS_DIR),$(RELEASE_1_3_BUILD)/pnr/views,a,1_3))
$(eval $(call release_compare_views,$(ECO_VIEWS_DIR),$(RELEASE_1_3_BUILD)/eco/revb/views,b,1_3))

.PHONY: compare-views-1-2 compare-views-1-3
compare-views-1-2: $(RELEASE_VIEWS_DIR)/compare_1_2_a.txt $(RELEASE_VIEWS_DIR)/compare_1_2_b.txt
compare-views-1-3: $(RELEASE_VIEWS_DIR)/compare_1_3_a.txt $(RELEASE_VIEWS_DIR)/compare_1_3_b.txt
