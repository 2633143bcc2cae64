# Patched copy of the RTL of revision b0 and of derivative compact (included by tools/b0_variant.mk and
# tools/compact_variant.mk)
# B0_DESIGN names the part's design file, whose files all lie under $(BUILD)/src/rtl; each is copied from the
# same path under rtl/, then B0_PATCHES are applied in order.
B0_SRC := $(BUILD)/src
# A build in another folder (BUILD=...) copies the same files into its own src/rtl.
B0_DESIGN_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(B0_DESIGN)"))["files"]))')
B0_DESIGN_SRC := $(patsubst %/rtl/frc_pkg.sv,%,$(filter %/rtl/frc_pkg.sv,$(B0_DESIGN_FILES)))
B0_FILES := $(patsubst $(B0_DESIGN_SRC)/%,%,$(B0_DESIGN_FILES))
ifneq ($(filter-out rtl/%,$(B0_FILES)),)
$(error $(B0_DESIGN) names files outside $(B0_DESIGN_SRC)/rtl: $(filter-out rtl/%,$(B0_FILES)))
endif
RTL := $(addprefix $(B0_SRC)/,$(B0_FILES))

# Patched copy of the RTL
$(B0_SRC)/rtl.sha: $(B0_FILES) $(B0_PATCHES) FORCE
	$(call stamp,$(B0_FILES) $(B0_PATCHES),$(B0_PATCHES))

$(B0_SRC)/rtl/frc_pkg.sv: $(B0_SRC)/rtl.sha
	rm -rf $(@D) && mkdir -p $(@D)
	cp $(B0_FILES) $(@D)/
	for patch in $(B0_PATCHES); do patch -p1 -d $(B0_SRC) < $$patch || exit 1; done

$(filter-out %/frc_pkg.sv,$(RTL)): $(B0_SRC)/rtl/frc_pkg.sv
	@test -f $@
