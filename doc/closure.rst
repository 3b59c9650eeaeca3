.. ----------------------------------------------------------------------------
.. closure.rst: timing closure of the base and the ECO rounds
.. ----------------------------------------------------------------------------

=====================================
Chowan-DNR timing closure
=====================================

Chowan-DNR is signed off in two steppings: the base at 115 MHz (8.695 ns)
and the ECO stepping at 120 MHz (8.333 ns), made from the routed base by
timing ECO rounds that may disturb at most 4% of its instances. This note
gives the base's closure by class of violation and the ECO rounds' changes
and figures, each with the run that made it. The run records lie in
``runs/``, listed in ``runs/index.rst``.

Commit 2f0e9bf changed the AHB slave's handling of the core reset (design
review table, row A1), so both steppings were laid out again from it (run
M2, ``runs/make-m2.rst``). Section 1 gives the base of the present RTL,
which passes sign-off at 115 MHz (``runs/signoff-m2.rst``). The earlier
runs in sections 2 and 3 laid out the RTL before 2f0e9bf: on it the base
passed sign-off from a clean checkout (run M1), and the ECO stepping's
trial RT7 passed every design check. Run M2's ECO stepping of the present
RTL (section 3) passed sign-off at 120 MHz after five sizing rounds and
two relocation rounds.

Run M2's layouts break the antenna rule in their GDS at SRAM inputs
(``runs/make-m5.rst``), so commit 1cb4363 adds a diode stage before global
routing, and run M5 laid the base out again with it. M5's base did not
close: the shift stage's hold repair (repair_timing -hold, in a session
with the shift constraints alone) put a 0.73 ns delay cell on a register
output that launches functional paths, and the final database read
-0.379 ns at 8.695 ns, with three nets over the slew limit and the
shift-mode port skew 6.5 ps over its bound. Run M6 (``runs/make-m6.rst``)
made the last stages again on M5's closing pass with a guard stage
(``flow/shift_guard.tcl``), which reads the functional mode and writes its
bounds, and a shift stage (``flow/eco_shift.tcl``, ``flow/shift_repairs.tcl``)
that repairs within them: a hold delay cell goes ahead of each endpoint pin
that misses hold in shift mode, within that pin's functional setup slack;
nets over the slew limit on the extraction get repeaters; bank 4's ``men``
and ``ren`` move to an earlier tap; SRAM inputs whose net gained a load and
registers with a slow clock edge get a buffer. M6's final database reads
setup +0.093 ns and hold +0.042 ns, and run M7 laid the same base out
again from an empty build folder with the same figures. The ECO rounds on
M7's base (section 3, last part) had reached -0.029 ns after round 5 of
7 and had not finished when this note was written. The sections below describe run M2's closure, whose earlier
stages M5 to M7 repeat.

1. Base of the present RTL (run M2)
===================================

Run M2's base ended the ECO data stage at -1.354 ns, further from closure
than run R8 had, with weak cells on long wires in the logarithm lookups
(finding C2). The last passes buffer such stages from commit 46ed82a, and
there are three passes from commit fa3b359; the third left -0.111 ns on one
endpoint. Sign-off's run on that database then found the misses in the
table's middle column, and two stages after the passes mend them (commits
ed111e0 and 62b774a): a closing pass on the functional constraints and a
shift-mode hold stage on the shift constraints alone.

=================== ========================= ========================= ===============================
Class               Third last pass           Final (62b774a),          Cause and fix
                    (fa3b359), sign-off       full sign-off
=================== ========================= ========================= ===============================
Setup, slow         -0.111 ns, 1 endpoint     met: +0.0749 ns           The lookup's select and capture
                                                                        register share one leaf, so a
                                                                        delay cell (0.20 ns) goes at
                                                                        the register's clock pin, which
                                                                        had +2.2 ns of setup out of it
Hold, shift         -0.201 ns fast, removal   met: +0.0298 ns fast      The test clock tap lies 1.1 mm
                    -0.180 ns                                           from the fabric multiplexer, so
                                                                        the fabric is 0.19 ns late;
                                                                        hold repair with the shift
                                                                        constraints (98 buffers)
Hold, func          met: +0.052 ns            met: +0.0298 ns           Hold repair after the clock
                                                                        changes of the closing pass
