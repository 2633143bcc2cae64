# Hand-off views of a routed database

VIEWS_DB ?= $(BUILD)/final
VIEWS_OUT ?= $(BUILD)/views
VIEWS_THREADS ?= 2
VIEWS_CORNERS := SS TT FF
VIEWS_FILES := $(addprefix $(VIEWS_OUT)/,frc.gds frc.lef frc.v frc.spef frc_func.sdc frc_shift.sdc $(foreach corner,$(VIEWS_CORNERS),frc_$(corner).lib))
VIEWS_RUN = FLOW_ROOT=$(CURDIR) VIEWS_ODB=$(VIEWS_DB)/frc.odb VIEWS_OUT=$(VIEWS_OUT) laypnr -threads $(VIEWS_THREADS) -exit
A1_BUILD ?= build/a1/both

.PHONY: views views-a1 views-fast views-b0 views-compact handoff

views: $(VIEWS_OUT)/manifest.txt

# The views of both revisions, of the speed grade fast, of revision b0 and of derivative compact
handoff: views views-a1 views-fast views-b0 views-compact

# A1 takes the same rules on the database of its ECO
views-a1: $(A1_BUILD)/final/frc.odb $(A1_BUILD)/final/frc.def $(A1_BUILD)/final/frc.v $(A1_BUILD)/final/frc.gds
	$(MAKE) views VIEWS_DB=$(A1_BUILD)/final VIEWS_OUT=$(A1_BUILD)/views

# fast takes the same rules on its own routed database in build/frc-fast, with its own constraints
views-fast:
	$(MAKE) VARIANT=fast views

# b0 takes the same rules on its own routed database in build/frc-b0, with the release constraints
views-b0:
	$(MAKE) VARIANT=b0 views

# compact takes the same rules on its own routed database in build/frc-compact, with the release constraints
views-compact:
	$(MAKE) VARIANT=compact views

# Copies of the database's GDS and netlist
$(VIEWS_OUT)/frc.gds: $(VIEWS_DB)/frc.gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_OUT)/frc.v: $(VIEWS_DB)/frc.v
	@mkdir -p $(@D)
	cp $< $@

# LEF abstract and SPEF in one session
$(VIEWS_OUT)/frc.lef $(VIEWS_OUT)/frc.spef &: $(VIEWS_DB)/frc.odb flow/frc/views.tcl
	@mkdir -p $(VIEWS_OUT)/work
	@echo "make: LEF abstract and SPEF of $(VIEWS_DB)"
	$(VIEWS_RUN) flow/frc/views.tcl > $(VIEWS_OUT)/work/layout.log 2>&1 || { tail -20 $(VIEWS_OUT)/work/layout.log; exit 1; }
	grep "^views:" $(VIEWS_OUT)/work/layout.log

# Pins of the abstract against the DEF, their edges and the open keep-out
$(VIEWS_OUT)/work/pins.log: $(VIEWS_OUT)/frc.lef $(VIEWS_DB)/frc.def scripts/check_lef_pins.tcl
	tclsh scripts/check_lef_pins.tcl $< $(VIEWS_DB)/frc.def > $@.tmp || { cat $@.tmp; exit 1; }
	mv $@.tmp $@
	cat $@

# Each mode's constraints as timed after the tree, at the slow corner
# The part's own files are read (SDC_FUNC, SDC_SHIFT), which for fast read the release ones at its period.
# $(call views_sdc,mode,constraints)
define views_sdc
$(VIEWS_OUT)/frc_$(1).sdc: $(2) $(SDC_PERIOD) $(SDC_GRADE) $(VIEWS_OUT)/frc.spef flow/frc/views_timing.tcl
	@echo "make: constraints of mode $(1) as timed"
	VIEWS_CORNER=SS VIEWS_SPEF=$(VIEWS_OUT)/frc.spef VIEWS_SDC=$$< VIEWS_SDC_OUT=$$@ \
	  $$(VIEWS_RUN) flow/frc/views_timing.tcl > $(VIEWS_OUT)/work/sdc_$(1).log 2>&1 || { tail -20 $(VIEWS_OUT)/work/sdc_$(1).log; exit 1; }
	grep "^views:.*slack" $(VIEWS_OUT)/work/sdc_$(1).log
	$$(call no_unmatched_constraints,$(VIEWS_OUT)/work/sdc_$(1).log)
endef

