# Revision A1: metal-only changes on the routed A0

A1 := build/a1
A1_THREADS ?= 4
A1_PROOF_SECONDS ?= 3600
A0_ROUTED := $(BUILD)/final/frc.odb
A0_DEF := $(BUILD)/final/frc.def
A1_FILES := $(patsubst rtl/%,%,$(DESIGN_FILES))

A1_PATCHES_tie := eco/tie_rule.patch
A1_PATCHES_clip := eco/clip_flag.patch
A1_PATCHES_both := eco/tie_rule.patch eco/clip_flag.patch
A1_STAGES_tie := eco_tie
A1_STAGES_clip := eco_clip
A1_STAGES_both := eco_tie eco_clip

.PHONY: a1 a1-tie a1-clip a1-rtl a1-synth a1-equivalence a1-timing a1-spares

a1: $(A1)/both/final/frc.gds
a1-tie: $(A1)/tie/final/frc.gds
a1-clip: $(A1)/clip/final/frc.gds
a1-rtl: $(foreach variant,tie clip both,$(A1)/$(variant)/rtl/frc_pkg.sv)
a1-synth: $(foreach variant,tie clip both,$(A1)/$(variant)/synth/frc.v)
a1-equivalence: $(foreach variant,tie clip both,$(A1)/$(variant)/equivalence/pass)
a1-timing: $(A1)/both/timing/timing.rpt $(A1)/a0_timing/timing.rpt
a1-spares: $(A1)/both/spares.rpt

# Patched copy of the RTL
# $(call a1_rtl,variant)
define a1_rtl
$(A1)/$(1)/rtl.sha: $(DESIGN_FILES) $(A1_PATCHES_$(1)) FORCE
	$$(call stamp,$(DESIGN_FILES) $(A1_PATCHES_$(1)),)

$(A1)/$(1)/rtl/frc_pkg.sv: $(A1)/$(1)/rtl.sha
	rm -rf $$(@D) && mkdir -p $$(@D)
	cp $(DESIGN_FILES) $$(@D)/
	for patch in $(A1_PATCHES_$(1)); do patch -p1 -d $(A1)/$(1) < $$$$patch || exit 1; done
endef

# Synthesis of the patched RTL, as A0's, for comparison
# $(call a1_synth,variant)
define a1_synth
$(A1)/$(1)/synth/inputs.sha: $(A1)/$(1)/rtl/frc_pkg.sv FORCE
	$$(call stamp,$(addprefix $(A1)/$(1)/rtl/,$(A1_FILES)) $(SDC_FUNC) $(SYNTH_SCRIPT),)

$(A1)/$(1)/synth/frc.v: $(A1)/$(1)/synth/inputs.sha
	@echo "make: A1 $(1), synthesis into $$(@D)"
	rm -rf $$(@D)/stages
	SYNTH_OUT=$$(@D) SYNTH_THREADS=$(A1_THREADS) SYNTH_SDC=$(SDC_FUNC) SYNTH_RTL="$(addprefix $(A1)/$(1)/rtl/,$(A1_FILES))" \
	  gatesyn --run-record $$(@D)/record.json $(SYNTH_SCRIPT) > $$(@D)/synth.log 2>&1 || { tail -20 $$(@D)/synth.log; exit 1; }
endef

# One layout step of a variant, run on the stage before it
# $(call a1_stage,variant,stage,input odb)
define a1_stage
$(A1)/$(1)/$(2)/inputs.sha: $(3) FORCE
	$$(call stamp,$(3) $(ROUTE_SETUP) flow/frc/$(2).tcl flow/frc/eco_spares.tcl flow/frc/eco_final.tcl flow/frc/final.tcl,)

$(A1)/$(1)/$(2)/frc.odb: $(A1)/$(1)/$(2)/inputs.sha
	@echo "make: A1 $(1), stage $(2)"
	FLOW_ROOT=$(CURDIR) FLOW_BLOCK=$(BLOCK) FLOW_STAGE=$(if $(filter final,$(2)),eco_final,$(2)) FLOW_OUT=$$(@D) FLOW_INPUT=$(3) \
	  FLOW_NETLIST=$(BUILD)/synth/frc.v FLOW_SDC=$(SDC_FUNC) \
	  timeout 3600 laypnr -threads $(A1_THREADS) -exit flow/lib/stage.tcl > $$(@D)/$(2).log 2>&1 || { tail -30 $$(@D)/$(2).log; rm -f $$@; exit 1; }
	grep -E "^(flow|eco):" $$(@D)/$(2).log
	$$(call no_unmatched_constraints,$$(@D)/$(2).log)
endef

# Stages of a variant: its changes in turn from the routed A0, then the final stage's checks and GDS
# $(call a1_variant,variant)
define a1_variant
$(eval $(call a1_rtl,$(1)))
$(eval $(call a1_synth,$(1)))
$(eval $(call a1_chain,$(1),$(A0_ROUTED),$(A1_STAGES_$(1)) final))
$(A1)/$(1)/final/frc.def $(A1)/$(1)/final/frc.v $(A1)/$(1)/final/frc.gds: $(A1)/$(1)/final/frc.odb
endef

# $(call a1_chain,variant,input odb,stages)
define a1_chain
$(if $(3),$(eval $(call a1_stage,$(1),$(firstword $(3)),$(2)))$(eval $(call a1_chain,$(1),$(A1)/$(1)/$(firstword $(3))/frc.odb,$(wordlist 2,9,$(3)))))
endef

$(foreach variant,tie clip both,$(eval $(call a1_variant,$(variant))))

