# Revision b0, as make builds it with VARIANT=b0 (included by the Makefile)
# Revision A1's function with the power switches of the package, laid out from RTL on all layers at the release
# core period of 841.75 ps. Its RTL is a patched copy of the files that design-b0.json lists (the release RTL and
# the clock-gate wrapper); its constraints are the release ones; its stage settings are flow/frc/b0/STAGE.tcl.

# Patches of the copy: A1's two changes, then the three power switches
# A build with one switch off names the others, such as B0_PATCHES="eco/tie_rule.patch eco/clip_flag.patch
# eco/b0_macro_gate.patch".
B0_PATCHES ?= eco/tie_rule.patch eco/clip_flag.patch eco/b0_macro_gate.patch eco/b0_unit_gate.patch eco/b0_hold_data.patch

# Sources: the files of the part's design file, each copied from the same path under rtl/
B0_DESIGN ?= design-b0.json
include tools/rtl_copy.mk

# The released part whose outline, pins and macro clock driver places b0 keeps
B0_A0_BUILD ?= build/frc
B0_A0_DEF ?= $(B0_A0_BUILD)/final/frc.def

# Synthesis and stage settings of b0
SYNTH_SETTINGS := flow/frc/b0/synth.tcl
FLOW_VARIANT_ENV := FLOW_VARIANT=b0 FLOW_A0_DEF=$(B0_A0_DEF)
$(foreach stage,floorplan pdn place cts route eco final ir,$(eval FLOW_SETTINGS_$(stage) := $(wildcard flow/frc/b0/$(stage).tcl)))
FLOW_SETTINGS_floorplan += $(B0_A0_DEF)
FLOW_SETTINGS_cts += $(B0_A0_DEF)
