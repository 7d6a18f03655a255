# Unit tests of the engine front end, each under Icarus Verilog and Verilator

ROOT := ../../..
BUILD ?= $(ROOT)/build/r4/unit
RTL := $(ROOT)/rtl
MODELS := $(ROOT)/tb/models

SRAM_MODELS := $(MODELS)/sky130_sram_2kbyte_1rw1r_32x512_8.v $(MODELS)/sky130_sram_1kbyte_1rw1r_8x1024_8.v

sources_sram_models := tb_sram_models.sv $(SRAM_MODELS)
sources_interp := tb_interp.sv $(RTL)/rch_interp.sv
sources_gain := tb_gain.sv $(RTL)/rch_gain.sv
sources_equalizer := tb_equalizer.sv $(RTL)/rch_equalizer.sv
sources_intake := tb_intake.sv $(RTL)/rch_intake.sv $(RTL)/rch_sample_buffer.sv $(SRAM_MODELS)

TESTS := sram_models interp gain intake equalizer_4 equalizer_6 equalizer_8

.PHONY: all lint $(TESTS)

all: lint $(TESTS)

lint:
	verilator --lint-only -Wall $(RTL)/rch_intake.sv
	verilator --lint-only -Wall $(RTL)/rch_interp.sv
	verilator --lint-only -Wall $(RTL)/rch_gain.sv
	for taps in 4 6 8; do verilator --lint-only -Wall -GEQ_TAPS=$$taps $(RTL)/rch_equalizer.sv || exit 1; done
	verilator --lint-only -Wall --top-module rch_sample_buffer $(RTL)/rch_sample_buffer.sv $(SRAM_MODELS)
	for model in $(MODELS)/sky130_sram_*.v; do verilator --lint-only -Wall $$model || exit 1; done

# Arguments: test name, testbench top, sources, taps (equalizer only).
# Both simulators must print PASS, a missing line fails the test.
define run_test
	mkdir -p $(BUILD)
	iverilog -g2012 $(if $(4),-P $(2).EQ_TAPS=$(4)) -o $(BUILD)/$(1).vvp $(3)
	vvp -n $(BUILD)/$(1).vvp | tee $(BUILD)/$(1).icarus.log
	grep -q '^PASS' $(BUILD)/$(1).icarus.log
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style $(if $(4),-GEQ_TAPS=$(4)) \
		-Mdir $(BUILD)/$(1).obj --top-module $(2) $(3) > $(BUILD)/$(1).build.log
	$(BUILD)/$(1).obj/V$(2) | tee $(BUILD)/$(1).verilator.log
	grep -q '^PASS' $(BUILD)/$(1).verilator.log
endef

sram_models:
	$(call run_test,sram_models,tb_sram_models,$(sources_sram_models))

interp:
	$(call run_test,interp,tb_interp,$(sources_interp))

gain:
	$(call run_test,gain,tb_gain,$(sources_gain))

intake:
	$(call run_test,intake,tb_intake,$(sources_intake))

equalizer_4:
	$(call run_test,equalizer_4,tb_equalizer,$(sources_equalizer),4)

equalizer_6:
	$(call run_test,equalizer_6,tb_equalizer,$(sources_equalizer),6)

equalizer_8:
	$(call run_test,equalizer_8,tb_equalizer,$(sources_equalizer),8)
