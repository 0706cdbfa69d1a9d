# sign-off levels of change 1

# released base
# The changed levels are frozen against the routed DEF of release 1.1, which make rebuilds from a clean
# checkout. A rebuild that came out different would become the start that the frozen check compares with,
# and the metal would no longer fit the base layers already made. The change's rules and its sign-off
# therefore compare the starts with the checksums of the released layouts first.
ECO1_BASE_SUMS := eco/base_1_1.sha256
ECO1_BASE_FILES := $(PNR_DIR)/6_final.def $(ECO_DIR)/6_final.def $(PNR_DIR)/$(DESIGN).gds $(ECO_DIR)/$(DESIGN).gds
ECO1_CHECK_BASE := python3 eco/check_base.py $(ECO1_BASE_SUMS)

.PHONY: eco1-base eco1-base-case
eco1-base:
	@$(ECO1_CHECK_BASE) $(ECO1_BASE_FILES)

# a copy of revision A's start with one cell moved by a site must be refused
eco1-base-case:
	@mkdir -p $(OWN_DIR)/cases/base
	@awk '!moved && match($$0, /PLACED \( [0-9]+ /) { \
		split(substr($$0, RSTART, RLENGTH), field, " "); \
		$$0 = substr($$0, 1, RSTART - 1) "PLACED ( " field[3] + 54 " " substr($$0, RSTART + RLENGTH); moved = 1 } \
		{ print }' $(PNR_DIR)/6_final.def > $(OWN_DIR)/cases/base/6_final.def
	@! cmp -s $(PNR_DIR)/6_final.def $(OWN_DIR)/cases/base/6_final.def
	@$(ECO1_CHECK_BASE) $(PNR_DIR)/6_final.def=$(OWN_DIR)/cases/base/6_final.def > $(OWN_DIR)/cases/base.log 2>&1; \
	$(call caught,base,$$?,^base: FAIL .* differs from the released)

# what the changed levels read
ECO1_LEVEL_FILES := $(ECO1_SYNTH_NETLIST) $(foreach revision,a b,build/eco1/$(revision)/6_final.def \
	build/eco1/$(revision)/$(DESIGN).gds)

.PHONY: eco1-levels
eco1-levels: eco1-src $(ECO1_LEVEL_FILES) views-eco1

# revision B after the change against revision A after the change
# Only the frozen check, the placed cell count and the 2% goal run on the pair.
.PHONY: signoff-eco1-pair
signoff-eco1-pair: $(foreach revision,a b,build/eco1/$(revision)/6_final.def)
	signoff run signoff/$(DESIGN)_eco1_pair.toml --only frozen,placement,goals -j $(SIGNOFF_JOBS) \
		--out build/signoff/$(DESIGN)_eco1_pair

# the changed levels side by side, as the released ones in the Makefile's sign-off, then the changed pair
# and the own checks of the change
# The DRC of the new metal takes about as long as a level's sign-off on four processors of its own, so it
# runs beside the two levels.
.PHONY: signoff-eco1
signoff-eco1: eco1-levels
	$(ECO1_CHECK_BASE) $(ECO1_BASE_FILES); status=$$?; \
	mkdir -p build/eco1; \
	$(MAKE) --no-print-directory own-eco1-drc > build/eco1/drc.console 2>&1 & drc=$$!; \
	$(call signoff_pair,$(DESIGN)_eco1,$(DESIGN)_revb_eco1) || status=1; \
	wait $$drc || status=1; cat build/eco1/drc.console; \
	$(MAKE) --no-print-directory eco1-drc-windows || status=1; \
	$(MAKE) --no-print-directory signoff-eco1-pair || status=1; \
	$(MAKE) --no-print-directory own-checks-eco1 OWN_CHECKS_ECO1="$(filter-out own-eco1-drc,$(OWN_CHECKS_ECO1))" || status=1; \
	$(MAKE) --no-print-directory own-eco1-model-compare || status=1; \
	$(MAKE) --no-print-directory release-paths-eco1 release-hold-cells-eco1 || status=1; \
	exit $$status
