Synthesis: candidates per pass
==============================

The first syntheses of the full RTL were run at both values of
``CANDS_PER_PASS`` that the plan allows under 76 cycles a block, 3 and 4,
to choose the one whose cell count is nearest 50,000.

Commands::

  make synth CANDS_PER_PASS=3 BUILD=build/flow/cands3
  make synth CANDS_PER_PASS=4 BUILD=build/flow/cands4

Both ran on the same RTL, with the slow-corner libraries in three
thresholds and the functional constraints. The figures are synthesis's own
(note FLOW-040); the area includes the macros' Liberty area.

================  ========  =========  ===========  =================
CANDS_PER_PASS    Cells     Registers  Area (um2)   Slack by estimate
================  ========  =========  ===========  =================
3                 82,573    17,232     30,280.3     +1 ps
4                 92,903    18,663     31,749.6     +3 ps
================  ========  =========  ===========  =================

An earlier pair, on the RTL as it stood about 15 minutes before, gave
76,890 cells at 3 and 81,299 at 4.

Both lie above 50,000, so 3 is the nearer, and it stays the package's
value provided the bench measures at most 76 cycles a block at 3. Both lie
below the locked ceiling of 100,000 cells. The count is reported, not
chased.

Not checked here: the cycles per block at 4, which only the bench can give.
