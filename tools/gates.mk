# Equivalence where the RTL itself holds clock gates (tools/gate_equivalence.sh)
# eqcheck takes each library clock gate as the enable of the flip-flops behind it (clock_gates: as_enables).
# The reference keeps the RTL's gates as the kit's cells: SS_LIBS holds the kit's sequential Liberty.

.PHONY: gate-cases gate-equivalence

# The small case of tests/cases/gates: EQUIVALENT twice, then NOT EQUIVALENT on four broken netlists
gate-cases:
	PROOF_LIBS="$(SS_LIBS)" sh tests/cases/gates/run.sh $(BUILD)/cases/gates

# A netlist against the RTL copy that it was synthesized from, with the synthesis' stages as hints
# By default the synthesis of $(BUILD) against $(BUILD)/src/rtl, with the files of design-b0.json where it exists,
# else those of design.json and the clock-gate wrapper. The proof runs in $(GATE_OUT).
GATE_DESIGN ?= $(firstword $(wildcard design-b0.json) design.json)
GATE_FILES ?= $(shell python3 -c 'import json, sys; files = json.load(open(sys.argv[1]))["files"]; \
  files += [] if any(f.endswith("/frc_clock_gate.sv") for f in files) else ["rtl/frc_clock_gate.sv"]; print(" ".join(files))' $(GATE_DESIGN))
GATE_RTL_DIR ?= $(BUILD)/src/rtl
GATE_SYNTH ?= $(BUILD)/synth
GATE_OUT ?= $(BUILD)/equivalence-gates
GATE_THREADS ?= $(SYNTH_THREADS)
GATE_SECONDS ?= 3600

gate-equivalence:
	PROOF_LIBS="$(SS_LIBS)" PROOF_THREADS=$(GATE_THREADS) PROOF_SECONDS=$(GATE_SECONDS) \
	  bash tools/gate_equivalence.sh $(GATE_OUT) frc $(GATE_SYNTH)/frc.v $(GATE_SYNTH)/stages \
	  $(addprefix $(GATE_RTL_DIR)/,$(notdir $(GATE_FILES)))
