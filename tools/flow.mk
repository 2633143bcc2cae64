# Tool steps of the flow

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
SYNTH_THREADS ?= 4
PNR_THREADS ?= 8
SYNTH_SCRIPT := tools/synth.tcl
# A part's synthesis settings, sourced by tools/synth.tcl; none for A0, A1 and fast
SYNTH_SETTINGS ?=

export PLATFORM_DIR

comma := ,

$(BUILD)/synth/frc.v: $(BUILD)/synth/inputs.sha
	@echo "make: synthesis into $(@D)"
	rm -rf $(@D)/stages
	SYNTH_OUT=$(@D) SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_SDC=$(SDC_FUNC) SYNTH_RTL="$(RTL)" SYNTH_SETTINGS="$(SYNTH_SETTINGS)" \
	  gatesyn --run-record $(@D)/record.json tools/synth.tcl > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	grep -E "FLOW-040|FLOW-042|Warning" $(@D)/synth.log || true

# $(call layout_stage,stage,input)
define layout_stage
$(BUILD)/$(1)/frc.odb: $(BUILD)/$(1)/inputs.sha
	@echo "make: layout stage $(1)"
	FLOW_ROOT=$(CURDIR) FLOW_BLOCK=$(BLOCK) FLOW_STAGE=$(1) FLOW_OUT=$$(@D) FLOW_INPUT=$(2) \
	  FLOW_NETLIST=$(BUILD)/synth/frc.v FLOW_SDC=$(SDC_FUNC) FLOW_SDC_SHIFT=$(SDC_SHIFT) $(FLOW_VARIANT_ENV) \
	  laypnr -threads $(PNR_THREADS) -exit flow/lib/stage.tcl > $$(@D)/$(1).log 2>&1 || { tail -30 $$(@D)/$(1).log; exit 1; }
	grep "^flow:" $$(@D)/$(1).log
	$$(call no_unmatched_constraints,$$(@D)/$(1).log)
endef

# Stop where a constraint names nothing or does nothing
define no_unmatched_constraints
	if grep -E "WARNING STA-[0-9]+\] .*(not found|does nothing)" $(1); then echo "make: a constraint matches nothing"; rm -f $@; exit 1; fi
endef

$(eval $(call layout_stage,floorplan,netlist))
$(eval $(call layout_stage,pdn,$(BUILD)/floorplan/frc.odb))
$(eval $(call layout_stage,place,$(BUILD)/pdn/frc.odb))

# Timing of a saved stage in a fresh session
$(BUILD)/place/place.timing.rpt: $(BUILD)/place/frc.odb flow/frc/report.tcl
	FLOW_ROOT=$(CURDIR) FLOW_BLOCK=$(BLOCK) FLOW_STAGE=report FLOW_OUT=$(@D) FLOW_INPUT=$< \
	  FLOW_REPORT_NAME=place FLOW_SDC=$(SDC_FUNC) FLOW_SDC_SHIFT=$(SDC_SHIFT) $(FLOW_VARIANT_ENV) \
	  laypnr -threads $(PNR_THREADS) -exit flow/lib/stage.tcl > $(@D)/report.log 2>&1 || { tail -30 $(@D)/report.log; exit 1; }
	grep "^flow:" $(@D)/report.log
	$(call no_unmatched_constraints,$(@D)/report.log)

# Static IR estimate on the placed design, before routing
$(BUILD)/place/ir.log: $(BUILD)/place/frc.odb flow/frc/ir.tcl $(FLOW_SETTINGS_ir)
	FLOW_ROOT=$(CURDIR) FLOW_BLOCK=$(BLOCK) FLOW_STAGE=ir FLOW_OUT=$(@D)/ir FLOW_INPUT=$< FLOW_SDC=$(SDC_FUNC) FLOW_SDC_SHIFT=$(SDC_SHIFT) $(FLOW_VARIANT_ENV) \
	  laypnr -threads $(PNR_THREADS) -exit flow/lib/stage.tcl > $@.tmp 2>&1 || { tail -30 $@.tmp; exit 1; }
	mv $@.tmp $@
	grep "^flow:" $@

