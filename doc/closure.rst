.. ----------------------------------------------------------------------------
.. closure.rst: timing closure of the base and the ECO rounds
.. ----------------------------------------------------------------------------

=====================================
Chowan-DNR timing closure
=====================================

Chowan-DNR is signed off in two steppings: the base at 115 MHz (8.695 ns)
and the ECO stepping at 120 MHz (8.333 ns), made from the routed base by
timing ECO rounds that may disturb at most 4% of its instances. Neither
stepping is signed off yet from a clean checkout; the base's trial E12
passes a full sign-off run. This note gives the base's closure by class of
violation and the ECO rounds' changes and figures, each with the run that
made it. The run records lie in ``runs/``, listed in ``runs/index.rst``.

1. Base closure by class
========================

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
commits; the flow at commit bffb4a4 chains the same stages, but no make of
the whole chain at one commit, and no clean-checkout ``make signoff``, has
run.

The full sign-off run of E9 (``runs/signoff-e9.rst``) ends SIGNOFF OPEN:
27 checks pass, among them clocks, electrical, DRC, LVS, antenna, routing,
equivalence, the RTL comparison, both benches, power (79.34 mW) and IR drop
(0.39% VDD, 0.27% VSS); slack is open (setup -0.235 ns, func hold -0.027
ns fast, shift hold -0.106 ns fast). E10 differs from E9 only by the last
pass; its full run has not been made.

2. ECO rounds to 120 MHz
========================

The rounds (``eco/round.tcl``, ``make eco-rounds``) read the routed base and
its extraction at 8.333 ns, spend a share of the 4% budget each (1.5%, then
1.5%, then 1%), route their changed nets, and are extracted in a session of
their own. Each round's moves are, in order: ``repair_design`` (ECO margins,
no ``buf_1``), useful skew (a delay cell ahead of clock leaves whose
registers miss the margin), sizing and pin swaps (round 1), then buffering
and cloning (rounds 2 and 3), hold repair, and a buffer beside each SRAM
input that a new delay cell drives or whose slew is high. No round has yet
run on a base that passes sign-off, and rounds 2 and 3 have not run to the
end. Round 1 ran end to end three times as a trial (records in
``runs/closure-r8.rst`` and ``runs/closure-e9.rst``):

=============================== =========== =========== =========== =========== =========== ===========
Figure, slow corner, 8.333 ns   E4 (base)   RT1         E6 (base)   RT2         E7 (base)   RT3
=============================== =========== =========== =========== =========== =========== ===========
Setup WNS                       -3.639 ns   -1.428 ns   -0.686 ns   -0.284 ns   -0.572 ns   -0.188 ns
Setup TNS, endpoints            -210.0, 274 -54.9, 198  -15.9, 89   -0.687, 6   -14.3, 78   -0.422, 4
Hold WNS, slow / fast           .029/.048   .051/.028   .009/.013   -.041/-.070 -.031/-.092 -.128/-.075
Slew / capacitance misses       196 / 26    5 / 13      19 / 3      5 / 2       2 / 0       0 / 0
Resized                         --          345         --          77          --          106
Cells added                     --          81          --          799         --          680
Disturbed, running total        0           426         0           876         0           786
                                            (0.690%)                (1.408%)                (1.260%)
Equivalence (sign-off)          --          not run     --          not run     --          pass
=============================== =========== =========== =========== =========== =========== ===========

RT1 ran commit 02f1d2f on trial E4's final database; RT2 ran commit 2aad061,
with useful skew, on trial E6's; RT3 ran commit 953dead on trial E7's, and
sign-off's equivalence check (eco variant, ``--only equiv``) proved its
121 outputs, 4,839 registers and 2,888 macro inputs equal to the
synthesised netlist, with ``scan_en`` and ``test_mode`` at 0. RT3's round 2
was stopped during its route to free cores for E9's full sign-off. Of RT2's 799 cells, 300 are useful-skew
delay cells and 489 hold buffers, most of them for the hold that the skew
step gave up. Sign-off's equivalence check was not run on RT1 or RT2. What
limits round 1 now: the hclk to clk_core crossings into the read data,
bounded by one core period without clock latency (RT2's worst, -0.28 ns;
RT3's, -0.19 ns, carries a hold delay cell of the base), which skew cannot
help; hold after the route of the changes (RT3: -0.128 ns at slow, -0.075
ns at fast); and pin swaps, which lost 0.564 ns of TNS on RT3's estimate
and which the round keeps. The ``buf_1`` chains of the rounds'
``repair_design`` are gone since commit 13eca5e. From commit c8840b1 the
rounds buffer SRAM inputs over 0.55 ns rather than 0.40 ns (RT3 buffered
137 for their slew).
