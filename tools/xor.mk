# GDS XOR of revisions A0 and A1

XOR_PYTHON ?= $(or $(PYTHON_EXE),python3)
XOR_THREADS ?= 4

# The GDS writer puts the DEF's placement blockage (the keep-out) on 31/0, a number that the
# reader picks itself, so the kit's layer map has no name for it.
XOR_NAMES := --name 31/0=PLACEMENT_BLK

.PHONY: a1-xor xor-cases

a1-xor: build/a1/both/xor.rpt

build/a1/both/xor.rpt: $(BUILD)/final/frc.gds build/a1/both/final/frc.gds scripts/gds_xor.py
	timeout 3600 $(XOR_PYTHON) scripts/gds_xor.py --threads $(XOR_THREADS) $(XOR_NAMES) \
	  $(BUILD)/final/frc.gds build/a1/both/final/frc.gds $@.tmp > $(@D)/xor.log 2>&1 || { tail -30 $(@D)/xor.log; exit 1; }
	mv $@.tmp $@
	grep -E "^(changed|XOR)" $@

# Copies of the A0 layout, one with a standard cell moved by three sites, which must fail
xor-cases: $(BUILD)/final/frc.gds
	timeout 1800 $(XOR_PYTHON) tests/cases/xor/run.py $(XOR_NAMES) $< $(BUILD)/cases/xor
