.. ----------------------------------------------------------------------------
.. closure-r7.rst: route abstracts, scaled extraction, ECO trial E3, run R7
.. ----------------------------------------------------------------------------

=======================================================================
Route abstracts and scaled extraction: ECO trial E3 and run R7
=======================================================================

Run R5's sign-off left setup 3 ns short at the slow corner, while the
tree-stage estimate had met it and the global route read 1.9 ns short. Two
causes were found and fixed in the flow: the global router gave Metal5 no
capacity over the SRAMs, and the flow timed its nominal extraction where
sign-off times the slow corner with the capacitance scaled by 1.12. Run R7
is run R6's clock tree (the same ``cts.odb``) routed with both fixes from
commit cc907b8 on; trial E3 is the ECO stage of commit da580bf on R5's first
detailed route.

Route abstracts
===============

The global router closes the layer above a macro's topmost obstruction over
the whole macro (trial T1, ``global-route.rst``). The abstracts stage
(``flow/abstracts.tcl``) copies each SRAM abstract into the database without
its Metal4 obstructions. The global-route stage swaps the ten SRAMs onto the
copies, puts a Metal4 routing blockage over each, and swaps them back to the
kit's abstracts before the antenna repair, the fill and the detailed route.
The kit's files are not changed. A first version made the copies in the
global-route session itself, and the timer crashed on the swap
(``dbStaCbk::inDbInstSwapMasterBefore``), since it links a master to its
Liberty cell only when the database is read; the copies are therefore made
in a stage of their own.

The global-route stage of run R6 (commit 95e7259) and of run R7 (commit
cc907b8) on the same tree, four threads:

======================================= ================ ================
Figure                                  R6               R7
======================================= ================ ================
Metal5 resources                        658,288          943,862
Demand, of all resources                809,901 (36.0%)  782,122 (30.8%)
Wire length                             7,147,850 um     6,847,012 um
Global-route runtime                    7 min 41 s       4 min 56 s
Setup WNS / TNS, first route            -2.365 / -923.3  -0.929 / -70.1
Mean core clock arrival                 3.715 ns         3.018 ns
Setup WNS / TNS after repair_design     -1.934 / -864.9  -0.795 / -68.1
Hold WNS                                -1.394           -0.179
Slew / capacitance misses after repair  5 / 0            3 / 0
Overflow after every incremental route  0                0
======================================= ================ ================

Timing is the slow corner on the router's parasitics, hold the fast corner.
The mean core clock arrival on the router's parasitics fell by 0.7 ns,
towards the 2.761 ns that the extraction of R5 gives, so most of the
clock-latency gap between global route and extraction noted on R5 came
from the same detours.

Extraction at the sign-off corners
==================================

Sign-off's SPEF files of run R5 are the flow's extraction with
``*C_UNIT 1.12 PF`` at the slow corner and ``0.88 PF`` at the fast corner.
``flow/parasitics.tcl`` makes the same two copies of the flow's own SPEF
and reads each at its corner. The ECO stage so read R5's route as follows:

=================================== ================== ==================
Figure, slow corner                 ECO stage (E3)     Sign-off on R5
=================================== ================== ==================
Setup WNS                           -3.024 ns          -3.015 ns
Setup TNS                           -321.5 ns          -306.5 ns
Slew misses                         94                 94
Capacitance misses                  11                 9
=================================== ================== ==================

On the same database the nominal extraction read -2.19 ns, and the
placement estimate -0.54 ns.

Trial E3
========

Trial E3 ran the ECO stage of commit da580bf, by hand in a folder of its
own, on R5's first detailed route (the input of trial E2). The stage reads
the scaled extraction, swaps the SRAMs onto the route abstracts for its
incremental global route, and no longer makes the clock repairs, which the
global-route stage now makes. Two earlier starts stopped: with a placement
estimate under the SPEF, the resizer stopped on EST-0104 (nets left marked
for new parasitics by the removal of the fill after the estimate) and then,
with the fill removed first, on GRT-0703, because with a placement source
it asks the global router, which has the routed database's guides, for the
parasitics of the nets that it changes. The stage therefore runs without an
estimate, as in E2: new nets fall back to wire-load models and have no
wire, which the setup margin of 0.1 ns covers.

================================= ========== ========== ========== ==========
Step (slow corner, hold fast)     Setup WNS  Setup TNS  Hold WNS   Slew / cap
================================= ========== ========== ========== ==========
Before                            -3.024     -321.5     -0.362     94 / 11
repair_design                     -3.024     -321.5     -0.362     41 / 9
repair_timing -setup              -1.001     -12.4      -0.362     35 / 8
repair_timing -hold               -1.001     -12.4      +0.051     35 / 8
================================= ========== ========== ========== ==========