Port skew           0.561 ns (27 of 136)      met: 0.353 ns             Useful skew moved the mean 0.11
                                                                        ns later; delay cells ahead of
                                                                        ten early port leaves, with the
                                                                        output registers traced through
                                                                        delay cells (62b774a)
Clock slew          222.98 ps                 met: 131.09 ps            Far-sink repair again on the
                                                                        last pass's extraction
Capacitance         2 pins, 313 fF            met: none                 Nets routed round a bank in
                                                                        twice their box, which
                                                                        repair_design's estimate does
                                                                        not see; the driver resized
Crossings           one unlisted              met                       ``u_ahb.slave_ready`` named in
                                                                        the response's qualified
                                                                        crossing
=================== ========================= ========================= ===============================

The margins are thin: setup +0.075 ns, hold +0.030 ns at fast in both
modes. At 8.333 ns the final database reads -0.287 ns with 67 endpoints,
the gap that the ECO rounds start from.

2. Earlier bases, RTL before 2f0e9bf
====================================

The last full sign-off runs of the base are run R5's, trial E7's and
trial E9's (see below). Trials E10 and E12 were judged by sign-off's
timing groups (slack, clocks, electrical), which read the same extraction
and corners as the full run. The best base is trial E12: run R8's route
(commit 57c1d80 to its detailed route) with the ECO clock and data stages
of commit 953dead (E9), a last pass of commit 989dbb8 (E10) and a second
last pass of commit cdeda6e, built by make in steps (record
``runs/closure-e9.rst``).

