# Benches of the speed grade fast at its core period of 765 ps (included by the Makefile)

FAST_BENCH := build/fast-bench
FAST_BENCH_DESIGN ?= design-fast.json
FAST_TIE_OFF ?= $(FAST_BENCH)/tie-off
FAST_TIE_OFF_PATCHES := eco/clip_flag.patch

.PHONY: fast-bench fast-bench-tie-off

# Every run of design-fast.json on fast's RTL copy
fast-bench:
	$(MAKE) VARIANT=fast build/frc-fast/src/rtl/frc_pkg.sv
	BENCH_BUILD=$(FAST_BENCH)/bench BENCH_DESIGN=$(FAST_BENCH_DESIGN) sh tools/sim/bench.sh

# Copy the release RTL with the clip flag alone
# The tie rule awaits the customer's approval, so fast must also pass with TIE_KEEP_LAST off.
$(FAST_TIE_OFF)/src/rtl.sha: $(DESIGN_FILES) $(FAST_TIE_OFF_PATCHES) FORCE
	$(call stamp,$(DESIGN_FILES) $(FAST_TIE_OFF_PATCHES),)

$(FAST_TIE_OFF)/src/rtl/frc_pkg.sv: $(FAST_TIE_OFF)/src/rtl.sha
	rm -rf $(@D) && mkdir -p $(@D)
	cp $(DESIGN_FILES) $(@D)/
	for patch in $(FAST_TIE_OFF_PATCHES); do patch -p1 -d $(FAST_TIE_OFF)/src < $$patch || exit 1; done

# Write fast's design file for that copy, each run with the tie rule off
# The bench takes the rule from +tie_keep_last, which must match the package, so every run must name it as 0.
$(FAST_TIE_OFF)/design.json: $(FAST_BENCH_DESIGN) $(FAST_TIE_OFF)/src/rtl/frc_pkg.sv
	sed -e 's|"build/frc-fast/src/rtl/|"$(FAST_TIE_OFF)/src/rtl/|' -e 's/+tie_keep_last=1/+tie_keep_last=0/' $< > $@.tmp
	@runs=$$(grep -c '"+test=' $@.tmp); off=$$(grep -c '"+test=.*+tie_keep_last=0 +clip_flag=1' $@.tmp); \
	  echo "fast-bench: $$off of $$runs runs with the tie rule off and the clip flag on"; \
	  test "$$runs" -gt 0 && test "$$off" -eq "$$runs" && ! grep -q 'build/frc-fast' $@.tmp
	mv $@.tmp $@

# Every run of fast with the tie rule off, at 765 ps
fast-bench-tie-off: $(FAST_TIE_OFF)/design.json
	BENCH_BUILD=$(FAST_TIE_OFF)/bench BENCH_DESIGN=$< sh tools/sim/bench.sh
