# Derivative compact, as make builds it with VARIANT=compact (included by the Makefile)
# Revision b0's function, RTL and synthesis settings, laid out from RTL at the release core period of 841.75 ps in
# a die of its own (flow/frc/compact/floorplan.tcl). Its RTL is a patched copy of the files that
# design-compact.json lists, with b0's patches; its constraints are the release ones; its stage settings are
# flow/frc/compact/STAGE.tcl.

B0_PATCHES ?= eco/tie_rule.patch eco/clip_flag.patch eco/b0_macro_gate.patch eco/b0_unit_gate.patch eco/b0_hold_data.patch
B0_DESIGN := design-compact.json
include tools/rtl_copy.mk

# The released part whose pin sides and order compact keeps (the pin positions are its own)
COMPACT_A0_BUILD ?= build/frc
COMPACT_A0_DEF ?= $(COMPACT_A0_BUILD)/final/frc.def

# Arrangement of the chroma macros (flow/frc/compact/floorplan.tcl); the floorplan study builds each in a folder
# of its own, such as make VARIANT=compact BUILD=build/compact-study-a COMPACT_CHROMA=corners place
COMPACT_CHROMA ?=

# Synthesis settings of b0, stage settings of compact
SYNTH_SETTINGS := flow/frc/b0/synth.tcl
FLOW_VARIANT_ENV := FLOW_VARIANT=compact FLOW_A0_DEF=$(COMPACT_A0_DEF) FLOW_CHROMA=$(COMPACT_CHROMA)
# A compact settings file may source b0's file of the same stage, so both enter the stage's stamp.
$(foreach stage,floorplan pdn place cts route eco final ir,$(eval FLOW_SETTINGS_$(stage) := $(wildcard flow/frc/compact/$(stage).tcl flow/frc/b0/$(stage).tcl)))
FLOW_SETTINGS_floorplan += $(COMPACT_A0_DEF) $(BUILD)/chroma.setting

# The arrangement asked for, as a file whose content the floorplan's stamp reads
$(BUILD)/chroma.setting: FORCE
	@mkdir -p $(@D)
	@echo '$(COMPACT_CHROMA)' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
