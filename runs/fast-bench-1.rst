Bench of the speed grade fast at 765 ps: fast-bench-1
=====================================================

The speed grade fast is judged by the bench of release 1.0 (``tb/``, locked)
on its own RTL copy, the release RTL with ``eco/tie_rule.patch`` and
``eco/clip_flag.patch`` in ``build/frc-fast/src/rtl/``. ``design-fast.json``
names that copy, ``clk_core`` at 0.765 ns, ``clk_fab`` at 1.0 ns,
``constraints/frc_fast_func.sdc``, and the twelve runs of
``design-a1.json``, each with ``+period_ns=0.765``. Everything else is as
in ``design-a1.json``.

The bench takes the core period from ``+period_ns`` (0.84175 ns when it is
absent). ``tools/sim/bench.sh`` and the sign-off's bench check each add
``+period_ns`` of the design file's first clock after the run's own
plusargs. The bench reads the first match, so every run below ran at the
period that its own plusargs name.

1. Sign-off groups lock, design and bench
-----------------------------------------

::

  signoff validate signoff/frc-fast.toml
  The keys, types and limits are valid. No check was run.

  signoff lock
  pass files: 0 of 8 locked files are missing or changed
  pass pending: 0 pending rows are not on the locked list
  LOCK PASS

  signoff run signoff/frc-fast.toml --only lock,design,bench --out build/fast-bench/so_bench -j 4
  PASS  lock         3 of 3 items passed, 0 s
  PASS  design       14 of 14 items passed, 19 s
  PASS  bench        16 of 16 items passed, 46 s
  figures: bench_cycles_per_block=74
  SIGNOFF PARTIAL frc-fast (not signed off): 3 passed

The lock check's item ``limits`` passes: ``signoff/frc-fast.toml``
includes the locked ``signoff/frc-fast.limits.toml``. The bench check's
clock item reads ``period_ns is 0.765; the runs applied 0.766 ns``. The
bench's time precision is 1 ps, so each half period of 382.5 ps runs as
383 ps. By the same rounding the release period of 841.75 ps runs as
842 ps.

2. Runs at 765 ps
-----------------

Three builds of the bench ran every run. ``so_bench`` is the sign-off run
above. ``bench`` is the bench script on ``design-fast.json``, the second
line of ``make fast-bench``::

  BENCH_BUILD=build/fast-bench/bench BENCH_DESIGN=design-fast.json sh tools/sim/bench.sh

Its first line, ``make VARIANT=fast build/frc-fast/src/rtl/frc_pkg.sv``,
was not run, because the copy was current: its stamp equals the hash of
the release RTL and both patches. ``tie-off`` is ``make
fast-bench-tie-off``. It copies the release RTL with
``eco/clip_flag.patch`` alone into ``build/fast-bench/tie-off/src/rtl/``.
It then writes ``build/fast-bench/tie-off/design.json`` from
``design-fast.json`` with that copy and ``+tie_keep_last=0`` in every run,
and runs the bench script on it::

  fast-bench: 12 of 12 runs with the tie rule off and the clip flag on

=======================================  ========  =====  =======  ==============
Run (plusargs before the switches)       so_bench  bench  tie-off  Cycles a block
=======================================  ========  =====  =======  ==============
``+test=workload``                       PASS      PASS   PASS     74 (73.26)
``+test=stress +seed=3``                 PASS      PASS   PASS     74 (73.26)
``+test=case +case=phases +seed=4``      PASS      PASS   PASS     --
``+test=case +case=reach,band +seed=5``  PASS      PASS   PASS     --
``+test=case +case=regs,clip +seed=6``   PASS      PASS   PASS     --
``+test=case +case=tie,narrow +seed=7``  PASS      PASS   PASS     --
``+test=replies +seed=9``                PASS      PASS   PASS     --
``+test=rresp +seed=10``                 PASS      PASS   PASS     --
``+test=quiesce +seed=11``               PASS      PASS   PASS     --
``+test=quiesce_reset +seed=12``         PASS      PASS   PASS     --
``+test=reset +case=tie +seed=13``       PASS      PASS   PASS     --
``+test=reset +case=clip +seed=14``      PASS      PASS   PASS     --
=======================================  ========  =====  =======  ==============

