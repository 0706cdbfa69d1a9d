# sources of change 1: copies of the frozen RTL, testbench and model with the change's patches applied
# The RTL and the bench are stamped apart, so a bench change never reruns synthesis.

ECO1_DIR := build/eco1
ECO1_SRC_DIR := $(ECO1_DIR)/src
ECO1_DESIGN := eco/xbs_slice_eco1.json

ECO1_RTL_ORIGINALS = $(sort $(wildcard rtl/*.sv))
ECO1_BENCH_ORIGINALS = $(sort $(wildcard tb/* model/*))
ECO1_RTL = $(patsubst %,$(ECO1_SRC_DIR)/%,$(ECO1_RTL_ORIGINALS))
ECO1_BENCH_SOURCES = $(patsubst %,$(ECO1_SRC_DIR)/%,$(ECO1_BENCH_ORIGINALS))

# A patch that no longer applies exactly stops the build, so a changed original is never patched by guess.
ECO1_PATCH = patch -s -p1 --fuzz=0 --no-backup-if-mismatch -d

# $(1) folders copied, $(2) patch
define eco1_copy
	rm -rf $(ECO1_SRC_DIR)/.work
	mkdir -p $(ECO1_SRC_DIR)/.work
	cp -r $(1) $(ECO1_SRC_DIR)/.work/
	$(ECO1_PATCH) $(ECO1_SRC_DIR)/.work < $(2)
	$(foreach folder,$(1),rm -rf $(ECO1_SRC_DIR)/$(folder) && mv $(ECO1_SRC_DIR)/.work/$(folder) $(ECO1_SRC_DIR)/$(folder);)
	rm -rf $(ECO1_SRC_DIR)/.work
endef

$(ECO1_SRC_DIR)/rtl.sha256: tools-always
	@$(call content_stamp,$(ECO1_RTL_ORIGINALS) eco/eco1_rtl.patch,$(ECO1_PATCH) rtl)

$(ECO1_RTL) &: $(ECO1_SRC_DIR)/rtl.sha256
	$(call eco1_copy,rtl,eco/eco1_rtl.patch)

$(ECO1_SRC_DIR)/bench.sha256: tools-always
	@$(call content_stamp,$(ECO1_BENCH_ORIGINALS) eco/eco1_tb.patch,$(ECO1_PATCH) tb model)

$(ECO1_BENCH_SOURCES) &: $(ECO1_SRC_DIR)/bench.sha256
	$(call eco1_copy,tb model,eco/eco1_tb.patch)

.PHONY: eco1-src
eco1-src: $(ECO1_RTL) $(ECO1_BENCH_SOURCES)

# bench runs on the patched RTL and bench
# The rules of tb/bench.mk run again with the file lists of the change's design description, so every run
# is built and judged exactly as for release 1.1.
ECO1_BENCH_DIR := $(ECO1_DIR)/bench
ECO1_BENCH_RUNS = $(BENCH_RUNS)
eco1_design_files = $(shell python3 -c 'import json; d = json.load(open("$(ECO1_DESIGN)")); print(" ".join($(1)))')
ECO1_BENCH_ARGUMENTS = BENCH_DIR=$(ECO1_BENCH_DIR) BENCH_RUNS="$(ECO1_BENCH_RUNS)" \
	BENCH_RTL="$(call eco1_design_files,d["files"])" BENCH_FILES="$(call eco1_design_files,d["bench"]["files"])"

.PHONY: bench-eco1 bench-eco1-seeds
bench-eco1: eco1-src
	@$(MAKE) --no-print-directory bench-rtl $(ECO1_BENCH_ARGUMENTS)

bench-eco1-seeds: eco1-src
	@$(MAKE) --no-print-directory bench-seeds $(ECO1_BENCH_ARGUMENTS)
