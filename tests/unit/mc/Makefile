# Compensator unit tests

ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../..)
BUILD   := $(ROOT)/build/mc
BENCH   := $(BUILD)/obj/frc_mc_tb
SEEDS   := 1 2 3 4
TESTS   := throughput random stall reset
RTL     := rtl/frc_pkg.sv rtl/models/fakeram7_64x28.sv rtl/frc_ram_64x28.sv \
           rtl/frc_mc_interp.sv rtl/frc_mc_blend.sv rtl/frc_mc.sv
SOURCES := $(addprefix $(ROOT)/,$(RTL)) $(ROOT)/tests/unit/mc/frc_mc_tb.sv

.PHONY: all lint cases run

all: lint run

# Lint the unit with every warning
lint:
	@echo "mc: lint"
	cd $(ROOT) && verilator --lint-only -Wall -Wno-UNUSEDPARAM -Wno-fatal $(RTL) --top-module frc_mc

# Write the cases with the reference model
cases: $(foreach seed,$(SEEDS),$(BUILD)/cases_$(seed)/expected.hex)

$(BUILD)/cases_%/expected.hex: $(ROOT)/tests/unit/mc/mc_cases.py $(ROOT)/model/frc_model.py
	@echo "mc: cases for seed $*"
	python3 $(ROOT)/tests/unit/mc/mc_cases.py --seed $* --out $(BUILD)/cases_$*

# Build the testbench
$(BENCH): $(SOURCES)
	@echo "mc: build the testbench"
	@mkdir -p $(BUILD)
	cd $(ROOT) && verilator --binary --timing -j 2 --timescale 1ns/1ps -f tests/unit/mc/files.f \
	  --top-module frc_mc_tb -Mdir $(BUILD)/obj -o frc_mc_tb > $(BUILD)/build.log 2>&1 \
	  || { tail -20 $(BUILD)/build.log; exit 1; }

# Run every test on every seed
run: $(BENCH) cases
	@cd $(ROOT) && status=0; \
	for test in $(TESTS); do \
	  for seed in $(SEEDS); do \
	    $(BENCH) +test=$$test +seed=$$seed +cases=$(BUILD)/cases_$$seed > $(BUILD)/$$test-$$seed.log 2>&1; \
	    echo "mc: $$test seed $$seed: $$(grep -E 'cycles per block|BENCH' $(BUILD)/$$test-$$seed.log | tr '\n' ' ')"; \
	    grep -q "^BENCH PASS" $(BUILD)/$$test-$$seed.log || status=1; \
	  done; \
	done; \
	exit $$status
