# Derivative compact, as the release part's make reaches it
# make VARIANT=compact builds compact in build/frc-compact (tools/compact_variant.mk); these targets call it so.

COMPACT_BUILD := build/frc-compact

# The command's flags for compact, those of the release part unless named
SIGNOFF_COMPACT_FLAGS ?= $(SIGNOFF_FLAGS)

# compact to GDS with its clock report (make compact), and its whole sign-off (make signoff-compact): its layout
# to GDS, compact-checks, then signoff run signoff/frc-compact.toml (tools/part.mk)
$(eval $(call part_targets,compact,$(COMPACT_BUILD),SIGNOFF_COMPACT_FLAGS))
