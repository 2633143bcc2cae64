# Revision b0, as the release part's make reaches it
# make VARIANT=b0 builds b0 in build/frc-b0 (tools/b0_variant.mk); these targets call it so.

B0_BUILD := build/frc-b0

# The command's flags for b0, those of the release part unless named
SIGNOFF_B0_FLAGS ?= $(SIGNOFF_FLAGS)

.PHONY: b0 signoff-b0

# b0 to GDS, with its clock report
b0:
	$(MAKE) VARIANT=b0 final clocks

# Whole sign-off of b0: its layout to GDS, the project's own checks, then the sign-off command
# The command stands on a line of its own, without $(MAKE), so that make -n prints it and runs nothing.
signoff-b0:
	@rm -f $(B0_BUILD)/signoff.failed
	$(MAKE) VARIANT=b0 final clocks b0-checks || touch $(B0_BUILD)/signoff.failed
	signoff run signoff/frc-b0.toml $(SIGNOFF_B0_FLAGS) || touch $(B0_BUILD)/signoff.failed
	test ! -e $(B0_BUILD)/signoff.failed
