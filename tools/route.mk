# Clock tree, routing, ECO and final stages

ROUTE_SETUP := $(FLOW_LIB) $(FLOW_SETUP) $(SDC_ALL) flow/frc/scenes.tcl

# Stage stamps
$(BUILD)/cts/inputs.sha: $(BUILD)/place/frc.odb FORCE
	$(call stamp,$(BUILD)/place/frc.odb $(ROUTE_SETUP) $(FLOW_SETTINGS_cts) flow/frc/cts.tcl,)

$(BUILD)/route/inputs.sha: $(BUILD)/cts/frc.odb FORCE
	$(call stamp,$(BUILD)/cts/frc.odb $(ROUTE_SETUP) $(FLOW_SETTINGS_route) flow/frc/route.tcl,)

$(BUILD)/eco/inputs.sha: $(BUILD)/route/frc.odb FORCE
	$(call stamp,$(BUILD)/route/frc.odb $(ROUTE_SETUP) $(FLOW_SETTINGS_eco) flow/frc/eco.tcl,)

$(BUILD)/final/inputs.sha: $(BUILD)/eco/frc.odb FORCE
	$(call stamp,$(BUILD)/eco/frc.odb $(ROUTE_SETUP) $(FLOW_SETTINGS_final) flow/frc/final.tcl,)

$(eval $(call layout_stage,cts,$(BUILD)/place/frc.odb))
$(eval $(call layout_stage,route,$(BUILD)/cts/frc.odb))
$(eval $(call layout_stage,eco,$(BUILD)/route/frc.odb))
$(eval $(call layout_stage,final,$(BUILD)/eco/frc.odb))

$(BUILD)/final/frc.def $(BUILD)/final/frc.v $(BUILD)/final/frc.gds: $(BUILD)/final/frc.odb

# Skew and insertion delay of a saved stage at each corner
# $(call clock_report,stage)
define clock_report
$(BUILD)/$(1)/clock.rpt: $(BUILD)/$(1)/frc.odb scripts/clock_report.tcl
	rm -f $$@.tmp
	for corner in SS TT FF; do \
	  FLOW_ROOT=$(CURDIR) FLOW_SDC=$(SDC_FUNC) CLOCK_DB=$$< CLOCK_CORNER=$$$$corner CLOCK_RUN=$(RUN_NAME)-$(1) \
	    laypnr -threads $(PNR_THREADS) -exit scripts/clock_report.tcl > $$(@D)/clock_$$$$corner.log 2>&1 || { tail -20 $$(@D)/clock_$$$$corner.log; exit 1; }; \
	  grep "^clock:" $$(@D)/clock_$$$$corner.log >> $$@.tmp; \
	done
	mv $$@.tmp $$@
	cat $$@
endef

RUN_NAME ?= $(notdir $(BUILD))
$(eval $(call clock_report,cts))
$(eval $(call clock_report,final))

# Layout picture of the routed design
$(BUILD)/final/frc_routed.png: $(BUILD)/final/frc.def scripts/layout_picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$(abspath $@) openroad -exit -no_init scripts/layout_picture.tcl > $(@D)/picture.log 2>&1
	test -s $@

# Global route of the placed design, for floorplan studies (flow/frc/groute.tcl): make groute
.PHONY: groute
groute: $(BUILD)/groute/groute.log
$(BUILD)/groute/groute.log: $(BUILD)/place/frc.odb flow/frc/groute.tcl
	@mkdir -p $(@D)
	FLOW_ROOT=$(CURDIR) FLOW_BLOCK=$(BLOCK) FLOW_STAGE=groute FLOW_OUT=$(@D) FLOW_INPUT=$< \
	  FLOW_SDC=$(SDC_FUNC) FLOW_SDC_SHIFT=$(SDC_SHIFT) $(FLOW_VARIANT_ENV) \
	  laypnr -threads $(PNR_THREADS) -exit flow/lib/stage.tcl > $@.tmp 2>&1 || { tail -30 $@.tmp; exit 1; }
	mv $@.tmp $@
	grep -E "^flow:|GRT-9010" $@
