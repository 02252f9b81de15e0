# power at TT on the locked bench's workload, simulated on a final netlist
POWER_BUILD ?= build/power
POWER_DB ?= $(OUT)/6_final.odb
POWER_NETLIST ?= $(OUT)/6_final.v
# placement or global_route in place of a file takes the flow's estimates, for a database before routing
POWER_SPEF ?= $(OUT)/6_final.spef
POWER_VIEWS ?= build/views/power
POWER_TEST ?= workload
POWER_SCOPE ?= zalau_dce_tb/dut
POWER_MEMORY_MW ?= 1.2
POWER_THREADS ?= 4
POWER_WINDOWS := steady whole idle
POWER_PERIOD_NS := 0.888889
POWER_HCLK_NS := 2.5
POWER_BENCH := tb/zalau_dce_tb.sv
POWER_MODELS := $(sort $(wildcard tb/models/*.sv)) scripts/checks/clock_gate_cells.sv
POWER_SOURCES := scripts/power/zalau_power_probe.sv scripts/power/zalau_power_bind.sv
POWER_SIMULATION := $(POWER_BUILD)/Vpower
POWER_SESSION := env BLOCK=$(BLOCK) POWER_DB=$(POWER_DB) POWER_SPEF=$(POWER_SPEF) POWER_SCOPE=$(POWER_SCOPE) \
	POWER_NETLIST=$(POWER_NETLIST) \
	POWER_MEMORY_VIEWS=$(POWER_VIEWS) POWER_MEMORY_MW=$(POWER_MEMORY_MW) \
	POWER_RUN="$(POWER_SIMULATION) +verilator+rand+reset+2 +verilator+seed+7 +test=$(POWER_TEST) +period_ns=$(POWER_PERIOD_NS)"
POWER_REPORTS := $(POWER_WINDOWS:%=$(POWER_BUILD)/window_%/report.txt)

.PHONY: power power-window power-bad-inputs

power: $(POWER_BUILD)/breakdown.txt
	@cat $(POWER_BUILD)/windows.txt $(POWER_BUILD)/breakdown.txt

# cell models from the kit's Liberty, and the probe's gate list and trace settings for this netlist
$(POWER_BUILD)/cells.v: scripts/checks/scan_cells.tcl
	@mkdir -p $(@D)
	env BLOCK=$(BLOCK) CHECK_CELLS=$@ yosys -q -c scripts/checks/scan_cells.tcl

$(POWER_BUILD)/power.vlt: $(POWER_NETLIST) $(POWER_BENCH) scripts/power/power_sources.py
	@mkdir -p $(@D)
	python3 scripts/power/power_sources.py $(POWER_NETLIST) $(POWER_BENCH) $(POWER_BUILD)/power_gates.svh $@

$(POWER_SIMULATION): $(POWER_BUILD)/cells.v $(POWER_BUILD)/power.vlt $(POWER_NETLIST) $(POWER_MODELS) $(POWER_BENCH) \
		$(POWER_SOURCES)
	verilator --binary --timing --trace-saif --trace-underscore -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j $(POWER_THREADS) \
		--top-module zalau_dce_tb -Mdir $(POWER_BUILD)/obj -o ../Vpower +incdir+$(POWER_BUILD) \
		$(POWER_BUILD)/power.vlt $(POWER_BUILD)/cells.v $(POWER_MODELS) $(POWER_NETLIST) $(POWER_BENCH) \
		$(POWER_SOURCES) > $(POWER_BUILD)/verilator.log 2>&1 || { tail -20 $(POWER_BUILD)/verilator.log; exit 1; }

# the run's event times and the windows
$(POWER_BUILD)/windows.txt: $(POWER_SIMULATION) scripts/power/windows.py
	$(POWER_SIMULATION) +verilator+rand+reset+2 +verilator+seed+7 +test=$(POWER_TEST) \
		+period_ns=$(POWER_PERIOD_NS) > $(POWER_BUILD)/times.log 2>&1
	python3 scripts/power/windows.py $(POWER_BUILD)/times.log $@ $(POWER_PERIOD_NS) $(POWER_HCLK_NS)

# one session per window
$(POWER_REPORTS): $(POWER_BUILD)/window_%/report.txt: $(POWER_BUILD)/windows.txt scripts/power/window.sh \
		scripts/power/saif_window.py scripts/power/power.tcl $(POWER_DB) $(filter-out placement global_route,$(POWER_SPEF))
	@test -n "$$(awk '$$1 == "window" && $$2 == "$*"' $<)" || { echo "FAIL power: no window $* in $<"; exit 1; }
	$(POWER_SESSION) bash scripts/power/window.sh $(@D) $$(awk '$$1 == "window" && $$2 == "$*" { print $$3, $$4 }' $<)

$(POWER_BUILD)/breakdown.txt: $(POWER_REPORTS) scripts/power/breakdown.py
	python3 scripts/power/breakdown.py --netlist $(POWER_NETLIST) --cells $(POWER_BUILD)/cells.v \
		--models $(POWER_MODELS) --memory-mw $(POWER_MEMORY_MW) --clk-ns $(POWER_PERIOD_NS) --hclk-ns $(POWER_HCLK_NS) \
		$(foreach window,$(POWER_WINDOWS),--window $(window):$(POWER_BUILD)/window_$(window):$$(awk '$$1 == "window" \
		&& $$2 == "$(window)" { print $$3 ":" $$4 }' $(POWER_BUILD)/windows.txt)) > $@.new
	mv $@.new $@

# any window: make power-window POWER_FROM_NS=... POWER_TO_NS=...
power-window: $(POWER_SIMULATION)
	$(POWER_SESSION) bash scripts/power/window.sh $(POWER_BUILD)/window_custom $(POWER_FROM_NS) $(POWER_TO_NS)

# Each bad input must stop the measurement for its own reason: an empty window, a window past the run's end, a
# scope that is not the bench's DUT, an activity file without the unnamed cells (about three quarters of the pins),
# a start dump 10 ns long in place of the window's first picosecond, and memory views whose read arcs are already
# combinational (the steady session's own copies). The third, fourth and last reuse the steady window's activity.
POWER_BAD := $(POWER_BUILD)/bad

power-bad-inputs: $(POWER_SIMULATION) $(POWER_BUILD)/window_steady/report.txt
	@rm -rf $(POWER_BAD) && mkdir -p $(POWER_BAD)
	awk '/^   \(INSTANCE _/ { skip = 1 } !skip { print } skip && /^   \)$$/ { skip = 0 }' \
		$(POWER_BUILD)/window_steady/activity.saif > $(POWER_BAD)/few_pins.saif
	@failed=0; \
	check() { \
		name=$$1; reason=$$2; shift 2; \
		if "$$@" > $(POWER_BAD)/$$name.log 2>&1; then echo "MISSED: $$name passed"; failed=1; \
		elif ! grep -q "$$reason" $(POWER_BAD)/$$name.log; then echo "WRONG REASON for $$name: $$(grep -m 1 FAIL $(POWER_BAD)/$$name.log)"; failed=1; \
		else echo "rejected as expected: $$name: $$(grep -m 1 "$$reason" $(POWER_BAD)/$$name.log)"; fi; \
	}; \
	check empty_window 'FAIL power window: empty window' \
		$(POWER_SESSION) bash scripts/power/window.sh $(POWER_BAD)/empty 5000.000 5000.000; \
	check outside_run 'FAIL power window: the run ended at' \
		$(POWER_SESSION) bash scripts/power/window.sh $(POWER_BAD)/outside 18000.000 30000.000; \
	check wrong_scope 'FAIL power: the activity annotates 0.00% of the pins' \
		$(POWER_SESSION) POWER_SCOPE=zalau_dce_tb/duv POWER_SAIF=$(POWER_BUILD)/window_steady/activity.saif \
		POWER_OUT=$(POWER_BAD)/scope openroad -no_init -exit -threads 1 scripts/power/power.tcl; \
	check few_pins 'FAIL power: the activity annotates .* under 95%' \
		$(POWER_SESSION) POWER_SAIF=$(POWER_BAD)/few_pins.saif POWER_OUT=$(POWER_BAD)/pins \
		openroad -no_init -exit -threads 1 scripts/power/power.tcl; \
	check long_start 'FAIL saif window: .* switches [0-9]* times in the first 10.000 ns' \
		$(POWER_SESSION) POWER_START_NS=10 bash scripts/power/window.sh $(POWER_BAD)/start 0.000 100.000; \
	check read_arcs 'FAIL power: no read arc from the clock' \
		$(POWER_SESSION) POWER_MEMORY_VIEWS=$(POWER_BUILD)/window_steady POWER_SAIF=$(POWER_BUILD)/window_steady/activity.saif \
		POWER_OUT=$(POWER_BAD)/arcs openroad -no_init -exit -threads 1 scripts/power/power.tcl; \
	[ $$failed -eq 0 ] && echo "PASS power-bad-inputs: all six bad inputs rejected for their fault"
