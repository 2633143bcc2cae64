# The speed grade fast, as the release part's make reaches it
# make VARIANT=fast builds fast in build/frc-fast (tools/fast_variant.mk); these targets call it so.

FAST_BUILD := build/frc-fast

# The command's flags for fast, those of the release part unless named: a release run can judge A0 and A1
# against their records (--release) while it records fast (--record).
SIGNOFF_FAST_FLAGS ?= $(SIGNOFF_FLAGS)

# fast to GDS with its clock report (make fast), and its whole sign-off (make signoff-fast): its layout to GDS,
# fast-checks, then signoff run signoff/frc-fast.toml (tools/part.mk)
$(eval $(call part_targets,fast,$(FAST_BUILD),SIGNOFF_FAST_FLAGS))
