# Own checks of revision b0 and of derivative compact (included by the Makefile)
# make VARIANT=b0 b0-checks runs them on build/frc-b0 after its final stage: the layout and floorplan check
# against A0's outline, scan flush, four-state run and SLVT share, the equivalence of the placed and the final
# netlists with b0's RTL copy, and the comparison of its LEF abstract with A0's.
# make VARIANT=compact compact-checks runs the same rules on build/frc-compact, with compact's own outline
# and abstract compare (tools/compact_checks.mk).

.PHONY: b0-checks b0-xcheck

ifneq ($(filter $(VARIANT),b0 compact),)

.PHONY: slvt-final lef-compare

# The released A0 that the part is compared with: b0 keeps its outline and pins, compact its pin sides and order
PART_A0_BUILD := $(if $(filter compact,$(VARIANT)),$(COMPACT_A0_BUILD),$(B0_A0_BUILD))
B0_A0_LEF := $(PART_A0_BUILD)/views/frc.lef

ifeq ($(VARIANT),b0)
# The layout and floorplan checks take A0's outline, so the utilization is reported, not held to 52%
export CHECK_OUTLINE_DEF := $(B0_A0_DEF)

# The LEF comparison and its cases on A0's abstract: outline and signal pins alike
LEF_COMPARE := tclsh scripts/compare_lef.tcl
LEF_CASES := lef-cases FAST_A0_BUILD=$(B0_A0_BUILD)
endif

# Core period of the part in ns, from the one file that sets it, and A1's switches as the patches set them
B0_PERIOD_NS := $(shell echo 'source $(SDC_PERIOD); puts [expr {$$core_period / 1000.0}]' | tclsh)
B0_TIE_KEEP_LAST := $(if $(filter eco/tie_rule.patch,$(B0_PATCHES)),1,0)
B0_CLIP_FLAG := $(if $(filter eco/clip_flag.patch,$(B0_PATCHES)),1,0)

# Four-state run of the part's RTL copy, with its package switches and at its core period
# The copy holds the design files only, so the list takes the memory and cell models from rtl/models.
XCHECK_INPUTS = $(BUILD)/xcheck_sources.f
XCHECK_FLAGS = -f $(BUILD)/xcheck_sources.f +test=workload +tie_keep_last=$(B0_TIE_KEEP_LAST) +clip_flag=$(B0_CLIP_FLAG) +period_ns=$(B0_PERIOD_NS)

$(BUILD)/xcheck_sources.f: $(RTL) design.json FORCE
	@mkdir -p $(@D)
	{ for file in $(RTL) $(wildcard rtl/models/*.sv); do echo $$file; done; \
	  python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["files"]))'; \
	  echo tb/frc_tb_cdc_check.sv; } > $@.tmp
	if cmp -s $@.tmp $@; then rm $@.tmp; else mv $@.tmp $@; fi

$(VARIANT)-xcheck: $(XCHECK_INPUTS)
	sh tools/sim/xcheck.sh -o $(BUILD)/xcheck $(XCHECK_FLAGS)
	grep -m 1 "^bench: test workload, case workload, tie_keep_last $(B0_TIE_KEEP_LAST), clip_flag $(B0_CLIP_FLAG), core period $(B0_PERIOD_NS)" $(BUILD)/xcheck/xcheck.log

# Equivalence takes the part's patched RTL copy, so that copy must be made first
$(BUILD)/equivalence-$(EQ_STAGE)/pass: $(RTL)

# SLVT share of the final netlist, which holds the cells that repair after placement adds
slvt-final: $(BUILD)/final/frc.v
	tclsh scripts/slvt_share.tcl $<

# LEF abstract of the part against A0's (b0: outline and signal pins alike, supply pin changes listed)
# make in A0's build folder writes A0's abstract where it is missing or older than A0's routed database.
$(B0_A0_LEF): FORCE
	$(MAKE) VARIANT=release BUILD=$(PART_A0_BUILD) $@

lef-compare: $(B0_A0_LEF) $(VIEWS_OUT)/frc.lef scripts/compare_lef.tcl
	$(LEF_COMPARE) $(B0_A0_LEF) $(VIEWS_OUT)/frc.lef A0 $(VARIANT) > $(BUILD)/lef_compare.log || { cat $(BUILD)/lef_compare.log; exit 1; }
	cat $(BUILD)/lef_compare.log

# Every check of the part, each equivalence in a make of its own since EQ_STAGE names the stage
# The LEF comparison's own cases run on the abstracts that the part's comparison reads.
$(VARIANT)-checks: check scan-flush $(VARIANT)-xcheck slvt slvt-final lef-compare
	$(MAKE) VARIANT=$(VARIANT) $(LEF_CASES)
	$(MAKE) VARIANT=$(VARIANT) equivalence EQ_STAGE=place
	$(MAKE) VARIANT=$(VARIANT) equivalence EQ_STAGE=final
	@echo "$(VARIANT)-checks: PASS"

endif

ifneq ($(VARIANT),b0)

b0-checks b0-xcheck:
	@echo "make: $@ are the checks of revision b0, run as make VARIANT=b0 $@"
	@exit 1

endif
