# Revision b0, as the release part's make reaches it
# make VARIANT=b0 builds b0 in build/frc-b0 (tools/b0_variant.mk); these targets call it so.

B0_BUILD := build/frc-b0

# The command's flags for b0, those of the release part unless named
SIGNOFF_B0_FLAGS ?= $(SIGNOFF_FLAGS)

# b0 to GDS with its clock report (make b0), and its whole sign-off (make signoff-b0): its layout to GDS,
# b0-checks, then signoff run signoff/frc-b0.toml (tools/part.mk)
$(eval $(call part_targets,b0,$(B0_BUILD),SIGNOFF_B0_FLAGS))
