# testbench runs on the RTL, as sign-off runs them, and a four-state pass of the workload

BENCH_DIR := build/bench
BENCH_RUNS := workload lead_range skew schedule_faults stalls lane_faults vote registers resets multicast \
	idle_port schedule_restart
BENCH_PERIOD := 0.888889
BENCH_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
BENCH_FILES = $(shell cat tb/bench.f)
CELL_MODELS := model/fakeregfile_128x64.sv $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
BENCH_INPUTS = design.json tb/bench.f $(BENCH_RTL) $(BENCH_FILES) $(CELL_MODELS)

$(BENCH_DIR)/inputs.sha256: always
	@mkdir -p $(@D)
	@sha256sum $(BENCH_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BENCH_DIR)/bench: $(BENCH_DIR)/inputs.sha256
	rm -rf $(BENCH_DIR)/obj
	verilator --binary --timing -O1 --x-initial unique --x-assign unique -j 4 -Wno-fatal -Wno-lint -Wno-style \
		--top-module xbs_slice_tb --Mdir $(BENCH_DIR)/obj -o bench \
		$(BENCH_RTL) $(CELL_MODELS) $(BENCH_FILES) > $(BENCH_DIR)/build.log 2>&1 || { tail -30 $(BENCH_DIR)/build.log; exit 1; }
	cp $(BENCH_DIR)/obj/bench $@

# each run passes when its last line is BENCH PASS (the simulator's own report lines start with "- ")
.PHONY: bench-rtl
bench-rtl: $(BENCH_DIR)/bench
	@passed=0; failed=0; \
	for run in $(BENCH_RUNS); do \
		start=$$(date +%s.%N); \
		$(BENCH_DIR)/bench +verilator+seed+1 +test=$$run +period_ns=$(BENCH_PERIOD) > $(BENCH_DIR)/$$run.log 2>&1; \
		seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
		if [ "$$(grep -v '^- ' $(BENCH_DIR)/$$run.log | tail -1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $(BENCH_DIR)/$$run.log; then \
			passed=$$((passed + 1)); printf "pass %-16s %6.1f s %s\n" $$run $$seconds "$$(grep -h '^FIGURE' $(BENCH_DIR)/$$run.log | tr '\n' ' ')"; \
		else \
			failed=$$((failed + 1)); printf "FAIL %-16s %6.1f s\n" $$run $$seconds; grep -m 5 -i "error\|fail" $(BENCH_DIR)/$$run.log | sed 's/^/     /'; \
		fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# every run over several stimulus seeds, outside sign-off, which runs seed 1 alone
BENCH_SEEDS := 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18 19 20

.PHONY: bench-seeds
bench-seeds: $(BENCH_DIR)/bench
	@tb/bench_seeds.sh $(BENCH_DIR)/bench $(BENCH_DIR)/seeds $(BENCH_PERIOD) "$(BENCH_RUNS)" "$(BENCH_SEEDS)"
