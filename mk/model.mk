.PHONY: tables model-test

tables:
	python3 -B model/tables.py rtl
	verilator --lint-only -Wall --top-module zalau_cosine_table rtl/zalau_cosine_table.sv
	verilator --lint-only -Wall --top-module zalau_hann_table rtl/zalau_hann_table.sv

model-test:
	python3 -B model/test_model.py
