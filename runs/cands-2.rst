Choice of candidates per pass
=============================

The plan sets ``CANDS_PER_PASS`` after the first synthesis: among the values
whose measured steady state is at most 76 cycles a block, the one whose cell
count is nearest 50,000. The plan expected two candidates a pass to take
about 90 cycles. The repair engine scores the three refinements from one
shared window, so the chain is shorter than the plan's estimate, and the
bench was run at all three values.

Cycles per block are the bench's ``FIGURE cycles_per_block`` from its
workload run (256x64, 200 ns read latency) and its stress run (400 ns,
random R gaps), on the RTL of commit 77a1f71 with the package value
changed in a copy. Cells are synthesis's own count (note FLOW-040).

==============  ========  ========  ===========  =============================
CANDS_PER_PASS  Workload  Stress    Cells        Synthesis run
==============  ========  ========  ===========  =============================
2               73        73        71,139       ``make synth CANDS_PER_PASS=2``
3               68        68        82,573       ``runs/syn-1-cands.rst``
4               68        not run   92,903       ``runs/syn-1-cands.rst``
==============  ========  ========  ===========  =============================

All three meet 76 cycles. Two is the nearest to 50,000 cells, so the package
now holds 2. Four gains no cycles over three, since the compensator and the
fill then set the pace.

The counts come from syntheses a few minutes apart on slightly different
RTL and settings (the run at 2 did not yet bar the FAx1 cell), so they rank
the values but are not the final size. The final count stands in the
placement record.
