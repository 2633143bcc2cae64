# Own checks of derivative compact (included by the Makefile after tools/b0_checks.mk)
# make VARIANT=compact compact-checks runs b0's rules (tools/b0_checks.mk) on build/frc-compact after its final
# stage: the layout and floorplan checks at compact's 65% starting utilization, scan flush, four-state run, SLVT
# share of the placed and final netlists, the equivalence of the placed and the final netlists with compact's RTL
# copy, and the compare of its abstract with A0's. This file holds what differs from b0.

.PHONY: compact-checks compact-xcheck lef-side-cases

ifeq ($(VARIANT),compact)

# The layout check holds compact's starting utilization to 65.0% within half a point, as it holds A0's to 52%
# (doc/spec.rst, Derivative compact, Outline). Its core is the die less A0's 2.16 um margin, since the chroma
# columns stand in rows that the floorplan removes at the core's west and east edges.
export CHECK_UTILIZATION := 0.65
export CHECK_CORE_MARGIN := 2.16

# The luma row's north face stands below the core's north edge by the rows that compact's floorplan keeps above it
# for the luma clock drivers (luma_top_rows in flow/frc/compact/floorplan.tcl, none where it is not set), and
# at most 0.3 um more, as A0's
COMPACT_LUMA_TOP_ROWS := $(or $(shell sed -n 's/^set ::flow_settings(luma_top_rows) \([0-9][0-9]*\).*/\1/p' flow/frc/compact/floorplan.tcl),0)
export CHECK_LUMA_GAP_UM := $(shell awk 'BEGIN { printf "%.3f", $(COMPACT_LUMA_TOP_ROWS) * 0.27 + 0.3 }')

# The abstract compare: signal pins by name, direction, use, side and order on each side, and the keep-out's size
# and place against A0's; the outline, keep-out, pin positions and layers and the supply pins are reported
LEF_COMPARE := tclsh scripts/compare_lef.tcl -sides
LEF_CASES := lef-side-cases

# The compare on copies of compact's abstract with two pins' shapes exchanged (tests/cases/lef/swap_pins.tcl):
# two pins of the south edge must fail on the edge's order, a pixel and a scan pin on their edges
# $(call lef_swap,case,pin,pin,expected line)
define lef_swap
	@echo "lef-side-cases: $(1), $(2) and $(3) exchanged in $(VIEWS_OUT)/frc.lef"
	rm -rf $(BUILD)/lef-cases/$(1)
	mkdir -p $(BUILD)/lef-cases/$(1)
	tclsh tests/cases/lef/swap_pins.tcl $(VIEWS_OUT)/frc.lef $(BUILD)/lef-cases/$(1)/frc.lef '$(2)' '$(3)'
	if $(LEF_COMPARE) $(B0_A0_LEF) $(BUILD)/lef-cases/$(1)/frc.lef A0 $(1) > $(BUILD)/lef-cases/$(1)/compare.log; then \
	  cat $(BUILD)/lef-cases/$(1)/compare.log; echo "make: the compare passed on $(1)"; exit 1; fi
	grep -m 1 "^lef: FAIL $(4)" $(BUILD)/lef-cases/$(1)/compare.log
endef

lef-side-cases: $(B0_A0_LEF) $(VIEWS_OUT)/frc.lef scripts/compare_lef.tcl tests/cases/lef/swap_pins.tcl
	$(call lef_swap,swapped_order,m_axi_araddr[0],m_axi_araddr[1],the pins of the south edge leave A0's order)
	$(call lef_swap,swapped_sides,pix_valid,scan_en,signal pin pix_valid is on the east edge in A0$(comma) on the west edge)
	@echo "lef-side-cases: PASS, two pins exchanged on one edge fail on its order, across two edges on their sides"

else

compact-checks compact-xcheck lef-side-cases:
	@echo "make: $@ are the checks of derivative compact, run as make VARIANT=compact $@"
	@exit 1

endif
