# Derivative compact, as the release part's make reaches it
# make VARIANT=compact builds compact in build/frc-compact (tools/compact_variant.mk); these targets call it so.

COMPACT_BUILD := build/frc-compact

# The command's flags for compact, those of the release part unless named
SIGNOFF_COMPACT_FLAGS ?= $(SIGNOFF_FLAGS)

.PHONY: compact signoff-compact

# compact to GDS, with its clock report
compact:
	$(MAKE) VARIANT=compact final clocks

# Whole sign-off of compact: its layout to GDS, the project's own checks, then the sign-off command
# The command stands on a line of its own, without $(MAKE), so that make -n prints it and runs nothing.
signoff-compact:
	@rm -f $(COMPACT_BUILD)/signoff.failed
	$(MAKE) VARIANT=compact final clocks compact-checks || touch $(COMPACT_BUILD)/signoff.failed
	signoff run signoff/frc-compact.toml $(SIGNOFF_COMPACT_FLAGS) || touch $(COMPACT_BUILD)/signoff.failed
	test ! -e $(COMPACT_BUILD)/signoff.failed
