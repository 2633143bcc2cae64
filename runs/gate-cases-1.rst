Equivalence with clock gates in the RTL: gate-cases-1
=====================================================

Revision B0 places the kit's clock gate in the RTL: ICGx2 behind
``rtl/frc_clock_gate.sv``, on the macro clock pins and at unit roots.
Synthesis adds gates of its own (ICGx1) on load enables. Plan 11 asks that
eqcheck, with clock gates taken as enables, and the command's RTL
comparison first run on B0's first synthesis, since neither has seen a gate
on a macro clock pin. Run ``gate-cases-1`` sets up that proof and runs it
on a small case and on A0's synthesis. B0's synthesis did not exist at
commit 7374d0c, so it was not run on it.

1. How eqcheck takes a clock gate
---------------------------------

From ``eqcheck --help``:

- ``clock_gates: as_cells | as_enables``. The first is the default. Under
  ``as_enables`` "a library clock gate may stand for an enable": a
  flip-flop behind a gate loads on an edge where the gate's enable is high.
  The key is marked as one that lets something off, and the pass line
  names it.
- ``make equivalence`` (``tools/flow.mk``) and ``tools/a1_equivalence.sh``
  already set ``clock_gates: as_enables``, since synthesis turns enables
  into ICGx1 cells.

What eqcheck needs for a gate in the RTL, seen on the case (section 3):

- eqcheck needs the gate as a library cell in the reference from ``gatesyn ref``.
  ICGx2_ASAP7_75t_R is in the kit's sequential Liberty
  (``asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib``,
  ``clock_gating_integrated_cell : latch_posedge_precontrol``). With that
  file among the ``--lib`` files, the reference holds
  ``ICGx2_ASAP7_75t_R \u_ram_gate.u_cell`` as a cell instance. The tie of
  its test enable (``frc_tie``) stays a TIELOx1 cell.
- Without the sequential Liberty, ``gatesyn ref`` refuses the RTL: "SV-001
  there is no module ... 'ICGx2_ASAP7_75t_R'".
- Given the behavioural model ``rtl/models/ICGx2_ASAP7_75t_R.sv`` as well,
  ``gatesyn ref`` warns SV-003 ("the library has a cell
  'ICGx2_ASAP7_75t_R', which takes the place of this text") and writes the
  cell. The model is for simulation only.
- Where the netlist joins the gates' test enables to ``scan_en`` (after the
  scan step), the job holds ``constants: {scan_en: 0}``.

The flow's proof libraries (``SS_LIBS``: RVT, LVT and SLVT at SS, the three
macros last) hold the sequential Liberty, so ``make equivalence`` meets the
first point as it stands.

2. The script and the targets
-----------------------------

- ``tools/gate_equivalence.sh OUT TOP NETLIST STAGES|- RTL_FILE...`` writes
  the reference with the RTL's gates as cells, takes ``scan_out`` off a copy
  of the netlist and off the reference where the netlist has it, and runs
  eqcheck with the keys of ``make equivalence``: mode ``replace``, reset
  ``rst_n`` 0 for 6 cycles, ``golden_x: dont_care``, ``coarse_cells: true``,
  ``clock_gates: as_enables``, the synthesis' stages as hints, and
  ``control_rule: off`` with two clocks. It stops where the libraries hold
  no sequential Liberty. Only exit 0 with "EQUIVALENT" passes.
  ``PROOF_CLOCK_GATES=as_cells`` asks for the default key instead.
- ``make gate-cases``: the case of ``tests/cases/gates`` (section 3).
- ``make gate-equivalence``: a synthesis against the RTL copy it was built
  from. Defaults: ``GATE_SYNTH=$(BUILD)/synth``,
  ``GATE_RTL_DIR=$(BUILD)/src/rtl``, the files of ``design-b0.json`` where it
  exists, else those of ``design.json`` and ``rtl/frc_clock_gate.sv``, proof
  folder ``GATE_OUT=$(BUILD)/equivalence-gates``, ``GATE_THREADS``
  (``SYNTH_THREADS``, 4), ``GATE_SECONDS`` (3,600 s).

3. The case
-----------

``tests/cases/gates/gate_case.sv``, 2 clocks (``clk``, ``clk2``), 18
registers:

- A macro (the kit's ``fakeram7_64x28`` behind ``frc_ram_64x28``) on a
  clock from ``frc_clock_gate``. Its enable is ``rd_q | wr_q``; the gate's
  enable is the superset ``rd_q | wr_q | hold_q``, all register outputs.
- A unit of 9 registers behind ``frc_clock_gate``, open on the input valid,
  its stage valid or reset asserted. Its registers take a synchronous reset.
- A 4-bit register with a load enable, which synthesis may gate itself.
- One register on ``clk2``, so that the job is that of ``frc``: two clocks,
  the control rule off.

``gate_case.v`` is a hand-written netlist of it in the kit's cells, with the
two ICGx2 gates, an ICGx1 on the load enable, and the gates' test enables
tied low. Each sed script of the folder changes one line of it.

4. Commands and results
-----------------------

::

  make gate-cases

==========  =======================================================  ===========================  =====
Case        Netlist                                                  Verdict                      Time
==========  =======================================================  ===========================  =====
good        ``gate_case.v``                                          EQUIVALENT (exit 0)          2 s
scan        the gates' test enables on ``scan_en`` (``scan.sed``)    EQUIVALENT (exit 0)          2 s
drop_write  the macro gate's enable without ``wr_q``                 NOT-EQUIVALENT (exit 1):     2 s
            (``drop_write.sed``)                                     ``u_ram.u_macro.clk``
drop_valid  the unit gate's enable without the stage valid           NOT-EQUIVALENT (exit 1):     2 s
            (``drop_valid.sed``)                                     ``sum[2]``
drop_reset  the unit gate's enable without reset                       NOT-EQUIVALENT (exit 1):     2 s
            (``drop_reset.sed``)                                     ``sum[3]``
open_load   the load gate's enable tied high (``open_load.sed``)     NOT-EQUIVALENT (exit 1):     2 s
                                                                     ``held[2]``
synthesis   gatesyn with ``--clock-gating --clock-gate               EQUIVALENT (exit 0)          2 s
            ICGx1_ASAP7_75t_R``: 2 ICGx2 of the RTL kept, 2 ICGx1
            of its own; proved with its stages as hints
==========  =======================================================  ===========================  =====

The runner ended with "7 cases, 0 failed", in 19 s, with one thread a
proof. The pass line of ``good``: "mode replace, with registers free ...
constants: scan_en=0; the run starts from a reset, no tick of any clock
counted: rst_n=0; ... control_rule: off ...; clock_gates: as_enables (a
library clock gate may stand for the enable of its flip-flops); boxes,
compared at their pins alone: 1". In ``drop_write`` eqcheck names the
macro's clock pin as the point that differs and the gate's enable as the
suspect cell.

Also run by hand in the build folder, not in the target:

- Under ``clock_gates: as_cells`` the hand-written netlist and gatesyn's
  netlist are EQUIVALENT too, and ``drop_write`` is NOT-EQUIVALENT. The
  stricter default key held on this case.
- ``PROOF_LIBS`` without the sequential Liberty: the script stops with
  "PROOF_LIBS holds no sequential Liberty of the kit", exit 1.

On A0's synthesis, at full size::

  make gate-equivalence GATE_RTL_DIR=rtl GATE_SYNTH=/work/main/build/frc/synth GATE_OUT=build/gates-a0 GATE_THREADS=1

gave EQUIVALENT (exit 0) in 124 s on one thread, in 2.8 GB, with 0 gates
in the RTL and 19 macros compared at their pins. Its job file equals that
of ``make equivalence`` in the release clone (``frc/equivalence-place``)
but for the threads (1 against 4) and the time budget (3,600 s against
1,800 s).

5. The command for B0's first synthesis
---------------------------------------

With B0's RTL copy in ``build/frc-b0/src/rtl`` and its synthesis in
``build/frc-b0/synth`` (``frc.v`` and ``stages/``)::

  make gate-equivalence BUILD=build/frc-b0

or, once ``make VARIANT=b0`` exists, ``make VARIANT=b0 gate-equivalence``.
The proof runs in ``build/frc-b0/equivalence-gates``. Its first line gives
the count of RTL gates kept as cells: 22 macro gates and the unit gates.
``make VARIANT=b0 equivalence EQ_STAGE=synth`` runs the same keys through
the flow's own target, where B0's ``$(RTL)`` lists the clock-gate wrapper.

6. What the command's RTL comparison needs, from its help text
---------------------------------------------------------------

From ``signoff help logic`` (section "equiv, rtl") and ``signoff help
function``:

- No key for the gates themselves. The rtl check compares the final
  netlist with the RTL register by register, and among what "most designs
  need no setting" for are "clock gates (proved as enables)".
- Its items include "clocks (source and edge)" and "macros (their
  inputs)". A macro's clock pin is behind the same gate in the RTL and the
  netlist, so its clock's source is the gate.
- ``[[inserted]]`` with ``hold = { scan_en = 0 }`` and ``stage =
  "layout"``: "Scan, test points or isolation that the RTL lacks are
  compared in functional mode". The scan step moves every gate's test
  enable to ``scan_en``, which the RTL lacks. ``signoff/frc.toml`` has this
  entry; ``frc-b0.toml`` needs it too.
- ``[[retimed]]`` only "where synthesis moved registers"; what those
  registers feed then "rests on the random runs". Gating moves no register.
  So gated clocks need no ``[[retimed]]`` entry of their own.
- A point that the proof leaves undecided rests on 64 random runs of 20,000
  cycles, with a note. In the equiv check it fails.
- "Not judged: glitches". A glitch on a gated clock is judged neither there
  nor by eqcheck with ``control_rule: off``.
- Mutants: a mutant that changes no output is replaced by a proof
  ("latches and instances cut out, clock gates aside"). One that shows only
  when a clock gate's test pin rises, where ``[[inserted]]`` holds that
  input at 0, is set aside.
- Crossings: "Gated and generated clocks belong to their master".

7. What was not run
-------------------

- No proof on B0's synthesis: at commit 7374d0c no RTL reads the three
  power switches, and ``build/frc-b0`` does not exist in this tree.
- The command's rtl check was not run; section 6 is from its help alone.
