# Tall picture cases on the RTL of every part (tools/sim/tall_cases.sh, included by the Makefile)
# A0 runs design.json's line. A1's copy runs the lines of design-a1.json and design-fast.json, whose RTL is
# the same; b0's copy runs the lines of design-b0.json and design-compact.json, whose RTL is the same. The
# patches are read from the parts' own make files. TALL_FETCH names a file to put in place of
# rtl/frc_fetch.sv in every copy, and then every run must fail.

TALL_FETCH ?=
TALL_OUT ?= build/tall-cases/$(if $(TALL_FETCH),$(basename $(notdir $(TALL_FETCH))),rtl)
TALL_FAST_PATCHES := $(shell sed -n 's/^FAST_PATCHES := //p' tools/fast_variant.mk)
TALL_B0_PATCHES := $(shell sed -n 's/^B0_PATCHES ?= //p' tools/b0_variant.mk)

.PHONY: tall-cases

tall-cases:
	@test "$(TALL_FAST_PATCHES)" = "$(A1_PATCHES_both)" || { echo "tall-cases: FAIL, fast's patches are not A1's"; exit 1; }
	@test -n "$(TALL_B0_PATCHES)" || { echo "tall-cases: FAIL, no B0_PATCHES in tools/b0_variant.mk"; exit 1; }
	sh tools/sim/tall_cases.sh -o $(TALL_OUT) $(if $(TALL_FETCH),-f $(TALL_FETCH)) \
	  "a0:design.json:" \
	  "a1:design-a1.json,design-fast.json:$(A1_PATCHES_both)" \
	  "b0:design-b0.json,design-compact.json:$(TALL_B0_PATCHES)"
