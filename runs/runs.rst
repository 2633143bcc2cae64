Runs
====

Each row is one run of the flow on the full RTL as it stood then, timed at
the slow corner (SS, 0.63 V, 100 C) with 5% derates (10% on the macros),
the specification's uncertainty and ideal clocks. Hold, routing overflow and
DRC are not reached before the clock tree and routing. Area is the placed
design's cell and macro area from the timer's report.

============  =========  =========  ============  ===========  ===========  ========  ========  ======  ==========  ==========================
Run           RTL cells  Stage      clk_core WNS  clk_fab WNS  TNS          Hold      Overflow  DRC     Area (um2)  Record
============  =========  =========  ============  ===========  ===========  ========  ========  ======  ==========  ==========================
syn-1         82,573     synthesis  +1 ps est.    met est.     --           --        --        --      --          ``syn-1-cands.rst``
place-1       76,890     placement  +44.1 ps      +318.7 ps    0            --        --        --      --          first layout of the RTL
place-2       85,732     placement  +19.4 ps      +220.4 ps    0            --        --        --      30,029      IR in ``pdn-1-grid.rst``
place-3       82,573     placement  -189.9 ps     +288.2 ps    not kept     --        --        --      31,389      ``place-3-fax1.rst``
place-4       93,789     placement  +35.0 ps      +278.7 ps    0            --        --        --      32,746      ``pdn-1-grid.rst``
place-5       80,444     placement  -6.6 ps       +286.6 ps    -13.2 ps     --        --        --      30,908      two candidates a pass
place-6       80,780     placement  -54.8 ps      +296.3 ps    -1,057.7 ps  --        --        --      32,209      ``place-9-scan.rst``
place-7       81,954     placement  -137.0 ps     +314.9 ps    -4,345.8 ps  --        --        --      32,171      ``place-9-scan.rst``
place-8       80,690     placement  -1.2 ps       +267.7 ps    -1.2 ps      --        --        --      32,244      ``place-9-scan.rst``
place-9       80,848     placement  +24.5 ps      +297.7 ps    0            --        --        --      32,238      ``place-9-scan.rst``
place-10      80,848     placement  +30.2 ps      +248.4 ps    0            --        --        --      32,248      CI run, ``pdn-2-grid.rst``
route-3       --         routed     +15.2 ps      +232.2 ps    0            +10.4 ps  0         194     32,120      ``route-3-routed.rst``
route-4       80,848     routed     +45.4 ps      +256.3 ps    0            +10.5 ps  0         2       33,750      ``route-4-scan.rst``
full-1        80,848     routed     +25.0 ps      +257.1 ps    0            +10.8 ps  0         0       33,642      ``signoff-1.rst``
signoff-1     80,848     sign-off   +37.2 ps      met          0            +11.1 ps  --        75,769  33,642      ``signoff-1.rst``
full-3        80,848     routed     +35.8 ps      +244.8 ps    0            +10.7 ps  0         0       --          ``signoff-2-drc.rst``
so_2          80,848     sign-off   --            --           --           --        --        12      --          ``signoff-2-drc.rst``
full-5        82,775     routed     +29.6 ps      +225.4 ps    0            +10.9 ps  0         0       --          ``ir-4-south-macros.rst``
so_3          82,775     sign-off   --            --           --           --        --        17      --          ``ir-4-south-macros.rst``
so_4          82,775     sign-off   --            --           --           --        --        --      --          ``rtl-2-band-registers.rst``
full-6        81,845     routed     +26.0 ps      +217.1 ps    0            +10.1 ps  0         0       --          ``ir-4-south-macros.rst``
so_5          81,845     sign-off   --            --           --           --        --        --      --          ``ir-4-south-macros.rst``
full-7        81,845     routed     +26.5 ps      +217.5 ps    0            +10.1 ps  0         0       --          ``ir-4-south-macros.rst``
so_6          81,845     sign-off   --            --           --           --        --        16      --          ``ir-4-south-macros.rst``
full-8        81,845     routed     +26.0 ps      +217.1 ps    0            +10.1 ps  0         0       --          ``rtl-2-band-registers.rst``
signoff-2     81,826     sign-off   +30.3 ps      met          0            +9.9 ps   --        15      15,537      ``rtl-2-band-registers.rst``
full-9        83,571     routed     +13.6 ps      +277.6 ps    0            +12.2 ps  0         0       --          ``signoff-3.rst``
signoff-3     83,552     sign-off   +17.0 ps      met          0            +11.6 ps  --        20      15,697      ``signoff-3.rst``
a1-2          --         A1 routed  +13.5 ps      --           --           +12.1 ps  0         0       --          ``a1-trial.rst``
signoff-a1-1  --         sign-off   +17.0 ps      met          0            +11.6 ps  --        open    15,697      ``signoff-a1-1.rst``
v1            83,571     routed     +14.0 ps      +277.2 ps    0            +12.0 ps  0         0       --          ``v1-grid-cuts.rst``
so_rtl8       83,552     sign-off   --            --           --           --        --        --      --          ``rtl-2-band-registers.rst``
full-10       81,443     routed     +15.8 ps      +270.6 ps    0            +10.8 ps  0         0       --          ``full-11-compare-margin.rst``
so_rtl10      81,443     sign-off   --            --           --           --        --        --      --          ``rtl-2-band-registers.rst``
full-11       81,443     routed     +18.1 ps      +268.9 ps    0            +11.3 ps  0         0       --          ``full-11-compare-margin.rst``
full-12       81,443     routed     +18.1 ps      +268.9 ps    0            +11.3 ps  0         0       --          ``signoff-4.rst``
signoff-4     81,424     sign-off   +23.0 ps      met          0            +8.9 ps   --        0       15,715      ``signoff-4.rst``
signoff-a1-2  81,722     sign-off   +23.0 ps      met          0            +8.9 ps   --        0       15,715      ``signoff-4.rst``
fast-1        83,165     routed     +26.1 ps      +215.2 ps    0            +11.6 ps  0         0       --          ``fast-1-first-layout.rst``
so_fast_t1    83,165     sign-off   +30.6 ps      met          --           +8.1 ps   --        --      --          ``fast-1-first-layout.rst``
signoff-fast  83,146     sign-off   +30.6 ps      met          0            +8.1 ps   --        0       16,085      ``signoff-fast-1.rst``
signoff-5     81,424     sign-off   +23.0 ps      met          0            +8.9 ps   --        0       15,715      ``signoff-5.rst``
so-a1-3       81,722     sign-off   +23.0 ps      met          0            +8.9 ps   --        0       15,715      ``signoff-5.rst``
so-fast-2     83,146     sign-off   +30.6 ps      met          0            +8.1 ps   --        0       16,085      ``signoff-5.rst``
b0-1          79,407     routed     +19.9 ps      +268.2 ps    0            +9.5 ps   0         0       --          ``b0-1-first-layout.rst``
b0-loose      79,407     routed     +13.6 ps      +279.3 ps    0            +8.9 ps   0         0       --          ``b0-1-first-layout.rst``
b0-rvt        79,407     routed     +25.6 ps      +235.3 ps    0            +9.3 ps   0         0       --          ``b0-1-first-layout.rst``
b0-2          79,407     routed     +13.6 ps      +279.3 ps    0            +8.9 ps   0         0       --          ``signoff-b0-1.rst``
signoff-b0    79,388     sign-off   +22.4 ps      met          0            +9.2 ps   --        0       14,761      ``signoff-b0-1.rst``
signoff-6     81,424     sign-off   +23.0 ps      met          0            +8.9 ps   --        0       15,715      ``signoff-6.rst``
so-a1-4       81,722     sign-off   +23.0 ps      met          0            +8.9 ps   --        0       15,715      ``signoff-6.rst``
so-fast-3     83,146     sign-off   +30.6 ps      met          0            +8.1 ps   --        0       16,085      ``signoff-6.rst``
so-b0-2       79,388     sign-off   +22.4 ps      met          0            +9.2 ps   --        0       14,761      ``signoff-6.rst``
hold-1-b0     79,407     routed     +13.6 ps      +279.3 ps    0            +8.9 ps   0         0       --          ``hold-1-cause.rst``
hold-1-clone  79,407     routed     +23.9 ps      +273.7 ps    0            +9.2 ps   0         0       --          ``hold-1-cause.rst``
fp-columns    79,388     placement  +33.7 ps      --           0            --        none      --      --          ``compact-fp-1.rst``
fp-corners    79,388     placement  -68.3 ps      --           --           --        none      --      --          ``compact-fp-1.rst``
fp-south      79,388     placement  +16.4 ps      --           0            --        none      --      --          ``compact-fp-1.rst``
compact-1     79,388     routed     +19.1 ps      --           0            +7.8 ps   0         0       --          ``compact-1-first-layout.rst``
compact-3     79,388     routed     +24.7 ps      --           0            +7.8 ps   0         0       --          ``compact-1-first-layout.rst``
compact-4     79,388     routed     +30.1 ps      --           0            +8.4 ps   0         0       --          ``compact-1-first-layout.rst``
compact-5     79,388     routed     +5.8 ps       --           0            +6.9 ps   0         0       --          ``compact-1-first-layout.rst``
compact-6     79,388     routed     +14.0 ps      --           0            +6.4 ps   0         0       --          ``compact-1-first-layout.rst``
signoff-cmp   79,388     sign-off   +20.1 ps      met          0            +9.6 ps   --        0       14,222      ``signoff-compact-1.rst``
full-13       81,584     routed     +7.3 ps       +270.5 ps    0            +11.1 ps  0         0       --          ``mend-1.rst``
signoff-8     81,584     sign-off   +5.8 ps       met          0            +11.5 ps  --        0       15,764      ``mend-1.rst``
so-a1-6       82,134     sign-off   +5.8 ps       met          0            +11.5 ps  --        0       15,764      ``mend-1.rst``
fast-2        83,003     routed     +21.9 ps      +245.9 ps    0            +10.9 ps  0         0       --          ``mend-1.rst``
b0-3          79,585     routed     +32.6 ps      +268.6 ps    0            +9.8 ps   0         0       --          ``mend-1.rst``
so-b0-4       79,585     sign-off   +39.5 ps      met          0            +9.6 ps   --        0       14,851      ``mend-1.rst``
compact-7     79,585     routed     +18.1 ps      +273.3 ps    0            +10.0 ps  0         0       --          ``mend-1.rst``
so-cmp-3      79,585     sign-off   +24.7 ps      met          0            +9.2 ps   --        0       14,401      ``mend-1.rst``
so-fast-5     83,003     sign-off   +26.0 ps      met          0            +10.0 ps  --        0       16,054      ``mend-1.rst``
============  =========  =========  ============  ===========  ===========  ========  ========  ======  ==========  ==========================

