.. ----------------------------------------------------------------------------
.. rounds-e12.rst: ECO rounds on trial E12's final database, and the
.. clean-checkout make of the base
.. ----------------------------------------------------------------------------

==========================================================
ECO rounds on E12, and the base rebuilt by make
==========================================================

This record covers the runs of 26 December: the base rebuilt by
``make signoff`` from a clean clone of commit 691c2d4 (run M1), trial E13
(the flow's whole ECO chain at one commit on run R8's route), and ECO round
trials RT4 and RT5 at 8.333 ns on trial E12's final database, the base that
passes a full sign-off run (``signoff-e12.rst``). Router threads are 10 in
every run (commit 691c2d4 makes that the default).

1. Run M1: the base from a clean clone
======================================

``make signoff`` started at 10:45 in a clean clone of commit 691c2d4 with an
empty build folder. Every stage up to the detailed route wrote the same
database as run R8 (commit 57c1d80, built over several sessions): the
synthesized netlist, the global and detailed placement and the clock tree
have the same SHA-256 as R8's, the global route log is the same line for
line apart from times (its database differs only in the paths of the macro
abstracts that it names), and the detailed route's log matched R8's
iteration for iteration through the third optimization iteration. Stage
times: synthesis 1 min 10 s, floorplan to power grid 40 s, global
placement 1 min 46 s, detailed placement 22 min, clock tree 31 min, global
route 17 min; the detailed route started at 11:59.

The detailed route ended at 14:58 after 2 h 59 min on nine cores, with 0
router violations after 3 antenna rounds. Its extraction is the same as
R8's line for line apart from the SPEF header, so M1's ECO stages start
from R8's route, as trial E13's do. The ECO clock stage started at 14:59.
M1 was still in its ECO stages when this record was written; make resumes
it from its last finished stage.

2. Trial E13: the ECO chain at one commit
=========================================

E13 runs the chain of commit 691c2d4 from ECO clock stage to final stage on
a copy of R8's route and its extraction, so that the chain's result is known
before M1 reaches it. Its clock stage wrote the same database as trial E9's
(commit 953dead), byte for byte. Its data stage differs from E9's in the
names of the hop delay cells and in the two synchronizer hops that commit
cdeda6e adds (38 hops, E9 36).

=============================== =============== =============== ===============
Figure, slow corner, 8.695 ns   ECO stage       First last pass Second last pass
=============================== =============== =============== ===============
E13, setup WNS (extraction)     -0.249 ns       -0.060 ns       running
E13, setup TNS                  -0.842 ns       -0.088 ns       --
E13, hold WNS                   -0.016 ns       +0.050 ns       --
E9/E10/E12, setup WNS           -0.235 (E9)     -0.041 (E10)    +0.123 (E12)
=============================== =============== =============== ===============

Each figure is read at the start of the next pass, on the extraction of the
pass before (``eco_last_summary.txt`` and ``eco_last2_summary.txt``). E13
trails E9 and E10 by 0.014 and 0.019 ns at the same points, so the second
last pass has to gain about 0.06 ns, where E12's gained 0.164 ns. The second
pass was running when this record was written, so whether the chain at one
commit repeats E12's pass is not yet known.

3. ECO rounds on E12
====================

Each trial runs ``make eco-rounds`` targets with ``ECO_INPUT_1`` and
``ECO_BASE_DB`` set to a copy of E12's final database and its extraction.
E12's final database holds 62,854 instances without fill, so the
specification's 4% allows 2,514. At 8.333 ns it reads setup -0.239 ns (49
endpoints, TNS -2.486 ns) in the flow's raise report, which times the
functional mode as sign-off does, with ``scan_en`` at 0.

3.1 Trial RT4 (commit 41cee87), stopped
---------------------------------------

Round 1 with the moves of commit 41cee87 (no pin swaps, useful skew in
round 1 only). The round's own timing leaves ``scan_en`` free so that its
hold repair sees the scan paths, and read setup -0.239 ns and TNS -6.229 ns:
its worst paths were ``scan_en`` to the SCE pins of the fabric's hold
registers (-0.16 ns through a tree of ``buf_16``), which sign-off's
functional mode holds at 0 and its shift mode times at 40 ns. The tool's
lines::

  skew   pass 1: 122 leaves delayed; then setup wns -0.252 ns, hold wns slow -0.223 fast -0.069 ns
  skew   pass 3: 30 leaves delayed; then setup wns -0.252 ns, hold wns slow -0.395 fast -0.150 ns
  skew   delay cells inserted 224; setup wns -0.252 ns tns -8.661 ns, hold wns slow -0.395 fast -0.150 ns
  sizeup chunk 2: 71 of 190 endpoints, tns gain 0.000 ns, 274 disturbed before
  hold   hold wns slow 0.085 ns, fast 0.080 ns, 575 disturbed (0.915%)