=================== ========================= ========================= ===============================
Class               R5, full sign-off         E12, sign-off's groups    Cause and fix
=================== ========================= ========================= ===============================
Setup, slow         -3.015 ns, 408 endpoints  met: +0.123 ns (E7:       Estimates before the route
                                              -0.210 ns, E9: -0.235,    missed the extraction (C1);
                                              E10: -0.041)              repair on the routed database
                                                                        (C3); useful skew between the
                                                                        routed tree's leaves (E6);
                                                                        two last passes that resize on
                                                                        the extraction of the route
                                                                        before them (E10, E12: 0.027
                                                                        ns lost to the route, against
                                                                        0.394 ns in E9's data stage)
Hold, func          -0.370 ns slow,           met: +0.133 ns slow,      Clock repairs routed and
                    -0.208 ns fast            +0.050 ns fast            extracted before the hold
                                                                        repair (E9); hold repair again
                                                                        in each last pass (E10, E12)
Hold, shift         -2.235 ns, removal        met: +0.006 ns at fast;   Test clock tap on the
                    -2.265 ns                 removal and output hold   extraction (E7) and trimmed by
                                              met (E7: -0.462 ns, E9:   a delay cell (E10); hops
                                              -0.106, E10: -0.076)      between clocks (scan inputs
                                                                        and synchronizer stages) found
                                                                        from the timer's clocks and
                                                                        delayed, their capture leaves
                                                                        kept out of useful skew (E9,
                                                                        E12)
Port skew           0.874 ns func,            met: 0.263 ns func        Port leaves moved to an
                    2.331 ns shift                                      earlier tap (E7); output
                                                                        registers found by tracing
                                                                        back from the ports (E8)
Clock slew          921 ps at typical         met: 145.38 ps            Leaf buffers for trunk
                                                                        registers (R8); every far
                                                                        register of a slow clock net
                                                                        buffered, routed before the
                                                                        data repairs (E9)
Slew, capacitance   94 and 9 at slow          met: none at any corner   ECO repair_design with margins
                                                                        and no buf_1; SRAM inputs
                                                                        buffered after the hold repair
                                                                        and wherever its delay cells
                                                                        drive them (E9)
=================== ========================= ========================= ===============================

The margins left are thin: shift hold +0.006 ns at fast, clock slew 145.38
against 150 ps, setup +0.123 ns.

The full sign-off run of E12 (``runs/signoff-e12.rst``, 92 minutes, an
empty pending list) ends SIGNOFF PASS. E12 was built in steps across
commits; the flow at commit bffb4a4 chains the same stages. Trial E13 ran
the same chain at commit 691c2d4 on a copy of R8's route: sign-off's
timing groups pass on its final database (electrical 19 of 19, slack 42 of
42, clocks 13 of 13), with setup +0.146 ns at slow, func hold +0.051 ns and
shift hold +0.043 ns at fast (``runs/rounds-e12.rst``).

Run M1, ``make signoff`` from a clean clone of commit 691c2d4 with an empty
build folder, rebuilt run R8's databases exactly through the detailed route
and E13's through the final stage. Its target check and its scan and reset
gate-level runs pass, and its full sign-off run of the base ends
``SIGNOFF PASS chowan_dnr-base: 30 passed`` (22:29 to 23:43 on 26 December,
the record check included; ``runs/make-m1.rst``). This is the base's
sign-off from a clean checkout: setup +0.146 ns at slow, func hold
+0.051 ns and shift hold +0.043 ns at fast, clock slew 145.98 ps, power
79.37 mW, IR drop 0.388%.

The full sign-off run of E9 (``runs/signoff-e9.rst``) ends SIGNOFF OPEN:
27 checks pass, among them clocks, electrical, DRC, LVS, antenna, routing,
equivalence, the RTL comparison, both benches, power (79.34 mW) and IR drop
(0.39% VDD, 0.27% VSS); slack is open (setup -0.235 ns, func hold -0.027
ns fast, shift hold -0.106 ns fast). E10 differs from E9 only by the last
pass; its full run has not been made.

3. ECO rounds to 120 MHz
========================

The rounds (``eco/round.tcl``, ``make eco-rounds``) read the routed base and
its extraction at 8.333 ns, spend a share of the 4% budget each (1.5%, then
1.5%, then 0.5%, 0.25% and 0.25%), route their changed nets, and are
extracted and timed in both modes in sessions of their own. A net into an
SRAM input, or from an SRAM output into a cell input, that reaches a round
without its antenna diode gets one before the moves (``flow/sram_diodes.tcl``);
those diodes are owed by the base, so they raise the budget of that round
and of each later one by their number, up to the 4% itself. Each round runs,
in order, ``repair_design`` (ECO margins, no ``buf_1``), a buffer beside
each weak driver of a long wire on the paths below the margin
(``eco/wire.tcl``), sizing (every round), buffering and load splitting
(rounds 2 to 5), hold repair, and a buffer beside each SRAM input that a new
delay cell drives or whose slew is high. The rounds keep the base's clock
tree, pins, outline and logic, and the ECO variant's sign-off holds all four
in its frozen table. The round trials on E12's final database, each at the
slow corner and 8.333 ns on the extraction of its route:

=============================== =========== =========== =========== =========== =========== =========== ===========
Figure                          E12 (base)  RT5 r2      RT6/RT7 r1  RT7 r2      RT7 r3      RT7 r4      RT7 r5
=============================== =========== =========== =========== =========== =========== =========== ===========
Setup WNS                       -0.239 ns   -0.087 ns   -0.230 ns   -0.117 ns   -0.018 ns   -0.032 ns   +0.245 ns
Setup TNS, endpoints            -2.486, 49  -0.087, 1   -0.779, 11  -0.258, 4   -0.028, 2   -0.040, 2   0, 0
Hold WNS, slow / fast           .133/.050   .108/.053   .119/.053   .114/.051   .115/.053   .114/.053   .114/.051
Shift hold WNS, fast            +0.006      +0.008      +0.009      +0.007      +0.008      +0.008      +0.006
Slew / capacitance misses       0 / 0       0 / 0       0 / 0       0 / 0       0 / 0       0 / 0       0 / 0
Disturbed, running total        0           427         298         478         569         594         601
                                            (0.679%)    (0.474%)    (0.760%)    (0.905%)    (0.945%)    (0.956%)
Equivalence, frozen (sign-off)  --          eq. r1 only --          pass, pass  pass, pass  pass, pass  pass, pass
=============================== =========== =========== =========== =========== =========== =========== ===========

RT5 (commit 65c6323) used useful skew, whose 104 delay cells ahead of clock
leaves change the clock tree that the specification freezes for the clock
raise: sign-off's frozen check with ``clock_tree`` kept fails on RT5's
round 1 with 170 changes, so RT5 is not a valid stepping, and the rounds
run without skew from commit ecc8cb5. RT6 (ecc8cb5) sized only in round 1
and could not mend the neighbor products' last stage, an ``sg13g2_xnor2_1``
(the kit's only XNOR2) driving 0.07 pF with a slew of 0.95 ns. RT7 takes
RT6's round 1 on with the weak-stage buffers of commit 7dcdaea in rounds 2
and 3, round 4 of commit e3bb6ed and round 5 of commit 51daa6a, and meets
setup at 120 MHz after round 5 with 0.956% of the base's instances
disturbed. Records: ``runs/closure-e9.rst`` for
RT3, ``runs/rounds-e12.rst`` for RT4 to RT7.

What limited the rounds: the route of the changed nets takes back part of
what the estimate showed (RT5: 0.05 and 0.175 ns; RT7: 0.357 ns in round 2,
of which part came from ten nets that the weak-stage step renamed when it
took a buffer out, mended in commit 75d017f, 0.199 ns in round 3, 0.284 ns
in round 4, whose worst path ran through a buffer that the step had put
behind round 3's buffer to drive 0.44 pF, left to the sizing from commit
51daa6a, and 0.006 ns in round 5, which changed 7 cells), so each round
works on the extraction of the one before; the last endpoints were the
logarithm lookups of finding C2 (lane 0, scales 0 and 2). Pin swaps lost
0.564 ns of TNS on RT3's estimate and are not used. The ECO stepping's
full sign-off is recorded in ``runs/rounds-e12.rst``.

Run M1 then ran the five rounds of commit 6297c43 on the base that make
rebuilt from a clean checkout (``runs/make-m1.rst``, section 3). They read
-0.398, -1.149 and -0.468 ns on the extractions of rounds 1 to 3, where
their estimates read -0.066, +0.231 and +0.233 ns. The cause was one
stage: ``_118238_`` (a21oi_1) on the path to ``bist_dout[7]``, in a square
whose cells cover 95% of it. Each round put one more buf_8 at its pin; the
legalizer placed each 53 to 60 um away, and the route of the driver's net
detoured to 0.08 and 0.14 pF. Commit 56b23bc leaves a driver that an
earlier round's buffer serves to the sizing and takes a weak-stage buffer
out again when the legalizer moves it too far from its driver: 20 um at
first, which took out the worst path's buffer (30 um away) and left round
1 at -0.217 ns (M1b), and 50 um from commit 2400d9d, since M1a's round 1
had routed every buffer within 41 um of its driver in at most 24 um more
than the distance and the three at 59 to 69 um in 108 to 295 um. M1's
rounds were started a third time under those rules (M1c): round 1 reads
-0.125 ns, round 2 -0.091 ns and round 3 -0.143 ns (3 endpoints each,
the logarithm lookups) on their extractions, with 0.786% of the
instances disturbed; rounds 4 and 5 had not ended when this note was
written.

Run M2's rounds on the base of the present RTL
----------------------------------------------

The rounds ran on M2's signed-off base (-0.287 ns at 8.333 ns, 67
endpoints) with two changes, both made on what M2 showed. Commit 9079181
leaves ``repair_design`` out where the extraction has no slew or
capacitance miss: on the closed base it changed one cell and moved the
round's timing from -0.284 to -0.634 ns, because the nets that it looked at
then time on the placement estimate while their routes stay. Commit
580cae8 takes out the rebuffer chains that a buffering chunk strings and
ends the buffering there: round 2 of the first start had strung 29
single-fanout ``buf_1`` cells and read -0.835 ns on its extraction against
-0.201 ns on its estimate (``runs/make-m2.rst``, section 11).

=============================== =========== =========== =========== =========== =========== ===========
Figure, slow corner, 8.333 ns   M2 base     Round 1     Round 2     Round 3     Round 4     Round 5
=============================== =========== =========== =========== =========== =========== ===========
Setup WNS                       -0.287 ns   -0.264 ns   -0.231 ns   -0.254 ns   -0.216 ns   -0.217 ns
Setup TNS, endpoints            -5.90, 67   -2.70, 23   -0.67, 7    -0.58, 3    -0.27, 3    -0.36, 3
Hold WNS, slow / fast           .129/.030   .113/.025   .129/.030   .129/.061   .128/.062   .128/.060
Shift hold WNS, fast            --          +0.025      +0.030      +0.061      +0.062      +0.060
Chain cells taken out           --          --          12          18          14          18
Disturbed, running total        0           300         444         505         528         541
                                            (0.470%)    (0.695%)    (0.791%)    (0.827%)    (0.847%)
=============================== =========== =========== =========== =========== =========== ===========

After round 5 the worst endpoints were the logarithm lookups of lane 0
(finding C2), at -0.217 ns on three endpoints. Sizing had nothing left to
give (under 0.01 ns of WNS a chunk from round 2 on), each buffering chunk
from round 2 on strung a chain that was taken out again, and on the worst
paths the launch clock arrives up to 0.46 ns after the capture clock, which
the frozen clock tree keeps. The routes took back only 0.02 to 0.05 ns of
each estimate.

Round 5's worst path ran about 6.2 mm through cells whose registers lie
within 2.7 mm of one another, because two of its stages sat beside loads
that rebuffers had since taken off the path. Rounds 6 and 7 (commit
3cd0a10, ``eco/relocate.tcl``) therefore move cells instead of resizing
them. Each moves cells of the worst paths to free sites nearer their
neighbours on the path, keeping a move only where the endpoint gains by
0.01 ns plus 0.15 ns for each mm of wire that the move adds, and then
buffers weak stages, sizes and repairs hold as the sizing rounds do. The
wire penalty comes from a first round 6 without it, which read +0.125 ns
on its estimate and -0.291 ns on its extraction, since a move of 0.006 ns
had left a buffer on a 1.5 mm net that the extraction put at 0.41 pF
against 0.31 pF on the estimate.

=============================== =========== =========== ===========
Figure, slow corner, 8.333 ns   Round 5     Round 6     Round 7
=============================== =========== =========== ===========
Cells moved in the round        --          26          19
Setup WNS                       -0.217 ns   -0.071 ns   +0.012 ns
Setup TNS, endpoints            -0.36, 3    -0.07, 1    0, 0
Hold WNS slow / fast            .128/.060   .098/.060   .131/.061
Shift hold WNS, fast            +0.060      +0.060      +0.061
Disturbed, running total        541         581         620
                                (0.847%)    (0.909%)    (0.971%)
=============================== =========== =========== ===========

Round 7's stepping passes sign-off at 8.333 ns with setup +0.0124 ns and
hold +0.0605 ns, 0.971% of the base's instances disturbed, and
the frozen logic, pins, outline and clock tree unchanged
(``runs/signoff-m2.rst``). The margin is thin: the lookups of lane 0 still
hold the worst paths.

Run M7's rounds on the base with the SRAM diodes
------------------------------------------------

Run M7 laid M6's base out again from an empty build folder (the same
figures, sign-off included) and ran the rounds of commit be7381e on it
(``runs/make-m7.rst``). Its final database has 480 nets at SRAMs without a
diode, where the base's last passes put a buffer ahead of the pin, and
round 1 added those 480 diodes before its moves, with its budget raised by
their number:

=============================== =========== =========== =========== =========== =========== ===========
Figure, slow corner, 8.333 ns   M7 base     Round 1     Round 2     Round 3     Round 4     Round 5
=============================== =========== =========== =========== =========== =========== ===========
Setup WNS                       -0.269 ns   -0.285 ns   -0.428 ns   -0.065 ns   +0.004 ns   -0.029 ns
Setup TNS, endpoints            -6.94       -3.75, 27   -1.35, 9    -0.09, 2    0, 0        -0.04, 2
Estimate before the route       --          -0.269 ns   +0.109 ns   +0.158 ns   +0.147 ns   +0.098 ns
Hold WNS, slow / fast           .077/.042   .058/.035   .085/.045   .083/.044   .081/.044   .084/.044
Shift hold WNS, fast            --          +0.080      +0.080      +0.070      +0.080      +0.080
Disturbed, running total        0           687         862         970         1,008       1,030
                                            (1.007%)    (1.263%)    (1.422%)    (1.477%)    (1.509%)
=============================== =========== =========== =========== =========== =========== ===========

Round 1 left the base's worst path, from ``line_dout_b[1]`` (an
``sdfrbpq_2`` driving 0.44 pF), where it was; round 2's buffering took it
off, and its route took back 0.537 ns of the estimate on a logarithm
lookup of lane 1, where an ``sg13g2_nand3_1`` drives 0.08 pF; round 3's
weak-stage buffers and sizing brought the extraction to -0.065 ns, and
round 4 to +0.004 ns with no endpoint below 0; round 5 read -0.029 ns on
2 endpoints. The relocation rounds 6 and 7, the final database and the
ECO variant's sign-off were not run when this note was written.