The setup repair resized 1,267 cells (all up) and swapped pins on 466;
the hold repair added 214 buffers. The incremental global route rerouted
1,358 nets with an overflow of 2,247 (Metal5 now carries 860,488 of
resources against 537,840 in E2), and the detailed route of the changed
nets went as follows (violations after each pass):

.. code-block:: text

   29152 5732 4850 388 55 0

Trial E2 had stalled at 360 on the same database, 238 of them inside the
macro outlines. The first antenna check then found 124 nets, and the first
antenna round stopped in ``repair_antennas`` with GRT-0232 (routing
congestion too high): the incremental global route of the ECO leaves the
router with every detailed wire counted as a blockage, where the
detailed-route stage's antenna rounds start from a new session. The ECO
stage therefore writes ``eco_routed.odb`` after its route, and
``flow/eco_finish.tcl`` makes the antenna rounds and the fill in a session
of its own (commit cac46ad). E3's routed database was not written, so the
trial has no final database and no sign-off figures.

Run R7
======

R7's detailed route, ten threads beside other runs, violations after each
pass of the first route (1 h 55 min):

.. code-block:: text

   46536 24614 23005 2195 525 209 129 97 64 11 4 4 0

R6's first route on the kit's abstracts had ended at one violation (a Metal5
short with VSS at bank 4's edge). The antenna check then found 108 nets,
and the first antenna round went as follows, until it was stopped in its
ninth pass after about 65 minutes:

.. code-block:: text

   8497 1883 1504 210 119 57 52 52

The violations of its fourth pass (119: 80 shorts, 39 spacing) lie in one
area of the core logic, x 1,300 to 1,600 um and y 975 to 1,100 um, mostly
on Metal2. That area lies between bank 1 and banks 4 and 6 and holds the
configuration unit (``u_cfg``) with the gated clock branches of its
registers (62% of the area in cells, fill aside). The configuration unit's
64-entry logarithm table feeds the eight lookups of finding C2, so their
wires converge there. The stage keeps its first route (``droute_first.odb``) with its
key, so a new start takes up the antenna rounds from there.

Trial E4
========

With R7's antenna round not converging, the ECO chain ran by hand (trial
E4, stage scripts of commit cac46ad) on R7's first detailed route, which
had 0 router violations and 108 antenna nets: the extraction, the ECO
stage with ten threads, the ECO's antenna rounds and fill
(``flow/eco_finish.tcl``), the final stage and the report at 8.333 ns.

================================= ========== ========== ========== ==========
Step (slow corner, hold fast)     Setup WNS  Setup TNS  Hold WNS   Slew / cap
================================= ========== ========== ========== ==========
Before                            -2.269     -206.6     -0.396     261 / 26
repair_design                     -2.269     -206.9     -0.396     95 / 14
repair_timing -setup              -0.402     -2.08      -0.396     93 / 14
repair_timing -hold               -0.402     -2.08      +0.051     93 / 14
================================= ========== ========== ========== ==========

Against R5's route (trial E3), R7's extraction starts 0.76 ns better in WNS
and 115 ns better in TNS, and the repair ends 0.6 ns better. Violations
after each pass of the route of the changed nets (5,749 nets routed again,
270 cells added, incremental route overflow 1,947; 53 minutes with ten
threads beside other runs):

.. code-block:: text

   28920 5600 4936 349 42 10 1 1 0

The last violations before 0 were Metal2 shorts in the same area of the
core where R7's antenna round stalled (below). The antenna check then found
114 nets, and ``flow/eco_finish.tcl`` made three antenna rounds in a
session of its own (40 minutes), each ending with 0 router violations:

=============== ============== ==================================
Round           Antenna nets   Violations after each pass
=============== ============== ==================================
1               114            3920 576 520 0
2               10             970 79 46 0
3               1              24 3 2 0
=============== ============== ==================================

The final antenna check found 0 net and 0 pin violations.

The final stage then extracted the repaired route and read it at the
sign-off corners:

=================================== ================== ==================
Figure, slow corner (hold fast)     Before the ECO     Final database
=================================== ================== ==================
Setup WNS at 8.695 ns               -2.269 ns          -3.277 ns
Setup TNS at 8.695 ns               -206.6 ns          -141.0 ns
Hold WNS                            -0.396 ns          +0.029 ns
Setup WNS / TNS at 8.333 ns         --                 -3.639 / -210.0 ns
Setup endpoints failing, 8.333 ns   --                 274
=================================== ================== ==================

