# Benches of revision b0 on patched copies of the RTL (tools/sim/b0_switch_bench.sh)
# Each copy has A1's two patches (unless named otherwise) and some of b0's three power switches; the runs are
# design-a1.json's twelve at 841.75 ps, the locked bench of release 1.0.

B0_BENCH := build/b0-bench
B0_SWITCHES := eco/b0_macro_gate.patch eco/b0_unit_gate.patch eco/b0_hold_data.patch
SWITCH_BENCH := sh tools/sim/b0_switch_bench.sh
MACRO_GATE_CHECK := tests/macro_gate/frc_macro_gate_check.sv
UNIT_GATE_CHECK := tests/unit_gate/frc_unit_gate_check.sv
GATE_SHARE := tests/power/frc_gate_share.sv

.PHONY: b0-switch-bench b0-bench-tie-off b0-gate-cases b0-gate-share b0-unit-gate-cases

# Each switch on and off, then all three on and off: every run passes and prints the same lines
# The gate checks are bound in where their switch is on; the sign-off's bench may not reach inside the design.
b0-switch-bench:
	$(SWITCH_BENCH) -o $(B0_BENCH)/switch-macro -t $(MACRO_GATE_CHECK) eco/b0_macro_gate.patch
	$(SWITCH_BENCH) -o $(B0_BENCH)/switch-unit -t $(UNIT_GATE_CHECK) eco/b0_unit_gate.patch
	$(SWITCH_BENCH) -o $(B0_BENCH)/switch-hold eco/b0_hold_data.patch
	$(SWITCH_BENCH) -o $(B0_BENCH)/switch-all -t $(MACRO_GATE_CHECK) -t $(UNIT_GATE_CHECK) $(B0_SWITCHES)

# The tie rule awaits the customer's approval, so b0 must also pass with TIE_KEEP_LAST off and CLIP_FLAG on
b0-bench-tie-off:
	$(SWITCH_BENCH) -s -T -o $(B0_BENCH)/tie-off -a eco/clip_flag.patch -t $(MACRO_GATE_CHECK) -t $(UNIT_GATE_CHECK) \
	  $(B0_SWITCHES)

# Broken gate enables must fail: a macro gate without one term fails its gate check, and a SAD lane gate without
# the lane's output valid and a compensator gate without its output queue each fail the bench
b0-gate-cases:
	MACRO_GATE_CASES=$(B0_BENCH)/macro-gate-cases sh tests/macro_gate/cases.sh
	@for case in sad_out_term mc_queue_term; do \
	  echo "b0-gate-cases: $$case, tests/cases/gates/$$case.patch on eco/b0_unit_gate.patch, workload run"; \
	  if $(SWITCH_BENCH) -s -o $(B0_BENCH)/unit-gate-cases/$$case -r workload eco/b0_unit_gate.patch \
	       tests/cases/gates/$$case.patch > $(B0_BENCH)/unit-gate-cases-$$case.log 2>&1; then \
	    echo "b0-gate-cases: FAIL, the bench passed with $$case"; exit 1; fi; \
	  grep -q -E "FAIL|Error|error" $(B0_BENCH)/unit-gate-cases/$$case/on/bench/verilator/run1.log || \
	    { echo "b0-gate-cases: FAIL, $$case failed without a bench error"; exit 1; }; \
	  grep -m 2 -E "FAIL|Error|error" $(B0_BENCH)/unit-gate-cases/$$case/on/bench/verilator/run1.log; \
	done
	@echo "b0-gate-cases: PASS, each broken gate enable fails"

# The unit gate check: b0's RTL passes every run, and the compensator's gate stuck open (mutant 17 of the sign-off),
# the SAD lane gates forced open and a copy of the check without one of the packer's terms each fail on its FAIL line
b0-unit-gate-cases:
	UNIT_GATE_CASES=$(B0_BENCH)/unit-gate-cases sh tests/unit_gate/cases.sh

# Open share of every clock gate of the RTL on the workload run, against A0's port duties for the macro gates
B0_A0_ACTIVITY ?= build/signoff/frc-a0/activity/activity.tcl
b0-gate-share:
	$(SWITCH_BENCH) -s -o $(B0_BENCH)/share -r workload -t $(MACRO_GATE_CHECK) -t $(GATE_SHARE) $(B0_SWITCHES)
	grep -h "^GATE" $(B0_BENCH)/share/on/bench/verilator/run1.log
	python3 scripts/macro_gate_share.py $(B0_BENCH)/share/on/bench/verilator/run1.log $(B0_A0_ACTIVITY)