Only the workload and the stress run print ``FIGURE cycles_per_block``.
The figure in parentheses is the bench's mean over blocks 64 to 255. The
limit is 80 cycles a block. Release 1.0 gave 74 at 841.75 ps. The three
builds and both states of the tie rule give the same figures::

  bench: cycles_per_block 73.26 over blocks 64 to 255
  FIGURE cycles_per_block 74
  bench: 272 words taken, 1169 bursts, 6144 beats, 256 blocks, 1 frame ends, 2 replies

The tie-off runs are seen to depend on the rule. The case ``tie,narrow``
failed on the tie rule's RTL with ``+tie_keep_last=0``, and on the tie-off
RTL with ``+tie_keep_last=1``, each at the first word of block 1::

  ERROR: pix at 979.3 ns: word 8 (block 1, row 0) is 10795e5795e567d9f67d9f67d9f67d9f, expected 1079de779de7685a1685a1685a1685a1

The check in the recipe of the tie-off design file failed as it should on
a copy of ``design-fast.json`` whose workload run had no
``+tie_keep_last``::

  fast-bench: 11 of 12 runs with the tie rule off and the clip flag on
  make: *** [tools/fast_bench.mk:29: build/fast-bench/guard-case/design.json] Error 1

3. Stress run at 400 ns read latency
------------------------------------

The workload runs ``test_workload(200, 0, 0)`` and the stress run
``test_workload(400, 25, 1)`` (``tb/frc_tb.sv``). The first argument is
the read latency in ``clk_fab`` cycles of 1.0 ns, counted by the memory
model from the accepted address to the first beat. The second is the
share of cycles in which the R channel offers no beat. With the third set,
the stress run fails above 80 cycles a block. The bench has no plusarg for
the latency.

The bench prints the cycles a block and the totals of bursts, beats and
blocks. It prints no reads in flight at 400 ns. The steady demand below
follows from those figures by Little's law: beats a block (6144 / 256 =
24.0) over the time of a block (73.26 cycles times the period), times
400 ns. Bursts outstanding take 6144 / 1169 = 5.26 beats a burst.

