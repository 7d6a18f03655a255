# Sample read against the reference model under Icarus Verilog and Verilator

ROOT := ../../..
BUILD := $(ROOT)/build/m/sample_read
SOURCES := $(abspath tb_sample_read.sv $(ROOT)/rtl/rch_sample_read.sv)

.PHONY: all vectors icarus verilator

all: icarus verilator

vectors:
	python3 $(ROOT)/model/sample_read_vectors.py --out $(BUILD)

# Each simulator must print PASS, a missing line fails the test.
icarus: vectors
	iverilog -g2012 -I $(BUILD) -o $(BUILD)/tb.vvp $(SOURCES)
	cd $(BUILD) && vvp -n tb.vvp | tee icarus.log
	grep -q '^PASS' $(BUILD)/icarus.log

verilator: vectors
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -I$(abspath $(BUILD)) \
		-Mdir $(BUILD)/obj --top-module tb_sample_read $(SOURCES) > $(BUILD)/verilator.build.log
	cd $(BUILD) && ./obj/Vtb_sample_read | tee verilator.log
	grep -q '^PASS' $(BUILD)/verilator.log