Rows ``fast-1`` onwards are the speed grade ``fast`` at 765 ps, built with
``make VARIANT=fast`` into ``build/frc-fast``. ``so_fast_t1`` is the
command's timing, power, ir and frozen checks on ``fast-1`` (``--only``);
``signoff-fast`` is the whole run ``signoff-fast-1`` on it, recorded.
``signoff-5``, ``so-a1-3`` (``signoff-a1-3``) and ``so-fast-2``
(``signoff-fast-2``) are release 1.1's release run of A0, A1 and fast, each
with ``--release``, in a fresh clone of 661e31d.

Rows ``b0-1`` onwards are revision B0 at 841.75 ps, built with ``make
VARIANT=b0`` into ``build/frc-b0``; the routed rows give the flow's
figures after the eco stage. ``b0-loose`` and ``b0-rvt`` are tree trials
on b0-1's placement; ``b0-2`` repeats ``b0-loose`` with the committed
settings, and ``signoff-b0`` is the whole run ``signoff-b0-1`` on it,
recorded. ``signoff-6``, ``so-a1-4`` (``signoff-a1-4``), ``so-fast-3``
(``signoff-fast-3``) and ``so-b0-2`` (``signoff-b0-2``) are release 1.2's
release run, each with ``--release``, in a fresh clone at 290714c. ``hold-1-b0``
repeats b0-2's cts, route and eco stages on b0-1's placement at 4 threads,
with 7,117 hold buffers as b0-2; ``hold-1-clone`` is the same with the
tree builder's gate copies and 25 ps of skew (6,521 hold buffers), a trial
that was not taken.