# Equivalence of the placed netlist with the RTL
# eqcheck refuses a path through a symbolic link and inputs in its own folder, so it runs in the real folder with inputs one below.
# The chains drive scan_out only in the netlist, so it leaves the reference and a copy of the netlist; scan_en is held at 0.
EQ_STAGE ?= place
SS_LIBS = $(foreach vt,RVT LVT SLVT,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*)) \
  $(foreach macro,fakeram_256x128 fakeram7_64x28 fakeregfile_64x64,$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

$(BUILD)/equivalence-$(EQ_STAGE)/pass: $(BUILD)/$(EQ_STAGE)/frc.v $(BUILD)/synth/frc.v
	rm -rf $(@D) && mkdir -p $(@D)/in
	set -e; dir=$$(cd $(@D) && pwd -P); \
	gatesyn ref --top frc $(foreach lib,$(SS_LIBS),--lib $(lib)) --remove-port scan_out --threads $(SYNTH_THREADS) -o $$dir/in/ref.v $(RTL) > $$dir/ref.log 2>&1 || { tail -20 $$dir/ref.log; exit 1; }; \
	sed -e '/^ *scan_out,$$/d' -e 's/^ *output \[[0-9]*:0\] scan_out;$$/ wire [17:0] scan_out;/' $(BUILD)/$(EQ_STAGE)/frc.v > $$dir/in/net.v; \
	if grep -q "output.*scan_out" $$dir/in/net.v; then echo "make: scan_out is still a port of the netlist copy"; exit 1; fi; \
	cp -r $(BUILD)/synth/stages $$dir/in/stages; \
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: frc"; \
	  echo "verilog_design2_top: frc"; \
	  echo "liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$(SS_LIBS),'$(lib)'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: dont_care"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk_core', 'clk_fab']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "reset: {rst_n: 0}"; \
	  echo "reset_cycles: 6"; \
	  echo "clock_gates: as_enables"; \
	  echo "threads: $(SYNTH_THREADS)"; \
	  echo "hints: ['in/stages']"; \
	  echo "report_json: report.json"; \
	  echo "budget_wall_s: 1800"; } > $$dir/job.yaml; \
	cd $$dir && { eqcheck --config job.yaml > eqcheck.log 2>&1 || { tail -8 eqcheck.log; exit 1; }; }; \
	grep "Verdict" eqcheck.log
	touch $@

# Classes of a stage's worst setup paths (flow/frc/path_classes.tcl): make path-classes CLASS_STAGE=place
CLASS_STAGE ?= place
PATH_COUNT ?= 200
.PHONY: path-classes
# It reads the saved stage as it is, and builds nothing, so that it may run beside the flow.
path-classes:
	test -f $(BUILD)/$(CLASS_STAGE)/frc.odb
	mkdir -p $(BUILD)/$(CLASS_STAGE)/classes
	FLOW_ROOT=$(CURDIR) FLOW_BLOCK=$(BLOCK) FLOW_STAGE=path_classes FLOW_OUT=$(BUILD)/$(CLASS_STAGE)/classes FLOW_INPUT=$(BUILD)/$(CLASS_STAGE)/frc.odb \
	  FLOW_SDC=$(SDC_FUNC) FLOW_SDC_SHIFT=$(SDC_SHIFT) PATH_COUNT=$(PATH_COUNT) \
	  laypnr -threads 4 -exit flow/lib/stage.tcl > $(BUILD)/$(CLASS_STAGE)/classes/classes.log 2>&1 || { tail -30 $(BUILD)/$(CLASS_STAGE)/classes/classes.log; exit 1; }
	grep "^flow: path class" $(BUILD)/$(CLASS_STAGE)/classes/classes.log

# Hold buffers of a saved stage by clock branch (scripts/hold_paths.tcl): make hold-paths HOLD_STAGE=final
# HOLD_MODE=open lists the endpoints under 10 ps of hold slack instead, for a layout saved before hold repair.
HOLD_STAGE ?= final
HOLD_MODE ?= final
HOLD_DB ?= $(BUILD)/$(HOLD_STAGE)/frc.odb
HOLD_DIR ?= $(BUILD)/$(HOLD_STAGE)/hold
.PHONY: hold-paths
# It reads the saved stage as it is, and builds nothing.
hold-paths:
	test -f $(HOLD_DB)
	mkdir -p $(HOLD_DIR)
	FLOW_ROOT=$(CURDIR) FLOW_SDC=$(SDC_FUNC) FLOW_SDC_SHIFT=$(SDC_SHIFT) HOLD_DB=$(HOLD_DB) HOLD_MODE=$(HOLD_MODE) \
	  HOLD_RUN=$(notdir $(BUILD))-$(HOLD_STAGE) HOLD_OUT=$(HOLD_DIR)/hold_paths.tsv \
	  laypnr -threads $(PNR_THREADS) -exit scripts/hold_paths.tcl > $(HOLD_DIR)/hold_paths.log 2>&1 || { tail -5 $(HOLD_DIR)/hold_paths.log; exit 1; }
	grep "^hold:" $(HOLD_DIR)/hold_paths.log