Useful skew lost TNS and hold, and sizing stopped on the ``scan_en`` paths.
The cause of the skew loss: each pass chose all its leaves from one timing,
so a leaf delayed early in the pass launched later into leaves chosen on
slacks that did not show it. The round was stopped before its route.

Changes (commit 65c6323): the rounds time no setup path from ``scan_en``;
their useful skew (``eco/skew.tcl``) times each candidate leaf again just
before its delay cell goes in and passes over a leaf that no longer
qualifies; the rounds' skew keeps hold slack at 0 ns or more (the base's
ECO stage allows -0.30 ns).

3.2 Trial RT5 (commits 65c6323, round 3 a03874a)
------------------------------------------------

Round 1 of RT5 ran commit 65c6323, round 2 the same scripts, and round 3
commit a03874a, which adds buffering to round 3 (the endpoint that round 2
left ends on ``sg13g2_xnor2_1``, the kit's only XNOR2, driving 0.07 pF, so
no resizing can mend it). Figures at the slow corner and 8.333 ns, from
each round's summary (estimate for the changed nets) and from its
extraction (``eco/report.tcl``, sign-off's functional constraints):

=============================== =========== =========== =========== ===========
Figure                          E12 (base)  Round 1     Round 2     Round 3
=============================== =========== =========== =========== ===========
Setup WNS, estimate             --          -0.194 ns   +0.088 ns   +0.103 ns
Setup WNS, extraction           -0.239 ns   -0.246 ns   -0.087 ns   stopped
Setup TNS, endpoints, extracted -2.486, 49  -0.748, 6   -0.087, 1   --
Hold WNS slow / fast, extracted .133/.050   .110/.056   .108/.053   --
Shift hold WNS fast, extracted  +0.006 ns   +0.008 ns   +0.008 ns   --
Resized, running total          --          192         219         --
Cells added, running total      --          125         208         --
Disturbed, running total        0           317         427         502 placed
                                            (0.504%)    (0.679%)    (0.799%)
Run time                        --          60 min      87 min      --
=============================== =========== =========== =========== ===========

Useful skew in round 1, timed leaf by leaf, delayed 104 leaves with no
candidate passed over and hold unchanged (setup -0.239 to -0.196 ns, TNS
-2.487 to -0.995 ns on the round's own timing). Sign-off's equivalence and
frozen checks (eco variant, ``--only equiv,frozen``, frozen table of pins,
logic and outline) passed on round 1's database: 6 of 6 and 3 of 3 items.

Round 3 was stopped at its route, because the skew cells break the
specification's frozen clock-tree structure: with ``clock_tree`` added to
the ECO variant's frozen table, sign-off's frozen check fails on round 1's
database with 170 changes (``clkbuf_leaf_100_clk_core_regs ... is
sg13g2_buf_16 on round1_skew_delay_2716368.X``). Commit ecc8cb5 takes
useful skew out of the rounds and keeps ``clock_tree`` in the frozen table.
The route lost 0.05 ns (round 1) and 0.175 ns (round 2) against the
estimate, on the logarithm lookups and the neighbor products.

3.3 Trial RT6 (commit ecc8cb5, rounds 2 and 3 with 80cd71e)
--------------------------------------------------------------

The rounds without useful skew. Round 1 only sizes, and stopped on its gain
threshold with one endpoint unmended, the neighbor products' XNOR stage:

=============================== =========== ===========
Figure                          E12 (base)  Round 1
=============================== =========== ===========
Setup WNS, estimate             --          -0.237 ns
Setup WNS, extraction           -0.239 ns   -0.230 ns
Setup TNS, endpoints, extracted -2.486, 49  -0.779, 11
Hold WNS slow / fast, extracted .133/.050   .119/.053
Shift hold WNS fast, extracted  +0.006 ns   +0.009 ns
Resized, cells added            --          295, 3
Disturbed, running total        0           298 (0.474%)
Run time                        --          2 h 8 min
=============================== =========== ===========

The run time is that of six cores shared with trial E13 and run M1. Round 2
started at 16:03 with commit 80cd71e and was running when this record was
written. Sign-off's equivalence and frozen checks have not been run on
RT6.

4. What stays open
==================

- M1 has not finished, so neither stepping is yet signed off from a clean
  checkout.
- No round chain has reached a final database: RT6 stands at -0.230 ns
  after round 1, and the rounds' route loses 0.05 to 0.175 ns against the
  estimate (RT5).
- Without useful skew, round 1 recovers little WNS; the XNOR stage of the
  neighbor products needs a buffer, which round 1 does not place.
- E13's second last pass, which decides whether the base chain at one
  commit meets setup, had not ended.
