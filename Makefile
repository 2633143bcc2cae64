# Brackley-FRC build

BLOCK := frc

# Part: release (revisions A0 and A1, 841.75 ps), the speed grade fast (765 ps, tools/fast.mk), revision b0
# (841.75 ps, power recovery, tools/b0.mk) or derivative compact (b0 in a smaller die, tools/compact.mk)
VARIANT ?= release
ifeq ($(VARIANT),fast)
BUILD ?= build/$(BLOCK)-fast
else ifeq ($(VARIANT),b0)
BUILD ?= build/$(BLOCK)-b0
else ifeq ($(VARIANT),compact)
BUILD ?= build/$(BLOCK)-compact
else ifeq ($(VARIANT),release)
BUILD ?= build/$(BLOCK)
else
$(error VARIANT is release, fast, b0 or compact)
endif

# Sources
PKG_CANDS := $(shell sed -n 's/.*CANDS_PER_PASS *= *\([0-9]*\);.*/\1/p' rtl/frc_pkg.sv)
CANDS_PER_PASS ?= $(PKG_CANDS)
ifeq ($(CANDS_PER_PASS),$(PKG_CANDS))
PKG := rtl/frc_pkg.sv
else
PKG := $(BUILD)/rtl/frc_pkg.sv
endif
DESIGN_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
RTL := $(patsubst rtl/frc_pkg.sv,$(PKG),$(DESIGN_FILES))

