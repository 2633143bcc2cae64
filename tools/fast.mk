# The speed grade fast, as the release part's make reaches it
# make VARIANT=fast builds fast in build/frc-fast (tools/fast_variant.mk); these targets call it so.

FAST_BUILD := build/frc-fast

# The command's flags for fast, those of the release part unless named: a release run can judge A0 and A1
# against their records (--release) while it records fast (--record).
SIGNOFF_FAST_FLAGS ?= $(SIGNOFF_FLAGS)

.PHONY: fast signoff-fast

# fast to GDS, with its clock report
fast:
	$(MAKE) VARIANT=fast final clocks

# Whole sign-off of fast: its layout to GDS, the project's own checks, then the sign-off command
# The command stands on a line of its own, without $(MAKE), so that make -n prints it and runs nothing.
signoff-fast:
	@rm -f $(FAST_BUILD)/signoff.failed
	$(MAKE) VARIANT=fast final clocks fast-checks || touch $(FAST_BUILD)/signoff.failed
	signoff run signoff/frc-fast.toml $(SIGNOFF_FAST_FLAGS) || touch $(FAST_BUILD)/signoff.failed
	test ! -e $(FAST_BUILD)/signoff.failed
