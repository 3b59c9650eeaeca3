.. ----------------------------------------------------------------------------
.. make-m7.rst: run M7, M6's base again from an empty build folder, and the
.. ECO rounds with the SRAM diodes at 120 MHz on it
.. ----------------------------------------------------------------------------

===========================================================================
Run M7: the base again from an empty build folder, and the ECO rounds on it
===========================================================================

Run M7 lays run M6's base out again from an empty build folder with the
flow of commit e7cf05d (the base stages of this record's commit are the
same files), and then runs the timing ECO rounds at 8.333 ns on it with
the SRAM diode mend of commit 5b1f40e and the budget change of this
record's commit (section 3). It was made on this machine (15 cores,
router threads 10, other stages 4) in one build folder, ``build/flow`` for
the base and ``build/eco`` for the rounds, by ``make final gds`` and then
``make eco-rounds``.

1. History of the run
=====================

============================ ================================================
When (30 December 2026)      What
============================ ================================================
00:55 to 04:56               ``make final gds`` from an empty build folder:
                             tree 01:31, global route 01:43, detailed route
                             02:47, ECO clock and data stages 03:28, last
                             passes 04:21, closing pass 04:36, final
                             database 04:54, GDS 04:56
05:18                        base sign-off run with ``--record`` (``-j 4``)
                             and ``make eco-rounds`` started; ``make
                             diode-check`` on the base (section 2)
05:18                        round 1 stopped after its budget line: the
                             480 diodes owed by the base would have taken
                             all of round 1's setup budget (section 3)
05:18                        ``make eco-rounds`` again with the budget
                             change
05:37 to 06:39               rounds 1 to 5 end (section 5); the base's
                             sign-off ends 06:07 (section 4)
06:40                        round 6, the first relocation round, starts;
                             the rounds are stopped in it at 06:43 for
                             this record (section 7)
============================ ================================================

2. The base again
=================

Every stage report that was compared gave run M5's and M6's figures again:
the diode stage (2,888 and 640 diodes, the farthest 96.2 um from its pin,
377 beyond 50.2 um, setup -0.820 ns at slow before and after), the shift
stage (159 cells, 3,422 nets routed again, 0 router violations, shift hold
+0.071 ns on its estimate) and the final database (setup +0.093 ns at
8.695 ns, TNS 0, hold +0.042 ns, ``reports/final_summary.txt``).

``make diode-check`` on the base's final database (``scripts/diode_check.tcl``)
ends FAIL: of the 2,836 nets into the 2,888 SRAM inputs and the 640 cell
inputs that an SRAM drives, 480 nets with 691 pins (683 SRAM inputs, 8 cell
inputs) carry no diode. They are the nets that the base's last passes made
when they put a buffer ahead of an SRAM pin (``eco_macro_input_net_*``);
the diode stays on the net ahead of the buffer. The block holds 4,199
antenna diodes; 33 pins have their nearest diode more than 100 um away (the
farthest 147.5 um). M6's GDS, the same layout, passed the GDS antenna check
with no marker at an SRAM. The base is not laid out again here.

3. The budget of the first round
================================

Each round adds the diode to every net at an SRAM that reaches it without
one before its moves (``flow/sram_diodes.tcl``, commit 5b1f40e). On this
base round 1 would have added the 480 diodes of section 2 inside its own
budget of 1.5% (1,023 of 68,236 instances, of which 683 for setup moves),
which leaves 203 for setup. Round 1 was stopped after its budget line, and
commit be7381e makes each round count the diodes that it and the rounds
before it added before their moves (``round*_diode_in_*``) and raise its
caps by that number, never past the 4% limit itself: round 1's budget
became 1,503, with 1,163 for setup moves. The rounds then started again
from round 1 at 05:18. The 4% limit, the sum of the shares and the count
of ``make eco-disturbed`` are unchanged, and the diodes are counted as
disturbed instances.

4. Sign-off on the base again
=============================