$(eval $(call views_sdc,func,$(SDC_FUNC)))
$(eval $(call views_sdc,shift,$(SDC_SHIFT)))

# Functional constraints without input drivers, for the timing models
# The model writer counts a clock port's driver into every arc, which would hide hold at the next level up.
# A part's file that sources the release constraints (fast's) is flattened first, so that their drivers are
# removed too. The clock periods file and the sign-off's sdc.tcl stay source lines, since they set no driver.
$(VIEWS_OUT)/work/frc_func_model.sdc: $(SDC_FUNC) $(SDC_GRADE)
	@mkdir -p $(@D)
	awk '/^source constraints\// && $$2 != "$(SDC_PERIOD)" { \
	    file = $$2; \
	    while ((status = (getline line < file)) > 0) print line; \
	    if (status < 0) { print "make: cannot read " file > "/dev/stderr"; exit 1 }; \
	    close(file); next } \
	  { print }' $< | grep -v "^set_driving_cell " > $@
	if grep -n "set_driving_cell" $@; then echo "make: a driver is left in $@"; rm -f $@; exit 1; fi
	if grep -v "^source $(SDC_PERIOD)$$" $@ | grep -n "^source constraints/"; then echo "make: $@ still sources another file"; rm -f $@; exit 1; fi

# One session a corner for its Liberty
$(VIEWS_OUT)/frc_%.lib: $(VIEWS_OUT)/work/frc_func_model.sdc $(VIEWS_OUT)/frc.spef flow/frc/views_timing.tcl
	@echo "make: Liberty at corner $*"
	VIEWS_CORNER=$* VIEWS_SPEF=$(VIEWS_OUT)/frc.spef VIEWS_SDC=$< VIEWS_LIBERTY=$@ \
	  $(VIEWS_RUN) flow/frc/views_timing.tcl > $(VIEWS_OUT)/work/liberty_$*.log 2>&1 || { tail -20 $(VIEWS_OUT)/work/liberty_$*.log; exit 1; }
	grep "^views:.*slack" $(VIEWS_OUT)/work/liberty_$*.log
	$(call no_unmatched_constraints,$(VIEWS_OUT)/work/liberty_$*.log)

# Listing of the views, their source and the tools
$(VIEWS_OUT)/manifest.txt: $(VIEWS_OUT)/work/pins.log $(VIEWS_FILES)
	{ echo "Hand-off views of frc, written by make views"; \
	  echo; \
	  echo "Database: $(VIEWS_DB). frc.gds and frc.v are copies of its own; the others are written from frc.odb."; \
	  $(if $(filter fast,$(VARIANT)),echo "Part: the speed grade fast with constraints $(SDC_FUNC) and $(SDC_SHIFT)";) \
	  $(if $(filter b0,$(VARIANT)),echo "Part: revision b0 with constraints $(SDC_FUNC) and $(SDC_SHIFT); RTL patches $(B0_PATCHES)";) \
	  $(if $(filter compact,$(VARIANT)),echo "Part: derivative compact with constraints $(SDC_FUNC) and $(SDC_SHIFT); RTL patches $(B0_PATCHES)";) \
	  echo "Commit: $$(git rev-parse HEAD)$$(git status --porcelain --untracked-files=no | grep -q . && echo ', with uncommitted changes')"; \
	  echo "Router: $$(laypnr --version)"; \
	  echo "GDS writer of the final stage: $$(klayout -v)"; \
	  echo "Extraction: $(PLATFORM_DIR)/rcx_patterns.rules, the kit's one rule set, for every corner"; \
	  echo; \
	  grep -h "^views: LEF" $(VIEWS_OUT)/work/layout.log; \
	  tail -1 $(VIEWS_OUT)/work/pins.log; \
	  for corner in $(VIEWS_CORNERS); do \
	    echo "Liberty $$corner from: $$(sed -n "s/^views: $$corner library //p" $(VIEWS_OUT)/work/liberty_$$corner.log | tr '\n' ' ')"; \
	    grep -h "^views:.*slack" $(VIEWS_OUT)/work/liberty_$$corner.log; \
	  done; \
	  echo; \
	  printf "%-16s %12s  %s\n" File Bytes SHA-256; \
	  for file in $(VIEWS_FILES); do \
	    printf "%-16s %12d  %s\n" $$(basename $$file) $$(stat -c %s $$file) $$(sha256sum $$file | cut -d' ' -f1); \
	  done; } > $@.tmp
	mv $@.tmp $@
	cat $@
