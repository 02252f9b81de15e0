ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/control
CASES := $(BUILD)/cases
BAD_CASES := $(BUILD)/bad_cases
VERILATOR := verilator --binary --timing -j 2 -Wno-fatal --x-assign unique --x-initial unique

MODELS := \
  $(ROOT)/tb/models/ICGx2_ASAP7_75t_L.sv \
  $(ROOT)/tb/models/fakeram7_256x32.sv

FRAMER := \
  $(ROOT)/rtl/zalau_clock_gate.sv \
  $(ROOT)/rtl/zalau_hann_table.sv \
  $(ROOT)/rtl/zalau_framer.sv

PEAK_SEARCH := \
  $(ROOT)/rtl/zalau_clock_gate.sv \
  $(ROOT)/rtl/zalau_spectrum_bank.sv \
  $(ROOT)/rtl/zalau_peak_search.sv

SEQUENCER := \
  $(FRAMER) \
  $(ROOT)/rtl/zalau_sequencer.sv \
  $(ROOT)/rtl/zalau_sample_bank.sv \
  $(ROOT)/rtl/zalau_sample_banks.sv

.PHONY: all framer peak_search sequencer bad icarus lint clean

all: framer peak_search sequencer bad icarus

$(BUILD)/framer/Vzalau_framer_tb: $(FRAMER) $(MODELS) zalau_framer_tb.sv
	@mkdir -p $(BUILD)
	$(VERILATOR) --top-module zalau_framer_tb -Mdir $(BUILD)/framer $(MODELS) $(FRAMER) zalau_framer_tb.sv > $(BUILD)/framer.build.log

$(BUILD)/peak_search/Vzalau_peak_search_tb: $(PEAK_SEARCH) $(MODELS) zalau_peak_search_tb.sv
	@mkdir -p $(BUILD)
	$(VERILATOR) --top-module zalau_peak_search_tb -Mdir $(BUILD)/peak_search $(MODELS) $(PEAK_SEARCH) zalau_peak_search_tb.sv > $(BUILD)/peak_search.build.log

$(BUILD)/sequencer/Vzalau_sequencer_tb: $(SEQUENCER) $(MODELS) zalau_sequencer_tb.sv
	@mkdir -p $(BUILD)
	$(VERILATOR) --top-module zalau_sequencer_tb -Mdir $(BUILD)/sequencer $(MODELS) $(SEQUENCER) zalau_sequencer_tb.sv > $(BUILD)/sequencer.build.log

$(CASES)/framer_count.hex: framer_cases.py
	python3 framer_cases.py $(CASES)

$(CASES)/peak_count.hex: peak_cases.py
	python3 peak_cases.py $(CASES)

$(CASES)/sequencer.done: sequencer_cases.py $(ROOT)/model/zalau_model.py
	python3 sequencer_cases.py $(CASES)
	touch $@

framer: $(BUILD)/framer/Vzalau_framer_tb $(CASES)/framer_count.hex
	$(BUILD)/framer/Vzalau_framer_tb +cases=$(CASES) | tee $(BUILD)/framer.log
	grep -q '^BENCH PASS' $(BUILD)/framer.log

peak_search: $(BUILD)/peak_search/Vzalau_peak_search_tb $(CASES)/peak_count.hex
	$(BUILD)/peak_search/Vzalau_peak_search_tb +cases=$(CASES) | tee $(BUILD)/peak_search.log
	grep -q '^BENCH PASS' $(BUILD)/peak_search.log

sequencer: $(BUILD)/sequencer/Vzalau_sequencer_tb $(CASES)/sequencer.done
	@for name in $$(cat $(CASES)/sequencer_names.txt); do \
	  $(BUILD)/sequencer/Vzalau_sequencer_tb +cases=$(CASES)/$$name > $(BUILD)/sequencer_$$name.log; \
	  printf "%-16s %s\n" $$name "$$(grep -E "^(sequencer|BENCH)" $(BUILD)/sequencer_$$name.log | tr "\n" " ")"; \
	  grep -q '^BENCH PASS' $(BUILD)/sequencer_$$name.log || exit 1; \
	done

# each bench must fail on expectations with one bit wrong
bad: $(BUILD)/framer/Vzalau_framer_tb $(BUILD)/peak_search/Vzalau_peak_search_tb $(BUILD)/sequencer/Vzalau_sequencer_tb
	python3 framer_cases.py $(BAD_CASES) --corrupt
	python3 peak_cases.py $(BAD_CASES) --corrupt
	python3 sequencer_cases.py $(BAD_CASES) --corrupt
	! $(BUILD)/framer/Vzalau_framer_tb +cases=$(BAD_CASES) | grep -q '^BENCH PASS'
	! $(BUILD)/peak_search/Vzalau_peak_search_tb +cases=$(BAD_CASES) | grep -q '^BENCH PASS'
	! $(BUILD)/sequencer/Vzalau_sequencer_tb +cases=$(BAD_CASES)/steady | grep -q '^BENCH PASS'
	@echo "bad expectations: every bench failed as it should"

# the same benches four-state, where an unknown control signal shows as a failure
ICARUS := iverilog -g2012

icarus: $(CASES)/framer_count.hex $(CASES)/peak_count.hex $(CASES)/sequencer.done
	mkdir -p $(BUILD)/icarus
	$(ICARUS) -s zalau_framer_tb -o $(BUILD)/icarus/framer.vvp $(MODELS) $(FRAMER) zalau_framer_tb.sv
	$(ICARUS) -s zalau_peak_search_tb -o $(BUILD)/icarus/peak_search.vvp $(MODELS) $(PEAK_SEARCH) zalau_peak_search_tb.sv
	$(ICARUS) -s zalau_sequencer_tb -o $(BUILD)/icarus/sequencer.vvp $(MODELS) $(SEQUENCER) zalau_sequencer_tb.sv
	vvp -n $(BUILD)/icarus/framer.vvp +cases=$(CASES) | grep -q '^BENCH PASS'
	vvp -n $(BUILD)/icarus/peak_search.vvp +cases=$(CASES) | grep -q '^BENCH PASS'
	@for name in $$(cat $(CASES)/sequencer_names.txt); do \
	  vvp -n $(BUILD)/icarus/sequencer.vvp +cases=$(CASES)/$$name | grep -q '^BENCH PASS' || { echo "icarus $$name failed"; exit 1; }; \
	done
	@echo "icarus: every bench passed"

lint:
	verilator --lint-only -Wall --top-module zalau_dce $(ROOT)/tb/models/*.sv $(ROOT)/rtl/*.sv

clean:
	rm -rf $(BUILD)
