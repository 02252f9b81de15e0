ENGINES_BUILD ?= build/bench-engines
ENGINES_COUNTS := 2 3
ENGINES_TOP = $(filter %/zalau_dce.sv,$(RTL_FILES))
ENGINES_OTHERS = $(filter-out %/zalau_dce.sv,$(RTL_FILES))

.PHONY: bench-engines cases-engines
.PRECIOUS: $(ENGINES_BUILD)/%/zalau_dce.sv $(ENGINES_BUILD)/%/sources.txt

# cases for the other engine counts, one folder of runs each
cases: cases-engines
cases-engines:
	for count in $(ENGINES_COUNTS); do python3 model/cases.py --engines $$count tests/cases/engines$$count || exit 1; done

# The bench instantiates the design with its default parameters, so each count is built from a copy of the top
# whose default engine count is changed.
$(ENGINES_BUILD)/%/zalau_dce.sv: $(ENGINES_TOP)
	@mkdir -p $(@D)
	sed 's/^\(  parameter int ENGINES = \)[0-9][0-9]*$$/\1$*/' $< > $@
	@grep -qx '  parameter int ENGINES = $*' $@ || { echo "no ENGINES default in $<"; rm -f $@; exit 1; }

$(ENGINES_BUILD)/%/sources.txt: FORCE
	@mkdir -p $(@D)
	@echo "$(ENGINES_OTHERS) $(BENCH_MODELS) $(BENCH_FILES)" | cmp -s - $@ \
		|| echo "$(ENGINES_OTHERS) $(BENCH_MODELS) $(BENCH_FILES)" > $@

$(ENGINES_BUILD)/%/V$(BENCH_TOP): $(ENGINES_BUILD)/%/zalau_dce.sv $(ENGINES_BUILD)/%/sources.txt $(ENGINES_OTHERS) \
		$(BENCH_MODELS) $(BENCH_FILES)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
		--x-assign unique --x-initial unique -j $(BENCH_THREADS) \
		--top-module $(BENCH_TOP) -Mdir $(@D)/obj -o ../V$(BENCH_TOP) \
		$(ENGINES_OTHERS) $(@D)/zalau_dce.sv $(BENCH_MODELS) $(BENCH_FILES) > $(@D)/verilator.log 2>&1 \
		|| (tail -40 $(@D)/verilator.log; exit 1)

# Every run of the bench at each count. The bench reads tests/cases/NAME, so each count runs in a folder of its own
# whose tests/cases leads to that count's cases.
bench-engines: $(foreach count,$(ENGINES_COUNTS),$(ENGINES_BUILD)/$(count)/V$(BENCH_TOP))
	@failed=0; \
	for count in $(ENGINES_COUNTS); do \
		folder=$(ENGINES_BUILD)/$$count; \
		mkdir -p $$folder/run/tests; \
		ln -sfn $(CURDIR)/tests/cases/engines$$count $$folder/run/tests/cases; \
		for test in $(BENCH_TESTS); do \
			start=$$(date +%s%N); \
			(cd $$folder/run && ../V$(BENCH_TOP) +verilator+rand+reset+2 +verilator+seed+7 +test=$$test \
				+period_ns=$(BENCH_PERIOD_NS)) > $$folder/$$test.log 2>&1; \
			milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
			$(call bench_verdict,$$folder/$$test.log); \
			printf 'ENGINES=%s %-16s %-12s %6d ms  %-30s %s\n' $$count $$test "$$verdict" $$milliseconds \
				"$$(grep -m1 FIGURE $$folder/$$test.log)" "$$gates"; \
			case "$$verdict" in "BENCH PASS") ;; *) failed=1; grep -m3 ERROR $$folder/$$test.log ;; esac; \
		done; \
	done; \
	[ $$failed -eq 0 ] && echo "bench-engines: every run passed" || { echo "bench-engines: some runs failed"; exit 1; }
