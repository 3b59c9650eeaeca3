.. ----------------------------------------------------------------------------
.. signoff-m2.rst: full sign-off run on run M2's base
.. ----------------------------------------------------------------------------

=======================================
Full sign-off run on run M2's base
=======================================

Run M2's base is the RTL of commit 2f0e9bf laid out by ``make`` from an
empty build folder: synthesis to the third last pass with the scripts of
commit fa3b359, then the closing pass and the shift stage of commit 62b774a
(``runs/make-m2.rst``, sections 9 and 10), the final stage and the GDS. The
final database lies in the clone ``rel2``'s build folder, whose stages up to
the third pass were copied from the first clone.

``signoff run signoff/chowan_dnr.toml -D flow=build/flow --record -j 4
--out build/signoff-run/base-rec`` in that clone at commit 9079181, whose
sign-off configuration, constraints and RTL are those of 62b774a, with the
pending list without the base's slack row (as landed with this record),
18:20 to 18:57 on 27 December, beside the ECO rounds. It ends ``SIGNOFF PASS
chowan_dnr-base: 29 passed; not applicable: frozen, rebuilt, levels,
faults, record``; the record check wrote 18 figures to ``runs/signoff.csv``
and compared none, as ``--record`` does.

============ ========================================================================
Group        Result on M2's base
============ ========================================================================
lock         pass
design       pass
size         pass (83,718 cells in the synthesized netlist, 45,360 logic cells, 973,104 um2 of placed cells, 63,872 placed cells)
structure    pass
crossings    pass, 8 of 8 (the response's qualified crossing names ``u_ahb.slave_ready``)
equiv        pass; compared with scan_en = 0 and test_mode = 0, the eight scan outputs not compared
placement    pass
routing      pass (6.066 m of wire)
parasitics   pass
electrical   pass, 19 of 19 (no slew, capacitance or fanout miss; antenna diodes count as capacitance, not fanout)
slack        pass, 42 of 42: setup +0.0749 ns at slow (``u_nbr.close_pair`` to ``u_nbr.total_sum_odd_late[12]``); hold +0.0298 ns at fast in both modes (``u_nbr.n0[25]`` to ``u_wss.g_bank[6].din[41]``)
corners      pass
antenna      pass
grid         pass
lvs          pass, 11 of 11 (the kit's SRAMs as black boxes)
bench        pass, 16 of 16 (2 pixels per cycle, 52 cycles of latency)
constrained  pass
clocks       pass, 13 of 13: port skew 0.353 ns at slow in func (at most 0.5), clock slew 131.09 ps at typical (at most 150)
sdc          pass
exceptions   pass
coverage     pass (99.34% of lines, 98.05% of branches)
macros       pass
power        pass, 81.10 mW (activity from a run without cell delays, so glitch power is left out)
ir           pass, 0.341% (4.09 mV), static, with the modeled feed points
gatesim      pass, 24 of 24
rtl          pass; 103 of 17,731 compare points rest on 20,000 random cycles, not a proof
drc          pass, 3 of 3 (the kit's SRAMs as black boxes; density was not checked)
mutants      pass (100%, control 95%; survivor 92, ``u_seq.seq_valid`` without reset)
goals        pass
============ ========================================================================

The worst setup and hold paths are in ``runs/m2-worst-paths.txt``. Port
skew in shift mode reads 0.919 ns at slow against that mode's 1.2 ns.

The ECO stepping
================

The ECO stepping is seven timing ECO rounds at 8.333 ns on that base's
final database: five sizing and buffering rounds of commit 580cae8 and two
relocation rounds of commit 3cd0a10 (``runs/make-m2.rst``, sections 11 and
13), its final stage, GDS and views. ``signoff run signoff/chowan_dnr.toml
-D flow=build/flow -D eco=build/eco -D variant=eco --record -j 6 --out
build/signoff-run/eco-rec2`` in the third clone at commit d6d1097 with the
rounds' scripts of 3cd0a10 and an empty pending list (00:16 to 00:58 on 28
December, beside the rounds' last reports and CI) ends ``SIGNOFF PASS
chowan_dnr-eco: 30 passed; not applicable: rebuilt, levels, faults,
record``; the record check wrote its 18 figures to ``runs/signoff.csv``.

============ ========================================================================
Group        Result on the ECO stepping
============ ========================================================================
frozen       pass, 4 of 4: 0 changes of logic, pins, outline and clock tree against the base
equiv        pass, 6 of 6, against the synthesized netlist
slack        pass, 42 of 42: setup +0.0124 ns at slow (``e6_length[1]`` to ``ln_trials[11]``, lane 0, scale 2); hold +0.0605 ns at fast in both modes
clocks       pass, 13 of 13: port skew 0.355 ns at slow in func, clock slew 127.64 ps at typical
electrical   pass, 19 of 19
size         pass (978,911 um2 of placed cells, 64,087 placed cells)
routing      pass (6.078 m of wire)
drc, lvs     pass, 3 of 3 and 11 of 11
bench        pass, 16 of 16 (2 pixels per cycle, 52 cycles)
gatesim      pass, 24 of 24
power, ir    pass: 84.81 mW; 0.355% (4.26 mV)
other        lock, design, structure, crossings, placement, antenna, grid, parasitics, corners, macros, coverage, constrained, exceptions, sdc, rtl, mutants and goals pass
============ ========================================================================

The first ECO stepping, the five sizing rounds alone, had ended ``SIGNOFF
OPEN chowan_dnr-eco (not signed off): 29 passed; open: slack`` (``--out
build/signoff-run/eco-rec`` in the second clone at commit 580cae8, 20:35 to
21:17 on 27 December): setup -0.2173 ns at slow on 3 of 11,857 endpoints
(``e6_length[2]`` to ``ln_trials[11]``), under a pending row; hold +0.0604
ns; every other group passed, with 84.81 mW and 0.355% of IR drop.

Release runs
============

``signoff run --release`` on both variants in the third clone at commit
79c7f20 (28 December, 01:02 to 01:27) ends ``SIGNOFF PASS chowan_dnr-base:
30 passed`` and ``SIGNOFF PASS chowan_dnr-eco: 31 passed``, each with the
record check's 20 figures within their bounds (``runs/make-m2.rst``, section
15).
