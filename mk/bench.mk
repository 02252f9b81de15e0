BENCH_BUILD := build/bench
BENCH_TOP := zalau_dce_tb
BENCH_TESTS := workload transform configuration compute_reset bus_reset reset_release \
	reset_crossing stream_stop flush_restart back_pressure marker_errors folding row_history history_wrap
BENCH_PERIOD_NS := 0.888889
BENCH_THREADS := 3
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
BENCH_MODELS ?= $(sort $(wildcard tb/models/*.sv))
BENCH_FILES := $(sort $(wildcard tb/zalau_dce_tb*.sv))

.PHONY: cases bench bench-build FORCE

cases:
	python3 model/cases.py tests/cases

bench-build: $(BENCH_BUILD)/V$(BENCH_TOP)

# rebuilds when the list of sources changes, not only their dates
$(BENCH_BUILD)/sources.txt: FORCE
	@mkdir -p $(BENCH_BUILD)
	@echo "$(RTL_FILES) $(BENCH_MODELS) $(BENCH_FILES)" | cmp -s - $@ || echo "$(RTL_FILES) $(BENCH_MODELS) $(BENCH_FILES)" > $@

$(BENCH_BUILD)/V$(BENCH_TOP): $(RTL_FILES) $(BENCH_MODELS) $(BENCH_FILES) $(BENCH_BUILD)/sources.txt
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
		--x-assign unique --x-initial unique -j $(BENCH_THREADS) \
		--top-module $(BENCH_TOP) -Mdir $(BENCH_BUILD)/obj -o ../V$(BENCH_TOP) \
		$(RTL_FILES) $(BENCH_MODELS) $(BENCH_FILES) > $(BENCH_BUILD)/verilator.log 2>&1 \
		|| (tail -40 $(BENCH_BUILD)/verilator.log; exit 1)

# A run passes on the bench's own verdict and on the clock-gate idle check, which prints its count and verdict at
# the end of the simulation, after the bench's. A run without the count line fails.
bench_verdict = verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(1) | tail -1); \
	[ -n "$$verdict" ] || verdict="BENCH FAIL (no verdict)"; \
	gates=$$(sed -n 's/^gate idle: \([0-9]*\) of \([0-9]*\) clock gates checked.*, \([0-9]*\) open$$/\1 \2 \3/p' $(1) | tail -1); \
	set -- $$gates 0 0 1; \
	if [ "$$verdict" = "BENCH PASS" ] && ! { [ "$$1" -gt 0 ] && [ "$$1" = "$$2" ] && [ "$$3" = 0 ] \
		&& grep -qx 'GATE IDLE PASS' $(1); }; then verdict="BENCH FAIL (gate idle)"; fi; \
	gates=$${gates:+$$1 of $$2 gates checked, $$3 open}; \
	gates=$${gates:-no gate idle count}

# every run, each from a random power-up state; the make fails when one run does
bench: bench-build
	@failed=0; \
	for test in $(BENCH_TESTS); do \
		start=$$(date +%s%N); \
		$(BENCH_BUILD)/V$(BENCH_TOP) +verilator+rand+reset+2 +verilator+seed+7 +test=$$test \
			+period_ns=$(BENCH_PERIOD_NS) > $(BENCH_BUILD)/$$test.log 2>&1; \
		milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
		$(call bench_verdict,$(BENCH_BUILD)/$$test.log); \
		printf '%-16s %-12s %6d ms  %-30s %s\n' $$test "$$verdict" $$milliseconds \
			"$$(grep -m1 FIGURE $(BENCH_BUILD)/$$test.log)" "$$gates"; \
		case "$$verdict" in "BENCH PASS") ;; *) failed=1; grep -m3 ERROR $(BENCH_BUILD)/$$test.log ;; esac; \
	done; \
	[ $$failed -eq 0 ] && echo "bench: every run passed" || { echo "bench: some runs failed"; exit 1; }