# Equivalence of a variant's netlist with its patched RTL, as a chain of four proofs (tools/a1_equivalence.sh)
# 1. The patched RTL against the variant's own synthesis, guided by that synthesis' stages, exactly as
#    make equivalence proves A0.
# 2. That synthesis against A0's synthesized netlist with the same change made at gate level (a1_netlist.py).
# 3. That changed A0 netlist against a copy of the final netlist in which the clip flag's spare flop is renamed
#    u_vfe.clip_flag and holds the flag itself, through an inverter before D and one after QN (a1_flag.py).
# 4. That copy against the final netlist itself, register by register, the flag's flop holding the complement.
# The tie variant has no flag, so its proof 3 takes the final netlist itself and proof 4 is left out.
# Why the chain is sound: proofs 1 to 3 are mode replace and proof 4 is mode strict, which implies it. Each
# shows that every run of its candidate from the reset (rst_n low for 6 ticks, scan_en at 0, clk_core and
# clk_fab free) is a run of its golden with the same outputs, scan_out left out of both. That relation is
# transitive, so the four links prove the final netlist against the patched RTL under A0's assumptions, with
# polarity: either added in proof 4 alone. The two written netlists are links of the chain, not trusted:
# an error in a1_netlist.py or a1_flag.py can only fail a proof.
# Why four: one proof guided by A0's stages stopped at 3600 s with 2354 registers unpaired, since those stages
# lack the clip flag. The variant's synthesis splits some registers between two clock gates of one enable
# unlike A0's netlist, which proof 2 closes on A0's synthesized netlist and a direct proof against the routed
# netlist did not. Free registers pair by name at one polarity, and from a reset the flag looks constant, so
# no proof paired it by behaviour with a flop that stores its complement. Proof 4 pairs it by name.
# Only exit 0 with an EQUIVALENT verdict passes, each proof within A1_PROOF_SECONDS.
# $(call a1_equivalence,variant)
define a1_equivalence
$(A1)/$(1)/equivalence/pass: $(A1)/$(1)/final/frc.v $(A1)/$(1)/synth/frc.v $(A1)/$(1)/rtl/frc_pkg.sv $(BUILD)/synth/frc.v \
  tools/a1_equivalence.sh tools/a1_netlist.py tools/a1_flag.py
	flag=$$$$(cut -f1,3 $(A1)/$(1)/eco_*/spares_*.tsv | awk '$$$$1 == "clip_flag" { print $$$$2 }'); \
	PROOF_LIBS="$(SS_LIBS)" PROOF_RTL_FILES="$(A1_FILES)" PROOF_THREADS=$(A1_THREADS) PROOF_SECONDS=$(A1_PROOF_SECONDS) \
	  bash tools/a1_equivalence.sh $$(@D) $(A1)/$(1)/rtl $(A1)/$(1)/synth $(BUILD)/synth/frc.v $(A1)/$(1)/final/frc.v $$$${flag:--} $(1)
	touch $$@
endef

$(foreach variant,tie clip both,$(eval $(call a1_equivalence,$(variant))))

# Setup at SS and hold at FF in both modes, on the extracted A1 and, for comparison, the routed A0
A1_TIMING_INPUTS := scripts/eco_timing.tcl $(FLOW_LIB) $(ROUTE_SETUP)

$(A1)/both/timing/timing.rpt: $(A1)/both/final/frc.odb $(A1_TIMING_INPUTS)
	mkdir -p $(@D)
	FLOW_ROOT=$(CURDIR) FLOW_SDC=$(SDC_FUNC) TIMING_DB=$< TIMING_OUT=$(@D) TIMING_JOINS="$$(ls $(A1)/both/eco_*/spares_*.tsv)" \
	  timeout 3600 laypnr -threads $(A1_THREADS) -exit scripts/eco_timing.tcl > $(@D)/timing.log 2>&1 || { tail -30 $(@D)/timing.log; exit 1; }
	grep "^timing:" $(@D)/timing.log | tee $@

$(A1)/a0_timing/timing.rpt: $(A0_ROUTED) $(A1_TIMING_INPUTS)
	mkdir -p $(@D)
	FLOW_ROOT=$(CURDIR) FLOW_SDC=$(SDC_FUNC) TIMING_DB=$< TIMING_OUT=$(@D) TIMING_JOINS= \
	  timeout 3600 laypnr -threads $(A1_THREADS) -exit scripts/eco_timing.tcl > $(@D)/timing.log 2>&1 || { tail -30 $(@D)/timing.log; exit 1; }
	grep "^timing:" $(@D)/timing.log | tee $@

# Spare cells that A1 takes, and the cells that must not change
$(A1)/both/spares.rpt: $(A1)/both/final/frc.odb $(A1)/both/final/frc.def $(A0_DEF) scripts/spare_report.tcl
	SPARE_DB=$< SPARE_DEF=$(A1)/both/final/frc.def SPARE_START_DEF=$(A0_DEF) SPARE_REPORT=$@.tmp \
	  timeout 1800 laypnr -threads $(A1_THREADS) -exit scripts/spare_report.tcl > $(A1)/both/spares.log 2>&1 || { tail -20 $(A1)/both/spares.log; rm -f $@.tmp; exit 1; }
	mv $@.tmp $@
	grep "^spares:" $(A1)/both/spares.log

# Whole sign-off of A1, after its proofs, spare report, timing and XOR
# Each step runs even where one before it fails, so that the sign-off command always judges A1.
# The command stands on a line of its own, without $(MAKE), so that make -n prints it and runs nothing.
.PHONY: signoff-a1
signoff-a1: a1
	@rm -f $(A1)/signoff.failed
	$(MAKE) -k -j 4 a1-equivalence a1-spares a1-timing a1-xor || touch $(A1)/signoff.failed
	signoff run signoff/frc-a1.toml $(SIGNOFF_FLAGS) || touch $(A1)/signoff.failed
	test ! -e $(A1)/signoff.failed