``signoff run signoff/chowan_dnr.toml -D flow=build/flow --record -j 4
--out build/signoff-run/base`` (signoff 1.6d, 05:18 to 06:07, beside the
ECO rounds, with ``signoff/pending`` empty) ends ``SIGNOFF PASS
chowan_dnr-base: 29 passed; not applicable: frozen, rebuilt, levels,
faults, record``. Every figure that the record writes equals run M6's, so
``runs/signoff.csv`` is unchanged: setup +0.092824 ns at slow, hold
+0.041897 ns at fast (shift +0.050398 ns), clock slew 117.532 ps, shift
port skew 1.0362 ns, power 81.677 mW, IR drop 0.3109% (3.73 mV), cell area
1,004,626 um2 (1,004,630 in M6's record, rounded) and 6,205,939 um of
wire. The GDS antenna check was not run
on M7's GDS; M6's result (PASS, one gate at 200.33, none at an SRAM,
``runs/make-m6.rst``) is for a layout whose every compared figure M7
repeats, which is not a comparison of the two GDS files.

5. ECO rounds on M7's base
==========================

``make eco-rounds`` (commit be7381e, 05:18 on), with the reports of each
round made beside the next round by ``make
build/eco/reports/roundN_timing.txt build/eco/reports/roundN_shift.txt``.
Each figure is at the slow corner on the round's extraction
(``reports/roundN_timing.txt``, ``roundN_shift.txt``,
``roundN_summary.txt``); the counts are running totals against the base's
68,236 instances:

=============================== ========== ========== ========== ========== ========== ==========
Figure, 8.333 ns                M7 base    Round 1    Round 2    Round 3    Round 4    Round 5
=============================== ========== ========== ========== ========== ========== ==========
Setup WNS                       -0.269 ns  -0.285 ns  -0.428 ns  -0.065 ns  +0.004 ns  -0.029 ns
Setup TNS, endpoints            -6.943     -3.747, 27 -1.345, 9  -0.092, 2  0, 0       -0.042, 2
Estimate before the route       --         -0.269 ns  +0.109 ns  +0.158 ns  +0.147 ns  +0.098 ns
Hold WNS, func, slow / fast     .077/.042  .058/.035  .085/.045  .083/.044  .081/.044  .084/.044
Hold WNS, shift, fast           --         +0.080 ns  +0.080 ns  +0.070 ns  +0.080 ns  +0.080 ns
Chain cells taken out           --         0          27         6          2          5
Resized                         --         141        197        274        288        296
Buffers added                   --         66         184        213        233        247
Antenna diodes and other cells  --         480        481        483        487        487
Router violations               --         0          0          0          0          0
Disturbed                       --         687        862        970        1,008      1,030
                                           (1.007%)   (1.263%)   (1.422%)   (1.477%)   (1.509%)
Round ended                     --         05:37      05:59      06:18      06:29      06:39
=============================== ========== ========== ========== ========== ========== ==========

Round 1 added the 480 diodes before its moves and none after its repairs
or its placement. Its weak-stage buffers and one sizing chunk left the
worst endpoint where it was: the path from ``line_dout_b[1]``, whose
``sg13g2_sdfrbpq_2`` drives 0.44 pF with a slew of 1.39 ns, to
``u_nbr.pair_products[14]``, the base's worst path. Round 2's buffering
took it off (estimate +0.109 ns, 27 chain cells taken out), but its
extraction read -0.428 ns on a logarithm lookup of lane 1, scale 2
(``hits_fraction[0]`` to ``ln_hits[12]``), where ``_091663_``
(``sg13g2_nand3_1``) drives 0.08 pF with a slew of 1.13 ns. Round 3's
weak-stage buffers and sizing took that back (estimate +0.158 ns, -0.065
ns on its extraction, 2 endpoints); its worst path is the same lookup of
lane 0, scale 0 (``hits_fraction[0]`` to ``ln_hits[12]``,
``runs/m7-round3-worst-path.txt``). Round 4's sizing and buffering
(estimate +0.147 ns) brought the extraction to +0.004 ns with no endpoint
below 0, a margin of 4 ps against the rounds' own timing, which is not
sign-off's. Round 5 works on the endpoints below its 0.25 ns margin; its
sizing gained 0.133 ns of WNS on its estimate and its buffering chunk lost
0.039 ns (5 chain cells taken out), and its route gave -0.029 ns on 2
endpoints. The diode check inside each round found no net at an SRAM
without its diode after its placement and after its route in rounds 1
to 5.

6. Diode check cases
====================

``make diode-check-cases DIODE_CASE_DB=build/flow/diodes.odb`` (M7's
diode stage; the default, the ECO stepping's final database, did not
exist yet): the check passed the database (2,455 nets, 0 pins without a
diode) and failed the copy in which the diodes of the first SRAM input's
net were destroyed, naming that net, ``u_nbr.line_addr[0]`` (line buffer
0's ``A_ADDR[0]`` and ``B_ADDR[0]``).

7. State at this record
=======================

The rounds were stopped in round 6, with round 5's database, extraction
and reports complete, so that this record lands before the end of the
session that ran them. The ECO stepping of the present flow therefore has
no final database yet. Not run on it: rounds 6 and 7, the final database
and GDS, ``make eco-diode-check``, ``make diode-check-cases`` on it,
``make eco-antenna-gds``, ``make eco-disturbed``, ``make eco-views``,
``make eco-gate-sims`` and the ECO variant's sign-off run. The rounds'
figures are their own timing on their extraction, not sign-off's.
The last finished layout of each stepping: the base of this run (base
flow of e7cf05d), and the ECO stepping of run M2 (rounds of 3cd0a10),
whose GDS breaks the antenna rule at two SRAM inputs.
