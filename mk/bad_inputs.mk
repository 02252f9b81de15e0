# each own check on a copy of its input with one fault put in, which it must reject for that fault
BAD_INPUTS_BUILD ?= build/bad-inputs
BAD_INPUTS_CASES ?= xprop xprop-gates xprop-no-gates slvt clock-tree clock-insertion clock-global-skew clock-port-skew \
	clock-table-missing clock-table-value scan-shift scan-order scan-missing final-floorplan floorplan-utilisation \
	floorplan-keep-out floorplan-pins floorplan-layers floorplan-scan recurrences recurrences-missing \
	bench-gate-idle
# checks that also run on the unmodified input (all for every one)
BAD_INPUTS_GOOD ?= xprop slvt clock-tree final-floorplan bench

.PHONY: check-bad-inputs

check-bad-inputs:
	@env CHECKS_DB=$(CHECKS_DB) CHECKS_SCAN_REPORT=$(CHECKS_SCAN_REPORT) CHECKS_PARASITICS=$(CHECKS_PARASITICS) \
		CHECKS_RTL="$(CHECKS_RTL)" CHECKS_THREADS=$(CHECKS_THREADS) BAD_INPUTS_BUILD=$(BAD_INPUTS_BUILD) \
		BAD_INPUTS_GOOD="$(BAD_INPUTS_GOOD)" BENCH_TESTS="$(BENCH_TESTS)" bash tests/checks/bad_inputs.sh $(BAD_INPUTS_CASES)
