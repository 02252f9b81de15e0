HERE := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
ROOT := $(abspath $(HERE)/../../..)
BUILD := $(ROOT)/build/fft
CASES := $(BUILD)/cases

SOURCES := \
  $(ROOT)/rtl/zalau_cosine_table.sv \
  $(ROOT)/rtl/zalau_clock_gate.sv \
  $(ROOT)/rtl/zalau_delay_ram.sv \
  $(ROOT)/rtl/zalau_fft_delay.sv \
  $(ROOT)/rtl/zalau_fft_butterfly_one.sv \
  $(ROOT)/rtl/zalau_fft_butterfly_two.sv \
  $(ROOT)/rtl/zalau_fft_twiddle.sv \
  $(ROOT)/rtl/zalau_fft_stage.sv \
  $(ROOT)/rtl/zalau_fft_product_sum.sv \
  $(ROOT)/rtl/zalau_fft_controller.sv \
  $(ROOT)/rtl/zalau_fft.sv

MODELS := \
  $(ROOT)/tb/models/ICGx2_ASAP7_75t_L.sv \
  $(ROOT)/tb/models/fakeregfile_128x64.sv \
  $(ROOT)/tb/models/fakeregfile_64x64.sv \
  $(ROOT)/tb/models/fakeregfile_32x46.sv

BENCH := $(HERE)/zalau_fft_tb.sv

PLATFORM := /opt/orfs/flow/platforms/asap7
LIBERTY := \
  $(PLATFORM)/lib/NLDM/fakeregfile_128x64.lib \
  $(PLATFORM)/lib/NLDM/fakeregfile_64x64.lib \
  $(PLATFORM)/lib/NLDM/fakeregfile_32x46.lib \
  $(PLATFORM)/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

.PHONY: all cases verilator icarus synth

all: verilator icarus

cases:
	python3 $(HERE)/fft_cases.py $(CASES)

$(BUILD)/verilator/Vzalau_fft_tb: $(SOURCES) $(MODELS) $(BENCH)
	verilator --binary --timing -j 2 -Wno-fatal -Wno-WIDTHEXPAND --top-module zalau_fft_tb \
	  -Mdir $(BUILD)/verilator $(MODELS) $(SOURCES) $(BENCH)

verilator: cases $(BUILD)/verilator/Vzalau_fft_tb
	$(BUILD)/verilator/Vzalau_fft_tb +cases=$(CASES) | tee $(BUILD)/verilator.log
	grep -q '^BENCH PASS' $(BUILD)/verilator.log

icarus: cases
	mkdir -p $(BUILD)/icarus
	iverilog -g2012 -s zalau_fft_tb -o $(BUILD)/icarus/zalau_fft_tb.vvp $(MODELS) $(SOURCES) $(BENCH)
	vvp -n $(BUILD)/icarus/zalau_fft_tb.vvp +cases=$(CASES) | tee $(BUILD)/icarus.log
	grep -q '^BENCH PASS' $(BUILD)/icarus.log

# macros and the clock gate cell stay black boxes, read from their Liberty views
synth:
	mkdir -p $(BUILD)/synth
	yosys -l $(BUILD)/synth/yosys.log -p 'read_liberty -lib $(LIBERTY); read_slang $(SOURCES); synth -top zalau_fft; stat' > /dev/null
	sed -n '/^[0-9]*\. Printing statistics/,$$p' $(BUILD)/synth/yosys.log | grep -E 'cells|\$$_|ICG|fakereg'
