ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/interface
CASES := $(BUILD)/cases
VERILATOR := verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style

PAIRING_SOURCES := \
  $(ROOT)/tb/models/ICGx2_ASAP7_75t_L.sv \
  $(ROOT)/tb/models/fakeram7_128x64.sv \
  $(ROOT)/rtl/zalau_clock_gate.sv \
  $(ROOT)/rtl/zalau_history_ram.sv \
  $(ROOT)/rtl/zalau_pairing.sv \
  zalau_pairing_tb.sv

BUFFER_SOURCES := \
  $(ROOT)/tb/models/ICGx2_ASAP7_75t_L.sv \
  $(ROOT)/rtl/zalau_clock_gate.sv \
  $(ROOT)/rtl/zalau_result_buffer.sv \
  zalau_result_buffer_tb.sv

INTERFACE_SOURCES := \
  $(ROOT)/tb/models/ICGx2_ASAP7_75t_L.sv \
  $(ROOT)/rtl/zalau_clock_gate.sv \
  $(ROOT)/rtl/zalau_synchronizer.sv \
  $(ROOT)/rtl/zalau_registers.sv \
  $(ROOT)/rtl/zalau_config_receive.sv \
  $(ROOT)/rtl/zalau_counters.sv \
  zalau_interface_tb.sv

PAIRING := $(BUILD)/pairing/Vzalau_pairing_tb
BUFFER := $(BUILD)/result_buffer/Vzalau_result_buffer_tb
INTERFACE := $(BUILD)/interface/Vzalau_interface_tb
PAIRING_ICARUS := $(BUILD)/icarus/zalau_pairing_tb.vvp

.PHONY: test cases

$(CASES)/pairing.hex: pairing_cases.py $(ROOT)/model/zalau_model.py
	python3 pairing_cases.py $(CASES)

cases: $(CASES)/pairing.hex

$(PAIRING): $(PAIRING_SOURCES)
	$(VERILATOR) --top-module zalau_pairing_tb -Mdir $(BUILD)/pairing $^ > $(BUILD)/pairing.build.log 2>&1

$(BUFFER): $(BUFFER_SOURCES)
	$(VERILATOR) --top-module zalau_result_buffer_tb -Mdir $(BUILD)/result_buffer $^ > $(BUILD)/result_buffer.build.log 2>&1

$(INTERFACE): $(INTERFACE_SOURCES)
	$(VERILATOR) --top-module zalau_interface_tb -Mdir $(BUILD)/interface $^ > $(BUILD)/interface.build.log 2>&1

$(PAIRING_ICARUS): $(PAIRING_SOURCES)
	mkdir -p $(BUILD)/icarus
	iverilog -g2012 -s zalau_pairing_tb -o $@ $^ 2> $(BUILD)/icarus.build.log

# each bench runs once as written and once with one expected value corrupted, which must fail
test: cases $(PAIRING) $(BUFFER) $(INTERFACE) $(PAIRING_ICARUS)
	@passed=0; failed=0; \
	check() { \
	  name=$$1; want=$$2; shift 2; \
	  "$$@" > $(BUILD)/$$name.log 2>&1; \
	  if grep -q "^FAIL" $(BUILD)/$$name.log; then got=FAIL; \
	  elif grep -q "^PASS" $(BUILD)/$$name.log; then got=PASS; \
	  else got=NONE; fi; \
	  if [ $$got = $$want ]; then passed=$$((passed + 1)); echo "ok     $$name"; \
	  else failed=$$((failed + 1)); echo "failed $$name (expected $$want, got $$got)"; grep "^FAIL" $(BUILD)/$$name.log | head -5; fi; \
	}; \
	check pairing PASS $(PAIRING) +cases=$(CASES)/pairing.hex; \
	check pairing_corrupted FAIL $(PAIRING) +cases=$(CASES)/pairing.hex +inject=40; \
	check pairing_icarus PASS vvp -n $(PAIRING_ICARUS) +cases=$(CASES)/pairing.hex; \
	check result_buffer PASS $(BUFFER); \
	check result_buffer_corrupted FAIL $(BUFFER) +inject=3000; \
	check interface PASS $(INTERFACE); \
	check interface_corrupted FAIL $(INTERFACE) +inject=200; \
	echo "interface: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
