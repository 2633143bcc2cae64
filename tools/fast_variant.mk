# The speed grade fast, as make builds it with VARIANT=fast (included by the Makefile)
# Revision A1's function, both package switches set, laid out from RTL on all layers at a core period of 765 ps.
# Its RTL is a patched copy of the release RTL, as A1's benches take it; its constraints read the release ones
# at the fast period; its stage settings are flow/frc/fast/STAGE.tcl.

FAST_PATCHES := eco/tie_rule.patch eco/clip_flag.patch
FAST_SRC := $(BUILD)/src
RTL := $(addprefix $(FAST_SRC)/,$(DESIGN_FILES))
SDC_FUNC := constraints/frc_fast_func.sdc
SDC_SHIFT := constraints/frc_fast_shift.sdc
SDC_GRADE := constraints/frc_func.sdc constraints/frc_shift.sdc

# The released part whose outline and pins fast keeps
FAST_A0_DEF ?= build/frc/final/frc.def

FLOW_VARIANT_ENV := FLOW_VARIANT=fast FLOW_A0_DEF=$(FAST_A0_DEF)
$(foreach stage,floorplan pdn place cts route eco final ir,$(eval FLOW_SETTINGS_$(stage) := $(wildcard flow/frc/fast/$(stage).tcl)))
FLOW_SETTINGS_floorplan += $(FAST_A0_DEF)

# Patched copy of the RTL
$(FAST_SRC)/rtl.sha: $(DESIGN_FILES) $(FAST_PATCHES) FORCE
	$(call stamp,$(DESIGN_FILES) $(FAST_PATCHES),)

$(FAST_SRC)/rtl/frc_pkg.sv: $(FAST_SRC)/rtl.sha
	rm -rf $(@D) && mkdir -p $(@D)
	cp $(DESIGN_FILES) $(@D)/
	for patch in $(FAST_PATCHES); do patch -p1 -d $(FAST_SRC) < $$patch || exit 1; done

$(filter-out %/frc_pkg.sv,$(RTL)): $(FAST_SRC)/rtl/frc_pkg.sv
	@test -f $@