# Each mode's constraints; both read the clock periods of constraints/frc_period.sdc
SDC_FUNC := constraints/frc_func.sdc
SDC_SHIFT := constraints/frc_shift.sdc
SDC_PERIOD := constraints/frc_period.sdc
FLOW_LIB := $(wildcard flow/lib/*.tcl)
FLOW_SETUP := flow/frc/setup.tcl flow/frc/constraints.tcl

# The fast part: its RTL copy, constraints and stage settings
ifeq ($(VARIANT),fast)
include tools/fast_variant.mk
endif

# Revision b0: its RTL copy with the power switches, the release constraints and its stage settings
ifeq ($(VARIANT),b0)
include tools/b0_variant.mk
endif

# Derivative compact: b0's RTL copy and synthesis settings, the release constraints and its stage settings
ifeq ($(VARIANT),compact)
include tools/compact_variant.mk
endif
SDC_ALL := $(SDC_FUNC) $(SDC_SHIFT) $(SDC_PERIOD) $(SDC_GRADE)

# Rewrite a stage's stamp only when the content of its inputs changes
# $(call stamp,files,settings)
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum | cut -d' ' -f1 > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "make: inputs of $(@D) changed"; fi
endef

.PHONY: all synth floorplan pdn place cts route eco final clocks timing ir early check layout-cases scan-flush equivalence slvt picture test signoff clean FORCE

all: place timing ir check slvt equivalence final clocks picture

include tools/flow.mk
-include tools/route.mk
include tools/checks.mk
include tools/a1.mk
include tools/xor.mk
include tools/gates.mk
include tools/views.mk
include tools/part.mk
include tools/fast.mk
-include tools/fast_bench.mk tools/fast_checks.mk
include tools/b0.mk
-include tools/b0_checks.mk tools/b0_bench.mk
-include tools/tall_bench.mk
include tools/compact.mk
-include tools/compact_checks.mk

$(BUILD)/rtl/frc_pkg.sv: rtl/frc_pkg.sv
	@mkdir -p $(@D)
	sed 's/\(CANDS_PER_PASS *= *\)[0-9]*/\1$(CANDS_PER_PASS)/' $< > $@

# Stage stamps
$(BUILD)/synth/inputs.sha: $(RTL) FORCE
	$(call stamp,$(RTL) $(SDC_FUNC) $(SDC_PERIOD) $(SDC_GRADE) $(SYNTH_SCRIPT) $(SYNTH_SETTINGS),$(CANDS_PER_PASS))

$(BUILD)/floorplan/inputs.sha: $(BUILD)/synth/frc.v FORCE
	$(call stamp,$(BUILD)/synth/frc.v $(FLOW_LIB) $(FLOW_SETUP) $(SDC_ALL) $(FLOW_SETTINGS_floorplan) flow/frc/floorplan.tcl flow/frc/a0_pins.def flow/frc/scan_swap.tcl,)

$(BUILD)/pdn/inputs.sha: $(BUILD)/floorplan/frc.odb FORCE
	$(call stamp,$(BUILD)/floorplan/frc.odb $(FLOW_LIB) $(FLOW_SETUP) $(SDC_ALL) $(FLOW_SETTINGS_pdn) flow/frc/pdn.tcl,)

$(BUILD)/place/inputs.sha: $(BUILD)/pdn/frc.odb FORCE
	$(call stamp,$(BUILD)/pdn/frc.odb $(FLOW_LIB) $(FLOW_SETUP) $(SDC_ALL) $(FLOW_SETTINGS_place) flow/frc/place.tcl flow/frc/spares.tcl flow/frc/scan_stitch.tcl,)

synth: $(BUILD)/synth/frc.v
floorplan: $(BUILD)/floorplan/frc.odb
pdn: $(BUILD)/pdn/frc.odb
place: $(BUILD)/place/frc.odb
timing: $(BUILD)/place/place.timing.rpt
ir: $(BUILD)/place/ir.log
equivalence: $(BUILD)/equivalence-$(EQ_STAGE)/pass

# Project checks
slvt: $(BUILD)/synth/frc.v $(BUILD)/place/frc.v
	for netlist in $^; do tclsh scripts/slvt_share.tcl $$netlist || exit 1; done

# Floorplan, scan and spare targets of the placed design
check: $(BUILD)/synth/frc.v $(BUILD)/place/frc.def
	tclsh scripts/check_layout.tcl -netlist $(BUILD)/synth/frc.v $(BUILD)/place/frc.def
	CHECK_DEF=$(BUILD)/place/frc.def openroad -exit -no_init scripts/check_floorplan.tcl

# The layout check on small layouts, each broken in one target
layout-cases:
	tclsh tests/cases/layout/run.tcl $(BUILD)/cases/layout

# Shift through every chain of the placed netlist, then again with one scan input tied low
# The second run must fail on exactly that chain and pass the other 17.
scan-flush: $(BUILD)/place/frc.v $(BUILD)/place/frc.def
	SCAN_OUT=$(BUILD)/scan sh tools/sim/scan_flush.sh $(BUILD)/place/frc.v $(BUILD)/place/frc.def
	! SCAN_OUT=$(BUILD)/scan_break sh tools/sim/scan_flush.sh $(BUILD)/place/frc.v $(BUILD)/place/frc.def --break
	grep "scan: 17 passed, 1 failed" $(BUILD)/scan_break/flush.log

# Layout picture of the placed design
picture: $(BUILD)/place/frc_placed.png $(BUILD)/final/frc_routed.png $(BUILD)/route/congestion.png

$(BUILD)/route/congestion.png: $(BUILD)/route/frc.def $(BUILD)/route/congestion.rpt scripts/congestion_picture.py
	python3 scripts/congestion_picture.py $(BUILD)/route/frc.def $(BUILD)/route/congestion.rpt $@ $(PLATFORM_DIR)/lef

$(BUILD)/place/frc_placed.png: $(BUILD)/place/frc.def scripts/layout_picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$(abspath $@) openroad -exit -no_init scripts/layout_picture.tcl > $(@D)/picture.log 2>&1
	test -s $@

# Clock tree, routing, ECO and the final layout
cts: $(BUILD)/cts/frc.odb
route: $(BUILD)/route/frc.odb
eco: $(BUILD)/eco/frc.odb
final: $(BUILD)/final/frc.gds $(BUILD)/final/frc.def
clocks: $(BUILD)/final/clock.rpt

# Whole sign-off of both revisions, of the speed grade fast, of revision b0 and of derivative compact: each layout
# to GDS, the project's own checks, then the sign-off command. SIGNOFF_FLAGS=--record renews runs/signoff.csv. A1,
# fast, b0 and compact are judged even where A0 fails.
# The command stands on a line of its own, without $(MAKE), so that make -n prints it and runs nothing.
signoff: final clocks check scan-flush slvt xcheck equivalence
	$(MAKE) equivalence EQ_STAGE=final
	@rm -f $(BUILD)/signoff.failed
	signoff run signoff/frc.toml $(SIGNOFF_FLAGS) || touch $(BUILD)/signoff.failed
	$(MAKE) signoff-a1 || touch $(BUILD)/signoff.failed
	$(MAKE) signoff-fast || touch $(BUILD)/signoff.failed
	$(MAKE) signoff-b0 || touch $(BUILD)/signoff.failed
	$(MAKE) signoff-compact || touch $(BUILD)/signoff.failed
	test ! -e $(BUILD)/signoff.failed

# Power breakdown of a saved sign-off run into runs/power/NAME.txt: make power-breakdown POWER_RUN=build/signoff/frc-b0 POWER_NAME=b0-1
# POWER_NOTE says what the run judged, for the first header line.
POWER_RUN ?= build/signoff/frc-a0
POWER_NAME ?= $(notdir $(POWER_RUN))
POWER_OUT ?= runs/power/$(POWER_NAME).txt
POWER_NOTE ?= $(shell python3 -c 'import json, sys; r = json.load(open(sys.argv[1])); print(r["name"] + ", verdict " + r["verdict"])' $(POWER_RUN)/report.json 2>/dev/null)
.PHONY: power-breakdown
power-breakdown: scripts/power_breakdown.py
	@mkdir -p $(dir $(POWER_OUT))
	{ echo "# Generated by scripts/power_breakdown.py from the sign-off run $(POWER_NAME) ($(or $(POWER_NOTE),no report.json in $(POWER_RUN)))."; \
	  echo "# Command: python3 scripts/power_breakdown.py $(POWER_RUN) --name $(POWER_NAME)"; \
	  python3 scripts/power_breakdown.py $(POWER_RUN) --name $(POWER_NAME); } > $(POWER_OUT).tmp || { rm -f $(POWER_OUT).tmp; exit 1; }
	mv $(POWER_OUT).tmp $(POWER_OUT)
	head -12 $(POWER_OUT)

early: $(BUILD)/place/frc.def
	signoff run signoff/frc.toml --early $(BUILD)/place/frc.def

$(BUILD)/place/frc.def $(BUILD)/place/frc.v: $(BUILD)/place/frc.odb

# Lint, unit benches and the top-level bench
test:
	sh scripts/run_tests.sh

# Quiesce with a CLIP read waiting behind vectors, on one part's RTL (tests/quiesce_clip/run.sh), such as
# make quiesce-clip QCLIP_PART=b0 QCLIP_CFG=old QCLIP_MEMORY=300/4
# QCLIP_CFG=old puts the frc_cfg.sv of before the CLIP read fetched during quiesce in the copy, which must hang.
# QCLIP_MEMORY is LATENCY_NS/BURSTS, or LATENCY_NS/BURSTS/ARREADY_LOW_PERCENT for a slow ARREADY.
QCLIP_PART ?= A0
QCLIP_CFG ?= new
QCLIP_MEMORY ?= 600/2
QCLIP_SEEDS ?= 16
QCLIP_PARTS ?= A0 A1 fast b0 compact
QCLIP_OUT := $(BUILD)/quiesce-clip
QCLIP_RUN = sh tests/quiesce_clip/run.sh -s $(QCLIP_SEEDS) -m $(QCLIP_MEMORY) -o $(QCLIP_OUT)
QCLIP_NAME = $(subst /,-,$(QCLIP_MEMORY))

.PHONY: quiesce-clip quiesce-clip-cases quiesce-clip-sweep
quiesce-clip:
	$(QCLIP_RUN) -p $(QCLIP_PART) -c $(QCLIP_CFG) -e $(if $(filter old,$(QCLIP_CFG)),fault,pass)

# Every part before and after: the old frc_cfg.sv must hang on some CLIP read and on nothing else, the RTL must
# pass every attempt. Then two broken copies must fail on their checks: a CLIP read answered at decode, and
# drained reported with beats in flight.
quiesce-clip-cases:
	@mkdir -p $(QCLIP_OUT)
	@rm -f $(QCLIP_OUT)/cases.failed
	@for part in $(QCLIP_PARTS); do \
	  $(QCLIP_RUN) -p $$part -c old -e fault || touch $(QCLIP_OUT)/cases.failed; \
	  $(QCLIP_RUN) -p $$part -c new -e pass || touch $(QCLIP_OUT)/cases.failed; \
	done
	@if $(QCLIP_RUN) -s 4 -p A1 -x frc_cfg.sv:tests/cases/quiesce_clip/clip_no_wait.sed; then \
	  echo "quiesce-clip-cases: clip_no_wait passed"; touch $(QCLIP_OUT)/cases.failed; fi
	grep -h -m 1 "READ CLIP after .* replied" $(QCLIP_OUT)/A1-new-$(QCLIP_NAME)-clip_no_wait/sim*.log || \
	  touch $(QCLIP_OUT)/cases.failed
	@if $(QCLIP_RUN) -s 4 -p A0 -x frc_axi.sv:tests/cases/quiesce_clip/idle_in_flight.sed; then \
	  echo "quiesce-clip-cases: idle_in_flight passed"; touch $(QCLIP_OUT)/cases.failed; fi
	grep -h -m 1 "axi_idle 1 with [1-9][0-9]* bursts outstanding" $(QCLIP_OUT)/A0-new-$(QCLIP_NAME)-idle_in_flight/sim*.log || \
	  touch $(QCLIP_OUT)/cases.failed
	@if [ -e $(QCLIP_OUT)/cases.failed ]; then echo "quiesce-clip-cases: FAIL"; exit 1; fi
	@echo "quiesce-clip-cases: PASS, every part hangs before and passes after, and each broken copy fails on its check"

# CLIP and ID reads at every k from 50 to 180 on one seed, before and after, on each of QCLIP_SWEEP_PARTS
QCLIP_SWEEP_PARTS ?= A0 b0
quiesce-clip-sweep:
	@mkdir -p $(QCLIP_OUT)
	@rm -f $(QCLIP_OUT)/sweep.failed
	@for part in $(QCLIP_SWEEP_PARTS); do \
	  $(QCLIP_RUN) -s 1 -w -p $$part -c old -e fault || touch $(QCLIP_OUT)/sweep.failed; \
	  $(QCLIP_RUN) -s 1 -w -p $$part -c new -e pass || touch $(QCLIP_OUT)/sweep.failed; \
	done
	@if [ -e $(QCLIP_OUT)/sweep.failed ]; then echo "quiesce-clip-sweep: FAIL"; exit 1; fi
	@echo "quiesce-clip-sweep: PASS, every part hangs before and passes after"

clean:
	rm -rf $(BUILD)
