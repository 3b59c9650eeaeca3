.. ----------------------------------------------------------------------------
.. signoff-e9.rst: full sign-off run on trial E9
.. ----------------------------------------------------------------------------

==================================
Full sign-off run on trial E9
==================================

Trial E9 is run R8's route (commit 57c1d80 through its detailed route) with
the ECO clock and data stages of commit 953dead, their antenna rounds and
fill, the final stage and the GDS, built by make in the folder
``build/flow_r9`` (record ``runs/closure-e9.rst``).

``signoff run signoff/chowan_dnr.toml -D flow=build/flow_r9 -j 4 --record``
from a checkout of commit 953dead outside the project's usual folder, with
the pending rows of commit 4ec9bb1 (clocks and electrical removed after
E9's timing groups passed them) (``--out build/signoff_e9_full``), beside
trial E10. The lock check there read N/A, since that folder has no lock
beside it; ``signoff lock`` passes in the project's folder.

============ ========================================================================
Group        Result on E9
============ ========================================================================
lock         N/A in that folder (no lock beside it)
design       pass
size         pass (83,775 cells in the synthesized netlist, 949,376 um2 of placed cells, 62,754 placed cells)
structure    pass
equiv        pass
rtl          pass; 104 of 17,795 compare points rest on 64 random runs of 20,000 cycles, as on R5
placement    pass
macros       pass
grid         pass
routing      pass (5.86 m of wire, 501,076 vias, no open, short or rule violation)
antenna      pass
crossings    pass
bench        pass (2 pixels per cycle, 52 cycles of latency)
coverage     pass (99.3% lines, 98.0% branches)
mutants      pass (100%, control 95%; the survivor in ``u_seq.seq_valid`` as before)
gatesim      pass (seeds 1 to 3 and all ones)
power        pass (79.34 mW, clock 24.98 mW, macros 19.41 mW)
ir           pass (0.39% VDD, 4.69 mV; 0.27% VSS, 3.2 mV)
drc          pass (862 KLayout rules; the SRAMs are black boxes)
lvs          pass
corners      pass
parasitics   pass
sdc          pass
constrained  pass
exceptions   pass
goals        pass
clocks       pass (port skew 0.266 ns, clock slew 145.58 ps at typical)
electrical   pass (no slew, capacitance or fanout miss at any corner)
slack        open: setup -0.235 ns at the slow corner (7 endpoints); func hold -0.027 ns
             fast (2 endpoints); shift hold -0.106 ns fast (4 endpoints, the worst the
             request synchronizer's data input)
record       N/A: the run wrote ``runs/signoff.csv`` (18 figures)
others       N/A: frozen, rebuilt, levels and faults have nothing listed for this variant
============ ========================================================================

The verdict is ``SIGNOFF OPEN``: 27 checks passed, and slack, the one open
group, is on the pending list. The run took 89 minutes at four jobs.
Against E7's full run, clocks and electrical now pass, setup moved from
-0.210 to -0.235 ns and the worst hold from -0.462 to -0.106 ns. Trial
E10, the last repair pass on E9's database, was judged by the timing groups
only (setup -0.041 ns, shift hold -0.076 ns; ``runs/closure-e9.rst``).