For comparison, ``design-a1.json``'s runs ran on a copy of A1's RTL
(``build/fast-bench/a1-both/rtl/``, the release RTL with both patches,
equal file for file to fast's copy). They used a design file written from
``design-a1.json`` with that folder, with all twelve runs passing::

  sed 's|"build/a1/both/rtl/|"build/fast-bench/a1-both/rtl/|' design-a1.json > build/fast-bench/a1-both/design-a1.json
  BENCH_BUILD=build/fast-bench/a1-both/bench BENCH_DESIGN=build/fast-bench/a1-both/design-a1.json sh tools/sim/bench.sh

=====================================================  ===============  ===============
Figure                                                 765 ps           841.75 ps (A1)
=====================================================  ===============  ===============
Cycles a block, workload at 200 ns                     73.26            73.26
Cycles a block, stress at 400 ns with 25% R gaps       73.26            73.26
Time of a block at 73.26 cycles                        56.04 ns         61.67 ns
Beat rate at 73.26 cycles                              0.428 beats/ns   0.389 beats/ns
Beats in flight at 400 ns, at 73.26 cycles             171              156
Bursts outstanding at 400 ns, at 73.26 cycles          32.6             29.6
Beats in flight at 400 ns, at 80 cycles                157              143
Bursts outstanding at 400 ns, at 80 cycles             29.8             27.1
Stress run, reset release to end of case               16,584.8 ns      17,977.5 ns
Mean beats in flight over that time                    148              137
Beats outstanding in the reset run (200 ns, 20% gaps)  191              191
=====================================================  ===============  ===============

The last row is the one count of beats in flight that the bench prints
(``bench: reset at 4821.1 ns with 191 beats outstanding, 40 blocks out``),
at the moment the reset run picks.

The bench's picture is one stripe of 256 x 64 pixels, so each line is
fetched once and a block needs 24.0 beats. In a 3840-pixel picture each
stripe also fetches 32 columns of each neighbour, and the specification's
30.2 beats a block (Speed grade fast) applies. That figure is not
measured by this bench. At 73.26 cycles and 765 ps it gives 0.539
beats/ns and 216 beats in flight at 400 ns (est.).

4. Band space
-------------

The fetch issues a chunk's bursts once the band has room for them.
Chunk k of block row r (4 band words, 6 beats a line) waits until the
compensator has passed block column ``min(6k + 5, last)`` of row r - 1
(``frc_fetch.sv``, ``free_col``). The packer queues 4 segments
(``frc_band_pack.sv``, ``DEPTH``), so at most 5 chunks have bursts
outstanding: 720 beats in a block row after the first. The master itself
has no limit on the bursts in flight (``frc_axi.sv``).

At 765 ps the band space does not limit the reads in flight at 400 ns. The
stress run gives the workload's 73.26 cycles a block, with twice the
latency and 25% R gaps. The same holds at 841.75 ps. So no latency figure
that holds 80 cycles is needed for fast. The locked bench cannot measure
one either, having no latency plusarg. No run at another latency was made.

5. CI step
----------

``.ci/run`` runs, after the bench at A1::

  make VARIANT=fast build/frc-fast/src/rtl/frc_pkg.sv
  signoff run signoff/frc-fast.toml --only design,bench -j 12

The step was timed at 4 jobs. The RTL copy is the same recipe into
another build folder
(``make VARIANT=fast BUILD=build/fast-bench/ci-rtl ...``, equal file for
file to ``build/frc-fast/src/rtl/``). The sign-off run went to its own
folder::

  0.26 s   make VARIANT=fast BUILD=build/fast-bench/ci-rtl build/fast-bench/ci-rtl/src/rtl/frc_pkg.sv
  39.0 s   signoff run signoff/frc-fast.toml --only design,bench --out build/fast-bench/so_ci -j 4
           PASS  design       14 of 14 items passed, 15 s
           PASS  bench        16 of 16 items passed, 37 s
  47.1 s   the same, again, beside other runs on the machine
           PASS  design       14 of 14 items passed, 20 s
           PASS  bench        16 of 16 items passed, 44 s

The two checks run side by side, and the bench check builds the bench
once and runs its twelve runs in 1.2 s or less each. The step adds 40 to
48 s to CI.

6. Frozen outline and pins
--------------------------

``signoff/frc-fast.toml`` holds the drop-in with a ``[frozen]`` table that
starts from A0's routed DEF and keeps ``outline``, ``pins`` and
``pin_order``. The command accepts it on a new layout. ``signoff
validate`` passes, and the check ran on fast's placed DEF of 12:53 (SHA-256
c57cbfac...e898)::

  signoff run signoff/frc-fast.toml --only frozen -D layout=build/frc-fast/place/frc.def --out build/fast-bench/so_frozen -j 2
  PASS  frozen       3 of 3 items passed, 147 s

Each item reads ``0 changes``. The check's own list of A0's pins
(``so_frozen/frozen/start.txt``) holds the 424 signal pins, and not
``VDD`` or ``VSS``. The check's other figures describe a new
layout (8,400 cells added, 12,966 removed, 81,913 moved), and the
configuration sets no goal on them.

7. Open
-------

- The frozen check on the routed fast (``build/frc-fast/final/frc.def``)
  waits for that layout.
- Coverage, mutants and gate-level simulation of fast were not run.
- The bench's picture is one stripe. The stripe prefill and a fetch of 30.2
  beats a block at 400 ns are not run. The figures for a 3840-pixel
  picture in section 3 are estimates.
- The reads in flight above are the steady demand derived from the
  bench's totals, not a count of the peak. The bench prints one count,
  191 beats at 200 ns in the reset run.
- The bench's core clock is 766 ps (1 ps precision), not 765 ps.
