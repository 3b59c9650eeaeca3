.. ----------------------------------------------------------------------------
.. signoff-e12.rst: full sign-off run on trial E12
.. ----------------------------------------------------------------------------

==================================
Full sign-off run on trial E12
==================================

Trial E12 is run R8's route (commit 57c1d80 through its detailed route)
with the ECO clock and data stages of commit 953dead (trial E9), a last
repair pass of commit 989dbb8 (trial E10) and a second last pass of commit
cdeda6e, each with its antenna rounds and fill, then the final stage and
the GDS, built by make in steps in the folder ``build/flow_r11`` (record
``runs/closure-e9.rst``).

``signoff run signoff/chowan_dnr.toml -D flow=build/flow_r11 -j 4 --record``
from a checkout of commit cdeda6e outside the project's usual folder, with
an empty pending list (``--out build/signoff_e12_full``), beside E10's full
run and CI. The lock check there read N/A, since that folder has no lock
beside it; ``signoff lock`` passes in the project's folder.

============ ========================================================================
Group        Result on E12
============ ========================================================================
lock         N/A in that folder (no lock beside it)
design       pass
size         pass (83,775 cells in the synthesized netlist, 950,909 um2 of placed cells, 62,844 placed cells)
structure    pass
equiv        pass
rtl          pass; 104 of 17,795 compare points rest on 64 random runs of 20,000 cycles, as on R5
placement    pass
macros       pass
grid         pass
routing      pass (5.87 m of wire, no open, short or rule violation)
antenna      pass
crossings    pass
bench        pass (2 pixels per cycle, 52 cycles of latency)
coverage     pass (99.3% lines, 98.0% branches)
mutants      pass (100%, control 95%; the survivor in ``u_seq.seq_valid`` as before)
gatesim      pass (seeds 1 to 3 and all ones)
power        pass (79.37 mW, clock 24.99 mW, macros 19.41 mW)
ir           pass (0.39% VDD, 4.67 mV; 0.27% VSS, 3.2 mV)
drc          pass (862 KLayout rules; the SRAMs are black boxes)
lvs          pass
corners      pass
parasitics   pass
sdc          pass
constrained  pass
exceptions   pass
goals        pass
slack        pass (setup +0.123 ns, hold +0.006 ns at the thinnest, shift at fast)
clocks       pass (port skew 0.263 ns, clock slew 145.38 ps at typical)
electrical   pass (no slew, capacitance or fanout miss at any corner)
record       N/A: the run wrote ``runs/signoff.csv``
others       N/A: frozen, rebuilt, levels and faults have nothing listed for this variant
============ ========================================================================

The verdict is ``SIGNOFF PASS``: 28 checks passed, and lock, frozen,
rebuilt, levels, faults and record were not applicable. The run took 92
minutes at four jobs. It is the first full run of the base that passes.
Against E9's full run, setup went from -0.235 to +0.123 ns and the worst
hold from -0.106 to +0.006 ns; clocks and electrical passed on both. E12
was built in steps across commits (``runs/closure-e9.rst``): a make of the
whole chain at one commit, and a ``make signoff`` from a clean checkout,
have not run.
