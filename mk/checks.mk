# project checks beyond the sign-off command
CHECKS_BUILD ?= build/checks
CHECKS_DB ?= $(OUT)/6_final.odb
CHECKS_THREADS ?= 3
CHECKS_RTL ?= $(RTL)
CHECKS_MODELS ?= $(sort $(wildcard tb/models/*.sv))
CHECKS_CELL_MODELS := scripts/checks/clock_gate_cells.sv
CHECKS_SCAN_REPORT ?= $(dir $(CHECKS_DB))reports/scan_chains.txt
# the clock tree's limits are read from the specification's table
CHECKS_SPECIFICATION ?= doc/plan.rst
CHECKS_CORNERS := SS TT FF
CHECKS_MODES := func shift
# placement estimates are for a trial on a database before routing (CHECKS_PARASITICS=placement)
CHECKS_PARASITICS ?=

CHECKS_RUN := bash scripts/checks/run.sh
CHECKS_OPENROAD := openroad -no_init -exit
CHECKS_CLOCK := $(CHECKS_BUILD)/clock
CHECKS_SCAN := $(CHECKS_BUILD)/scan
CHECKS_CLOCK_SESSIONS := $(foreach mode,$(CHECKS_MODES),$(foreach corner,$(CHECKS_CORNERS),clock-tree-$(mode)-$(corner)))
SIGNOFF_OWN := xprop slvt clock-tree scan-shift final-floorplan recurrences eco-reroute

.PHONY: signoff-own $(addprefix check-,$(SIGNOFF_OWN)) $(CHECKS_CLOCK_SESSIONS)

# a step ahead of a check's verdict, with its log and a FAIL line when it stops
define checks_step
	@mkdir -p $(dir $(2))
	@$(3) > $(2) 2>&1 || { grep '^FAIL ' $(2) || grep -v 'sorry: constant selects' $(2) | tail -20; \
		echo "FAIL $(1): $(notdir $(basename $(2))) stopped, see $(2)"; exit 1; }
endef

# every check runs, and the target fails when one does
signoff-own:
	@passed=0; failed=0; \
	for check in $(SIGNOFF_OWN); do \
		echo "== $$check"; \
		if $(MAKE) --no-print-directory check-$$check; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "signoff-own: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# four-state power-up and compute reset with the result buffer full, on the RTL with the bench models
# (or a netlist with cell models); the clock gates are the design's instances of the wrapper
CHECKS_XCHECK := $(CHECKS_BUILD)/xcheck
CHECKS_GATE_WRAPPER ?= rtl/zalau_clock_gate.sv

check-xprop:
	$(call checks_step,xcheck,$(CHECKS_XCHECK)/design.log,iverilog -g2012 -s $(BLOCK) \
		-o $(CHECKS_XCHECK)/design.vvp $(CHECKS_RTL) $(CHECKS_MODELS))
	$(call checks_step,xcheck,$(CHECKS_XCHECK)/gates.log,env CHECK_DESIGN=$(CHECKS_XCHECK)/design.vvp \
		CHECK_WRAPPER=$(CHECKS_GATE_WRAPPER) CHECK_GATES=$(CHECKS_XCHECK)/xcheck_gates.svh tclsh scripts/checks/xcheck_gates.tcl)
	$(call checks_step,xcheck,$(CHECKS_XCHECK)/compile.log,iverilog -g2012 -s zalau_xcheck_tb -I $(CHECKS_XCHECK) \
		-o $(CHECKS_XCHECK)/xcheck.vvp $(CHECKS_RTL) $(CHECKS_MODELS) scripts/checks/zalau_xcheck_tb.sv)
	@$(CHECKS_RUN) xcheck $(CHECKS_XCHECK)/run.log vvp -n $(CHECKS_XCHECK)/xcheck.vvp

check-slvt:
	@$(CHECKS_RUN) slvt $(CHECKS_BUILD)/slvt.log env CHECK_INPUT=$(CHECKS_DB) \
		$(CHECKS_OPENROAD) -threads $(CHECKS_THREADS) scripts/checks/slvt_share.tcl

# one parasitics file, then each mode and corner in a session of its own
check-clock-tree:
	$(call checks_step,clock-tree,$(CHECKS_CLOCK)/parasitics.log,env BLOCK=$(BLOCK) FLOW_OUT=$(CHECKS_CLOCK) \
		CHECK_INPUT=$(CHECKS_DB) CHECK_SPEF=$(CHECKS_CLOCK)/parasitics.spef CHECK_PARASITICS=$(CHECKS_PARASITICS) \
		$(CHECKS_OPENROAD) -threads $(CHECKS_THREADS) scripts/checks/clock_parasitics.tcl)
	@$(MAKE) --no-print-directory -k -j $(CHECKS_THREADS) $(CHECKS_CLOCK_SESSIONS)

$(CHECKS_CLOCK_SESSIONS): clock-tree-%:
	@$(CHECKS_RUN) "clock-tree $(subst -,/,$*)" $(CHECKS_CLOCK)/$*.log env BLOCK=$(BLOCK) FLOW_OUT=$(CHECKS_CLOCK) \
		CHECK_INPUT=$(CHECKS_DB) CHECK_SPEF=$(CHECKS_CLOCK)/parasitics.spef \
		CHECK_MODE=$(word 1,$(subst -, ,$*)) CHECK_CORNER=$(word 2,$(subst -, ,$*)) \
		CHECK_SPECIFICATION=$(CHECKS_SPECIFICATION) $(CHECKS_OPENROAD) -threads 1 scripts/checks/clock_tree.tcl

# shift through every chain of the final netlist, with cell models made from the kit's Liberty, and read every flop
check-scan-shift:
	$(call checks_step,scan-shift,$(CHECKS_SCAN)/netlist.log,env CHECK_INPUT=$(CHECKS_DB) CHECK_NETLIST=$(CHECKS_SCAN)/final.v \
		$(CHECKS_OPENROAD) -threads $(CHECKS_THREADS) scripts/checks/scan_netlist.tcl)
	$(call checks_step,scan-shift,$(CHECKS_SCAN)/flops.log,env CHECK_CHAINS=$(CHECKS_SCAN_REPORT) \
		CHECK_NETLIST=$(CHECKS_SCAN)/final.v CHECK_FLOPS=$(CHECKS_SCAN)/scan_flops.svh tclsh scripts/checks/scan_flops.tcl)
	$(call checks_step,scan-shift,$(CHECKS_SCAN)/cells.log,env BLOCK=$(BLOCK) CHECK_CELLS=$(CHECKS_SCAN)/cells.v \
		yosys -q -c scripts/checks/scan_cells.tcl)
	$(call checks_step,scan-shift,$(CHECKS_SCAN)/verilator.log,verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
		--timescale 1ns/1ps -j $(CHECKS_THREADS) --top-module zalau_scan_tb -Mdir $(CHECKS_SCAN)/obj -o ../Vzalau_scan_tb \
		+incdir+$(CHECKS_SCAN) $(CHECKS_SCAN)/cells.v $(CHECKS_MODELS) $(CHECKS_CELL_MODELS) $(CHECKS_SCAN)/final.v \
		scripts/checks/zalau_scan_tb.sv)
	@$(CHECKS_RUN) scan-shift $(CHECKS_SCAN)/run.log $(CHECKS_SCAN)/Vzalau_scan_tb +verilator+rand+reset+2 \
		+verilator+seed+7 +chains=$(CHECKS_SCAN_REPORT)

# utilisation, aspect, keep-out, pin sides, macros, layers and chains on the final layout
check-final-floorplan:
	@$(CHECKS_RUN) floorplan $(CHECKS_BUILD)/floorplan.log env CHECK_INPUT=$(CHECKS_DB) \
		$(CHECKS_OPENROAD) -threads $(CHECKS_THREADS) scripts/check_floorplan.tcl

# the hold that the ECO's new route cost the nets that it left as they were, from the flow's own extractions
check-eco-reroute:
	@$(CHECKS_RUN) eco-reroute $(CHECKS_BUILD)/eco_reroute.log env BLOCK=$(BLOCK) \
		FLOW_OUT=$(patsubst %/,%,$(dir $(CHECKS_DB))) ECO_STEP=reroute ECO_MODE=func \
		$(CHECKS_OPENROAD) -threads $(CHECKS_THREADS) flow/lib/eco.tcl

# setup slack of every one-cycle recurrence at SS in func, on parasitics of its own
CHECKS_RECURRENCES := $(CHECKS_BUILD)/recurrences

check-recurrences:
	$(call checks_step,recurrences,$(CHECKS_RECURRENCES)/parasitics.log,env BLOCK=$(BLOCK) FLOW_OUT=$(CHECKS_RECURRENCES) \
		CHECK_INPUT=$(CHECKS_DB) CHECK_SPEF=$(CHECKS_RECURRENCES)/parasitics.spef CHECK_PARASITICS=$(CHECKS_PARASITICS) \
		$(CHECKS_OPENROAD) -threads $(CHECKS_THREADS) scripts/checks/clock_parasitics.tcl)
	@$(CHECKS_RUN) recurrences $(CHECKS_RECURRENCES)/run.log env BLOCK=$(BLOCK) FLOW_OUT=$(CHECKS_RECURRENCES) \
		CHECK_INPUT=$(CHECKS_DB) CHECK_SPEF=$(CHECKS_RECURRENCES)/parasitics.spef \
		$(CHECKS_OPENROAD) -threads $(CHECKS_THREADS) scripts/checks/recurrences.tcl
