# Targets of a part that the release part's make reaches (included by the Makefile before the parts' files)
# make VARIANT=PART builds the part in its own folder; these targets call it so.

# The part to GDS with its clock report, and its whole sign-off: its layout to GDS, the project's own checks
# (PART-checks), then the sign-off command on signoff/frc-PART.toml with the part's flags.
# The command stands on a line of its own, without $(MAKE), so that make -n prints it and runs nothing.
# $(call part_targets,part,build folder,flags variable)
define part_targets
.PHONY: $(1) signoff-$(1)

$(1):
	$$(MAKE) VARIANT=$(1) final clocks

signoff-$(1):
	@rm -f $(2)/signoff.failed
	$$(MAKE) VARIANT=$(1) final clocks $(1)-checks || touch $(2)/signoff.failed
	signoff run signoff/frc-$(1).toml $$($(3)) || touch $(2)/signoff.failed
	test ! -e $(2)/signoff.failed
endef