Rows ``fp-columns`` onwards are derivative compact at 841.75 ps, built with
``make VARIANT=compact`` into ``build/frc-compact`` (the floorplan study in
folders of its own). The ``fp-`` rows are the study's second round at
placement (``make groute``; overflow: no edge over its full capacity). The
routed rows give the flow's figures on the extracted route; ``signoff-cmp``
is the whole run ``signoff-compact-1`` on ``compact-6``, recorded.

Rows ``full-13`` onwards are the layouts of the mended RTL (commit
58c9f4b), each part laid out again from its RTL into its build folder, and
their recorded whole sign-offs (``runs/mend-1.rst``): ``so-a1-6`` is
``signoff-a1-6`` on A1 made from ``full-13``, ``so-b0-4`` is
``signoff-b0-4``, ``so-cmp-3`` is ``signoff-compact-3`` and ``so-fast-5``
is ``signoff-fast-5``.

Rows ``route-3`` onwards are routed and timed with extracted wires at the
slow corner for setup and the fast corner for hold. ``full-1`` is the whole
flow at commit 997480b, and ``signoff-1`` the sign-off command's own figures
on it; its DRC count is the deck's, all in the power grid's via arrays but
six.

Runs ``place-1`` to ``place-4`` had three candidates a pass and
``place-5`` onwards two. From ``place-6`` on, every flip-flop is a scan
flip-flop, stitched into 18 chains, and 30 spare clusters stand in the
rows. ``place-7`` and ``place-8`` each tried one of the two fixes of
``place-9``: a late derate of 1.10 in synthesis, and a register on the
band's repair port.