The repairs took TNS down by a third, but the worst path got worse. It runs
from ``line_dout_b[2]`` through ``fanout14190``, a ``sg13g2_buf_1`` that
the ECO's ``repair_design`` inserted, which drives four loads spread over
802 um (0.47 pF, 2.97 ns slew, 2.04 ns of delay), and then ``fanout14188``,
another new ``buf_1`` (1.23 ns). The stage times nets that it adds without
wire (wire-load models with no wire, see trial E3), so such a buffer looked
harmless until it was routed. The sign-off command's slack, corners, clocks, electrical and parasitics
groups on E4's final database (``signoff run ... --only
parasitics,electrical,slack,corners,clocks``, 5 minutes), against R5's full
run:

=============================== ============================ ============================
Figure                          R5 (sign-off)                E4 (sign-off groups)
=============================== ============================ ============================
Setup, func, slow               -3.015 ns, 408 endpoints     -3.277 ns, 129 endpoints
Setup TNS, func, slow           -306.5 ns                    -141 ns
Hold, func, every corner        -0.370 ns slow, -0.208 fast  met
Hold, shift                     -2.235 ns                    -0.049 ns fast (21 endpoints)
Removal, shift                  -2.265 ns                    -0.077 ns fast (3 endpoints)
Port skew, func, slow           0.874 ns                     0.550 ns (10 of 136)
Port skew, shift                2.331 ns                     met
Clock slew, typical             921 ps                       195 ps (7 of 4,839 pins)
Slew misses, slow               94                           196 (worst 3.164 ns)
Capacitance misses, slow        9                            26 (worst 503 fF)
=============================== ============================ ============================

The test clock input's move (finding F8) and the far-register buffers of
the global-route stage closed the shift-mode port skew and took shift hold
and removal to within 0.08 ns; the ECO's hold repair met func hold at every
corner. The worst slew and capacitance misses are the ECO's own fanout
buffers (``fanout14179`` to ``fanout14190``), as is the worst setup path.

The layout of the final database is ``final-e4.png`` (Metal5, drawn in
red, now runs over banks 4 to 7), and the worst path is in
``e4-worst-path.txt``. The next ECO needs an estimate for the nets
that it changes (a placement estimate with the routed guides kept out of
the resizer's reach), or a second pass on the extraction of the first.

Path report on R7
=================

``scripts/path_report.tcl`` read R7's first detailed route with its
extraction scaled for the slow corner, took the worst ten setup endpoints,
and read the same endpoints on R7's tree (placement estimate) and on its
global route (the router's saved guides); ``scripts/path_compare.py`` put
them side by side (excerpt in ``r7-paths.txt``, by hand outside make, since
R7 has no ECO database for ``make path-report``). Means over the ten paths:

=================================== ========== ========== ==========
Figure                              Tree       Groute     Extract
=================================== ========== ========== ==========
Slack                               +0.302     +0.512     -1.850
Launch clock latency                1.780      1.769      1.588
Capture clock latency               3.041      3.059      2.785
Cell delay, sum                     7.465      7.373      9.385
Net delay, sum                      0.434      0.270      0.565
Net length, sum (um)                6,266      7,568      7,459
Stage load, sum (fF)                1,390      1,200      1,978
=================================== ========== ========== ==========

The clock latencies now agree within 0.3 ns and the wire lengths within
2%, so the detours are gone. The gap between global route and extraction
(2.36 ns) is in cell delay (2.01 ns) under 65% more load on the same wire:
the platform's layer RC, which the router's estimate uses, gives Metal5
0.086 fF/um, and the fit to R5's extraction (``make wire-rc``) gives 0.220.
From commit 0a62fdc on, the placement, tree and global-route stages read
the fitted values (``flow/wire_rc.tcl``); on R7's tree the placement
estimate then reads -0.598 ns. The worst endpoints are a BIST output
register (``bist_dout[56]``), the AHB read data (``resp_rdata``) and the
logarithm lookups of lane 1 (``ln_trials``); the worst path after the tree
also carries a hold delay cell of 1.0 ns (``dlygate4sd3_1``) that the tree
stage inserted on placement estimates.

Not run or open
===============

Run R6 (the clock repairs on the kit's abstracts) was stopped in its second
antenna round with two router violations left (first route 50,357 to 1,
first antenna round ending at 1); it has no final database. Its clock tree
is R7's, so R7 carries the same clock repairs.
