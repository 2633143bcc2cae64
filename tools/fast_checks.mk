# Own checks of the speed grade fast (included by the Makefile)
# make VARIANT=fast fast-checks runs them on build/frc-fast after its final stage: the layout and floorplan
# check, scan flush, four-state run and SLVT share, the equivalence of the placed and the final netlists with
# fast's RTL copy, and the comparison of its LEF abstract with A0's.

FAST_A0_BUILD ?= build/frc
FAST_A0_LEF := $(FAST_A0_BUILD)/views/frc.lef

.PHONY: fast-checks fast-xcheck slvt-final lef-compare lef-cases

ifeq ($(VARIANT),fast)

# The layout and floorplan checks take A0's outline, so the utilization is reported, not held to 52%
export CHECK_OUTLINE_DEF := $(FAST_A0_DEF)

# Core period of fast in ns, from the one file that sets it
FAST_PERIOD_NS := $(shell echo 'set frc_grade fast; source $(SDC_PERIOD); puts [expr {$$core_period / 1000.0}]' | tclsh)

# Four-state run of fast's RTL copy, with both package switches and at its core period
# The copy holds the design files only, so the list takes the memory models from rtl/models.
XCHECK_INPUTS = $(BUILD)/xcheck_sources.f
XCHECK_FLAGS = -f $(BUILD)/xcheck_sources.f +test=workload +tie_keep_last=1 +clip_flag=1 +period_ns=$(FAST_PERIOD_NS)

$(BUILD)/xcheck_sources.f: $(RTL) design.json FORCE
	@mkdir -p $(@D)
	{ for file in $(RTL) $(wildcard rtl/models/*.sv); do echo $$file; done; \
	  python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["files"]))'; \
	  echo tb/frc_tb_cdc_check.sv; } > $@.tmp
	if cmp -s $@.tmp $@; then rm $@.tmp; else mv $@.tmp $@; fi

fast-xcheck: $(XCHECK_INPUTS)
	sh tools/sim/xcheck.sh -o $(BUILD)/xcheck $(XCHECK_FLAGS)
	grep -m 1 "^bench: test workload, case workload, tie_keep_last 1, clip_flag 1, core period $(FAST_PERIOD_NS)" $(BUILD)/xcheck/xcheck.log

# Equivalence takes fast's patched RTL copy, so that copy must be made first
$(BUILD)/equivalence-$(EQ_STAGE)/pass: $(RTL)

# SLVT share of the final netlist, which holds the cells that repair after placement adds
slvt-final: $(BUILD)/final/frc.v
	tclsh scripts/slvt_share.tcl $<

# LEF abstract of fast against A0's: outline and signal pins alike, supply pin changes listed
# make in A0's build folder writes A0's abstract where it is missing or older than A0's routed database.
$(FAST_A0_LEF): FORCE
	$(MAKE) VARIANT=release BUILD=$(FAST_A0_BUILD) $@

lef-compare: $(FAST_A0_LEF) $(VIEWS_OUT)/frc.lef scripts/compare_lef.tcl
	tclsh scripts/compare_lef.tcl $(FAST_A0_LEF) $(VIEWS_OUT)/frc.lef A0 fast > $(BUILD)/lef_compare.log || { cat $(BUILD)/lef_compare.log; exit 1; }
	cat $(BUILD)/lef_compare.log

# Every check of fast, each equivalence in a make of its own since EQ_STAGE names the stage
fast-checks: check scan-flush fast-xcheck slvt slvt-final lef-cases lef-compare
	$(MAKE) VARIANT=fast equivalence EQ_STAGE=place
	$(MAKE) VARIANT=fast equivalence EQ_STAGE=final
	@echo "fast-checks: PASS"

else

fast-checks:
	@echo "make: fast-checks are the speed grade's checks, run as make VARIANT=fast fast-checks"
	@exit 1

endif

# The LEF comparison on copies of A0's abstract, each edited by a sed script of tests/cases/lef
# $(call lef_copy,case)
define lef_copy
	@echo "lef-cases: $(1), tests/cases/lef/$(1).sed on $(FAST_A0_LEF)"
	rm -rf $(BUILD)/lef-cases/$(1)
	mkdir -p $(BUILD)/lef-cases/$(1)
	sed -f tests/cases/lef/$(1).sed $(FAST_A0_LEF) > $(BUILD)/lef-cases/$(1)/frc.lef
	if cmp -s $(FAST_A0_LEF) $(BUILD)/lef-cases/$(1)/frc.lef; then echo "make: tests/cases/lef/$(1).sed changes nothing in $(FAST_A0_LEF)"; exit 1; fi
endef

# A moved signal pin must fail, naming the pin; a moved supply strap is listed as a LEF difference and passes
lef-cases: $(FAST_A0_LEF) scripts/compare_lef.tcl
	$(call lef_copy,moved_pin)
	if tclsh scripts/compare_lef.tcl $(FAST_A0_LEF) $(BUILD)/lef-cases/moved_pin/frc.lef A0 moved_pin > $(BUILD)/lef-cases/moved_pin/compare.log; then \
	  cat $(BUILD)/lef-cases/moved_pin/compare.log; echo "make: the comparison passed on a moved pin"; exit 1; fi
	grep -m 1 "^lef: FAIL signal pin pix_data\[5\] moved" $(BUILD)/lef-cases/moved_pin/compare.log
	$(call lef_copy,moved_supply)
	tclsh scripts/compare_lef.tcl $(FAST_A0_LEF) $(BUILD)/lef-cases/moved_supply/frc.lef A0 moved_supply > $(BUILD)/lef-cases/moved_supply/compare.log || { \
	  cat $(BUILD)/lef-cases/moved_supply/compare.log; echo "make: the comparison failed on a moved supply strap"; exit 1; }
	grep -m 1 "^lef: LEF difference, supply pin VDD: 1 of [0-9]* shapes of A0 not in moved_supply" $(BUILD)/lef-cases/moved_supply/compare.log
	@echo "lef-cases: PASS, the moved pin fails and the moved supply strap is listed"