``place-10`` is ``place-9``'s netlist on the rebuilt power grid of
``pdn-2-grid.rst``, placed by a full CI run
(``CI=true HOME=$(mktemp -d) bash .ci/run``). That run passed every step
in 23.4 minutes of wall time on the shared machine: tests 5.7, sign-off
lock, design, bench and mutants 6.1 (mutants 362 s, 4 survivors), flow
through placement 0.7, equivalence 1.1, early sign-off 6.3, layout checks
0.9 and layout cases 2.8 minutes. Its layout check passed every target,
with SLVT at 5.3% of 87,582 cells.

Checks on ``place-9``:

- Layout check (``make check``): every check passes. Starting utilization
  52.0%, 54.9% after placement; keep-out empty; 424 pins on their sides;
  19 macros in N or FN; 18 chains holding all 15,999 flip-flops, 941 to 942
  on ``clk_core`` and 471 on ``clk_fab``; 30 spare clusters, worst row point
  35.8 um from one, 1.3 um from the compare registers, 0.51% of the cell
  area; SLVT 5.7% of 87,398 cells.
- Floorplan check (also ``make check``): PASS (core 295.596 x 197.100 um,
  ratio 1.500, keep-out blocked on M1 to M7, luma row in two frame groups,
  supply straps on M1, M8 and M9).
- Layout check cases (``make layout-cases``): 15 passed, 0 failed.
- Scan flush (``make scan-flush``): 18 of 18 chains pass; with the first
  scan input tied low, chain 1 fails and the other 17 pass.
- Equivalence of the placed netlist with the RTL (``make equivalence``):
  EQUIVALENT, with ``scan_en`` at 0 and ``scan_out`` removed from both
  sides.
- Early sign-off (``--early`` on the placed DEF, with the chains
  stitched): lock, placement (taps), exceptions, constrained (19 of 19) and
  sdc (21 of 21) pass in both modes, SIGNOFF PARTIAL, in 6.3 minutes.
- Top-level bench: 12 of 12 runs pass, 74 cycles a block in the workload.
