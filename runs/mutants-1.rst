Mutants: three survivors killed, four left
==========================================

The sign-off's mutants check (``signoff run signoff/frc.toml --only mutants``)
draws 30 mutants over all modules and 20 more in control logic. On the RTL
of commit 0efd714 it passed its bars with seven survivors. The bench was
strengthened, not the design, and the same draw was run again.

==================  ============  ============  ==========================
Run                 All modules   Control       Survivors
==================  ============  ============  ==========================
before (so_mut0)    26 of 30      17 of 20      18, 19, 21, 30, 95, 105, 106
after (so_mut1)     29 of 30      17 of 20      30, 95, 105, 106
==================  ============  ============  ==========================

Killed by new stimulus:

- 18, a bit of the band read-out span, and 21, a constant of the band's line
  ring: the new ``band`` case wraps the ring past its last line and puts the
  right picture edge inside a band word, so border replay reaches the next
  word.
- 19, the reset of the quiesce crossing's state: the quiesce runs now write
  quiesce again with ``clk_fab`` slowed to 20 ns, and the status read behind
  it must read not idle.

Left, with the reason each survives:

- 30 (``frc_band_locate.sv`` line 42): the mutated compare lies on a path
  whose operand is always at least 30 in luma and 15 in chroma, so band
  group 0 or 1 is never reached there. No legal input shows it.
- 95 (``frc_rep.sv``, reset of ``beat_valid``) and 106 (``frc_sad.sv``,
  reset of ``s3_valid``): each lost reset sits on a pipeline stage whose
  input is itself reset, so a reset of three core cycles clears it by
  shifting. The interface requires at least four cycles of the slower
  clock, so only an illegal reset shows these.
- 105 (``frc_rep.sv``, the hold on ``pick_index == CAND_L``): it changes only
  the read schedule. The workload goes from 72.29 to 73.26 cycles a block,
  within the 76 target and the 80 limit, and the loop assertion never
  fired under AXI gaps up to 80%, latencies of 20 to 400 ns and pixel
  stalls. A bound on the bench's own figure would catch it, but that holds
  the design to a measured figure, not to the specification, so it was not
  added.

Not rerun: the mutants on the later RTL that moves the band's repair
request by one register stage.
