FLAG_FAULT_DIR := $(OWN_DIR)/flag_faults
FLAG_FAULT_PATCHES := $(sort $(wildcard tests/faults/flag_*.patch))
FLAG_FAULT_NAMES = $(basename $(notdir $(FLAG_FAULT_PATCHES)))
FLAG_FAULT_JOBS := 4
FLAG_FAULT_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# one copy of rtl/ with its patch, its own bench and the registers run
# The bench is built apart from build/bench so that a fault never reaches the bench of sign-off and make test.
# Its objects are removed after the run, because the twelve copies would leave 2.4 GB of them in the build
# folder, which sign-off copies for its own faults.
$(FLAG_FAULT_DIR)/%/verdict:
	@rm -rf $(@D)
	@mkdir -p $(@D)
	@cp -r rtl $(@D)/rtl
	@patch=$(filter %/$*.patch,$(FLAG_FAULT_PATCHES)); \
	if [ -n "$$patch" ] && ! patch -p1 --fuzz=0 --batch -d $(@D) < $$patch > $(@D)/patch.log 2>&1; then \
		echo "the patch does not apply exactly" > $@; exit 0; \
	fi; \
	$(OWN_TIMEOUT) $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) bench-rtl BENCH_DIR=$(@D)/bench \
		BENCH_RUNS=registers BENCH_RTL="$(addprefix $(@D)/,$(FLAG_FAULT_RTL))" > $(@D)/bench.log 2>&1; \
	status=$$?; \
	rm -rf $(@D)/bench/obj; \
	if [ ! -x $(@D)/bench/bench ]; then \
		echo "the bench did not build" > $@; \
	elif [ $$status -eq 0 ] && grep -q "^pass registers " $(@D)/bench.log; then \
		echo "registers run passes" > $@; \
	elif grep -q "^FAIL registers " $(@D)/bench.log; then \
		echo "registers run fails: $$(grep -v '^- ' $(@D)/bench/registers.log | grep -m 1 -E ' ERROR |BENCH FAIL')" > $@; \
	else \
		echo "the registers run ended without a verdict, status $$status" > $@; \
	fi

.PHONY: own-flag-faults own-case-flag-faults

own-flag-faults:
	@rm -rf $(FLAG_FAULT_DIR)
	@mkdir -p $(FLAG_FAULT_DIR)
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -k -j $(FLAG_FAULT_JOBS) -f $(firstword $(MAKEFILE_LIST)) \
		FLAG_FAULT_DIR=$(FLAG_FAULT_DIR) FLAG_FAULT_PATCHES="$(FLAG_FAULT_PATCHES)" \
		$(foreach name,clean $(FLAG_FAULT_NAMES),$(FLAG_FAULT_DIR)/$(name)/verdict) > $(FLAG_FAULT_DIR)/make.log 2>&1; \
	seconds=$$(($$(date +%s) - start)); \
	caught=0; total=0; \
	for name in $(FLAG_FAULT_NAMES); do \
		total=$$((total + 1)); \
		verdict=$$(cat $(FLAG_FAULT_DIR)/$$name/verdict 2>/dev/null || echo "no verdict"); \
		case "$$verdict" in \
			"registers run fails"*) caught=$$((caught + 1)); echo "$$name: caught, $$verdict";; \
			"registers run passes") echo "$$name: NOT CAUGHT, $$verdict";; \
			*) echo "$$name: cannot run, $$verdict";; \
		esac; \
	done; \
	clean=$$(cat $(FLAG_FAULT_DIR)/clean/verdict 2>/dev/null || echo "no verdict"); \
	echo "clean copy: $$clean"; \
	if [ "$$clean" = "registers run passes" ]; then clean="clean copy passes"; else clean="clean copy does not pass"; fi; \
	if [ $$total -gt 0 ] && [ $$caught -eq $$total ] && [ "$$clean" = "clean copy passes" ]; then \
		echo "flag_faults: PASS $$caught of $$total faults caught, $$clean, $$seconds s"; \
	else \
		echo "flag_faults: FAIL $$caught of $$total faults caught, $$clean, $$seconds s"; exit 1; \
	fi

# a patch that changes a comment alone, which no run can catch
own-case-flag-faults:
	@mkdir -p $(OWN_DIR)/cases
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) own-flag-faults FLAG_FAULT_DIR=$(OWN_DIR)/cases/flag_faults \
		FLAG_FAULT_PATCHES=tests/cases/flag_fault_harmless.patch > $(OWN_DIR)/cases/flag_faults.log 2>&1; \
	$(call caught,flag_faults,$$?,^flag_fault_harmless: NOT CAUGHT)
