.. ----------------------------------------------------------------------------
.. closure-e9.rst: causes of trial E8's misses, the ECO in steps, trial E9
.. ----------------------------------------------------------------------------

=====================================================
Closure record: trial E8's causes and trial E9
=====================================================

This record reads trial E8's sign-off groups (``build/signoff_e8``, record
``closure-r8.rst``) and its final database for the cause of each miss,
gives the changes that followed, and the trials that ran them on run R8's
route.

Causes found on E8
==================

Each line below was read from sign-off's reports of E8 or from a probe
session on E8's final database and extraction (``report_checks`` through
the named pin, ``report_net``), or on R8's detailed route and its
extraction before any ECO change.

Shift hold, -0.473 ns from ``hold_addr[6]`` to ``resp_rdata[0]``.
  The capture clock reaches ``resp_rdata[0]`` through the clock gate of
  ``u_cfg.response_clk`` and three delay cells that useful skew placed
  ahead of its leaf (``eco_skew_delay_*``, 0.89 ns at the slow corner). The
  functional constraints that the ECO reads see this hop as a crossing
  from hclk to clk_core without a hold check, so useful skew's hold floor
  did not see it. The scan-hop search of commit ce4f9e1 found no hop at
  all: it read clock arrivals from the arrival search, which holds nothing
  for a pin until the timer has been updated (probe on R8's route: no
  arrival on either register's clock pin). Read from the timer's clocks of
  each clock pin, the same route has 36 scan hops between hclk and clk_core
  registers, in both directions.

Func hold, -0.177 ns at fast on 97 endpoints.
  The worst, ``trials_log[169]`` to ``trials_log[107]``, is captured
  through ``clock_reach_65``, one of the 150 far-sink buffers that the
  stage added; the next ones (``u_cfg.shadow_nbr_thr`` to
  ``pending_nbr_thr``) are captured behind ``clock_gates_22_clkbranch``,
  0.534 ns at fast from a tap net that drives 493 fF after the stage moved
  port leaves onto the tap above it. The hold repair timed all of those
  new clock nets on the placement estimate, before their route.

Clock slew, 298.95 ps at typical on 27 pins.
  All 27 are window-test registers of lane 0 behind the ``u_cfg.g_log``
  clock gates. ``clkbuf_1_0_2_u_cfg.g_log[14].entry_clk`` drives five
  registers over 367 fF of wire; ``trials_log[222]`` reads 0.365 ns at the
  slow corner. The far-sink repair had moved some registers of such nets
  to new buffers and left the others, and the route of the changed net
  left those slower than before (R8, without the stage's far-sink repair:
  198.55 ps).

Slew at bank 6's ``A_ADDR[5]`` and ``A_ADDR[3]``, 0.755 and 0.619 ns.
  Each is driven by a ``dlygate4sd3_1`` of the hold repair (``hold16124``,
  ``hold15761``), placed about 80 um from the pin, over 80 to 90 fF. The
  stage had buffered the slow SRAM inputs before its hold repair, which
  then put its delay cells between those buffers and the pins.

Setup, -0.174 ns on three logarithm lookups.
  The setup repair ended at +0.144 ns on the estimate; the final
  extraction read -0.174 ns, 0.318 ns lost on nets that the stage changed
  and routed again.

Changes
=======

- Commit 646f5a3 splits the ECO stage in two. The clock stage
  (``flow/eco_clock.tcl``) makes the clock repairs on R8's extraction and
  routes them; its database is extracted in a process of its own; the data
  stage (``flow/eco.tcl``) repairs on that extraction. Scan hops are found
  from the timer's clocks, each gets two ``dlygate4sd3_1`` cells, and their
  capture registers' leaves are left out of useful skew. A net with one
  slow far register has every register beyond the reach buffered. SRAM
  inputs are buffered after the hold repair, and also when a delay cell of
  that repair drives them (commit 953dead: only a delay cell added in the
  same stage; a probe found 453 SRAM inputs on R8's route on earlier delay
  cells, timed on the extraction).
- Commit adcb77f: the clock names by ``sta::get_name``; the probe on R8's
  route stopped on the clock object's missing ``name`` method.
- Commit edb8321 adds a last repair pass (``flow/eco_last.tcl``): the ECO
  stage's database is extracted again, cells are resized for setup, hold
  and SRAM inputs are repaired, the changed nets routed, then antenna
  rounds and fill. A probe of its repairs on E8's final database (no
  route) took setup from -0.174 to +0.130 ns and hold from -0.177 to
  +0.080 ns on the estimate, buffering 17 SRAM inputs and clearing the two
  slew misses.
- Commit 989dbb8: the last pass first delays the fabric test clock where
  its tap lets the fabric registers arrive early in shift mode (E8's
  output hold miss of -0.015 ns at fast on 11 ``ahb_hrdata`` ports, whose
  budget starts at the core mean). The probe on E8's final database read
  the fabric 0.171 ns before the core mean at the slow corner and placed a
  ``buf_2`` (0.10 ns) ahead of ``test_clock_branch``.

Trial E9
========

Run R8's route (commit 57c1d80 to its detailed route, the same database
that E6 to E8 started from) with the two ECO stages of commit 953dead
(folder ``build/flow_r9``, make, ten router threads, 2 h 25 min from the
clock stage to the GDS):

- Clock stage, 41 min, started on the files of commit 646f5a3 (953dead and
  adcb77f changed only procedures that this stage does not call): the
  test clock tap as in E8 (``clknet_leaf_3``,
  expected 2.329 ns against a target of 2.444 ns), 175 buffers for 196 far
  registers (E8: 150 for 169), 11 port leaves moved to an earlier tap.
  Setup before it -0.921 ns; its route of 3,270 nets went 11283 2118 1589
  99 10 10 0.
- Extraction of the clock stage's route, 1 min.
- Data stage, 62 min, on that extraction (setup -0.797 ns, hold -0.469 ns
  before it): 36 scan hops between hclk and clk_core registers with two
  delay cells each, ``repair_design``, useful skew (98 cells, the 36 hop
  capture leaves left alone; setup -0.339 ns after it), setup repair to
  +0.207 ns, hold repair to +0.080 ns, 234 SRAM inputs buffered (94 of
  them behind a new delay cell). 940 cells added; its route of 4,733 nets
  went 16427 3146 2828 276 97 51 29 29 2 2 0.
- Antenna rounds and fill, 38 min (1267 321 293 17 3 0; 21 3 0; 10 0).

The final database reads setup -0.235 ns (TNS -0.823 ns) and hold -0.027
ns, and -0.597 ns (83 endpoints) at 8.333 ns. The setup repair's estimate
of +0.159 ns after the hold repair lost 0.394 ns to the extraction: the
worst path's ``fanout15383`` (``buf_2``) drives 0.33 pF at a slew of 1.06
ns, and ``_096044_`` (``o21ai_1``) 70 fF at 1.13 ns.

Sign-off's timing groups on E9 (``signoff run ... -D flow=build/flow_r9
--only slack,clocks,electrical -j 2 --out build/signoff_e9``, 18 min beside
E10 and a stray second route process, see below):

=============================== ========================= =========================
Item                            E8                        E9
=============================== ========================= =========================
setup, func, slow               -0.174 ns, 3 endpoints    -0.235 ns, 7 endpoints
hold, func, fast                -0.177 ns, 97 endpoints   -0.027 ns, 2 endpoints
hold, func, slow                -0.167 ns                 met (+0.030 ns)
hold, shift                     -0.473 ns, 4 to 120       -0.106 ns at fast, 4
                                endpoints; output hold    endpoints (request
                                -0.015 ns at fast         synchronizer); output
                                                          hold met
port skew, func                 met                       0.266 ns (at most 0.5)
clock slew, typical             298.95 ps, 27 pins        145.58 ps (at most 150)
slew / capacitance, slow        2 / 0                     0 / 0
=============================== ========================= =========================

Clocks and electrical pass in full, and sign-off asked for their pending
rows to go. What is left:

- setup: the lookups of finding C2 (``e6_length[0]`` to ``ln_trials[11]``),
  limited by what the ECO's estimate loses once the changed nets are
  routed;
- func hold at fast: two scan hops inside the window test, -0.027 and
  -0.002 ns;
- shift hold: the data input of ``u_cfg.u_sync_req.stage1`` from ``req``
  (-0.106 ns at fast), and ``hold_wdata[14]`` to ``cx_table[239]`` (-0.029
  ns); the hop search of 953dead looked at scan inputs only. Commit
  fbba614 takes data inputs too, and the last pass runs it (not yet run).

Round 1 on E7's final database (trial RT3)
==========================================

ECO round 1 of commit 953dead (the round's SRAM inputs buffered after its
hold repair, scan-hop capture leaves left out of useful skew) on a copy of
E7's final database and extraction (``ECO_INPUT_1=build/rt3_base/final``,
folder ``build/eco_rt3``, five router threads beside E9, 2 h 4 min):

=============================== =============== ===============
Figure, slow corner, 8.333 ns   Base (E7)       After round 1
=============================== =============== ===============
Setup WNS                       -0.572 ns       -0.188 ns
Setup TNS, endpoints            -14.3 ns, 78    -0.422 ns, 4
Hold WNS, slow / fast           -0.031 / -0.092 -0.128 / -0.075
Slew / capacitance misses       2 / 0           0 / 0
Resized                         --              106
Buffers and delay cells added   --              680
Pin swaps (not counted)         --              85
Disturbed, running total        0               786 (1.260%)
=============================== =============== ===============

Useful skew placed 203 delay cells (setup -0.306 ns after it), sizing took
setup to -0.139 ns, and the pin swaps then lost 0.564 ns of TNS and took
WNS to -0.190 ns on the estimate; the round keeps what a move sequence did.
The hold repair spent 318 cells and the SRAM input step 140 (3 of them
behind a new delay cell), most of them inputs over 0.40 ns that were not
over the SRAM's limit. Its route of 4,851 nets went 15111 2843 2293 327 206
71 45 26 26 1 0, and its antenna rounds 546 239 233 1 0 and 25 1 0. The
worst setup path is again the hclk to clk_core crossing into the read
data (``hold_addr[2]`` to ``resp_rdata[4]``, -0.19 ns against one core
period without clock latency), which carries a ``dlygate4sd3_1`` (0.67 ns)
of the base's hold repair; the worst fast hold paths are in lane 1's
window test (``ln_misses[1]`` to ``e7_cx[10]``, -0.08 ns).

Round 2 started and was stopped during its route, to give its cores to
E9's full sign-off; its summary before the route read 2.099% disturbed in
all.

Sign-off's equivalence check on round 1's database (the eco variant with
``-D flow=build/rt3_base -D eco=build/rt3_eco1``, a folder whose
``final.odb`` is a copy of ``round1.odb``, ``--only equiv --out
build/so_rt3_eq1``, 49 s): ``PASS``, 121 of 121 outputs, 4,839 of 4,839
registers' next states, clocks and resets, and 2,888 of 2,888 macro inputs
proved equal to the synthesised netlist. The check compares with
``scan_en`` and ``test_mode`` at 0; the eight ``scan_out`` outputs are not
compared.

Trial E10
=========

E9's database through the last repair pass of commit 989dbb8 (a copy of
E9's folder, ``build/flow_r10``, make, ten router threads; the stages
before the pass kept E9's results, whose scripts differ from 989dbb8 only in
procedures they do not call or in the last pass itself), 1 h 24 min from
the extraction of E9's ECO database to the GDS:

- extraction of the ECO stage's database, 1 min;
- last pass, 60 min (of them about 18 beside a stray detailed-route
  process of an aborted first start of this trial, see below): the fabric
  read 0.128 ns before the core mean in shift mode and got a ``buf_2``
  ahead of ``test_clock_branch``; ``repair_design``; sizing for setup,
  -0.240 to -0.014 ns on the estimate; hold repair to +0.081 ns; 13 SRAM
  inputs buffered. 69 cells added; the route of 3,192 nets (the changed
  ones and every net that reaches an SRAM or block pin) went 6741 978 690
  38 10 10 1 1 1 1 0;
- antenna round and fill, 18 min (234 181 180 0).

The final database reads setup -0.041 ns (TNS -0.049 ns) and hold +0.050
ns; at 8.333 ns -0.403 ns (59 endpoints). The pass lost 0.027 ns from its
estimate to the extraction, against 0.394 ns in E9's data stage, because
it resizes cells in place and adds few nets. Sign-off's timing groups on
E10 (``--only slack,clocks,electrical -j 4 --out build/signoff_e10``, 6
min, the pending rows of commit 4ec9bb1):

=============================== ========================= =========================
Item                            E9                        E10
=============================== ========================= =========================
setup, func, slow               -0.235 ns, 7 endpoints    -0.041 ns, 2 endpoints,
                                                          TNS -0.049 ns
hold, func, slow / typ / fast   +0.030 / +0.053 / -0.027  +0.103 / +0.102 / +0.050
hold, shift, slow / typ / fast  +0.030 / -0.030 / -0.106  +0.103 / +0.023 / -0.076
                                                          (1 endpoint)
output hold, shift, fast        met                       +0.048 ns
port skew, func                 0.266 ns                  0.263 ns
clock slew, typical             145.58 ps                 146.00 ps
slew / capacitance / fanout     0 / 0 / 0                 0 / 0 / 0
=============================== ========================= =========================

Clocks and electrical pass. Three endpoints miss in all:

- setup: ``misses_fraction[1]`` to ``ln_misses[11]`` in lane 1, scale 0,
  and one more, -0.041 ns: a logarithm lookup of finding C2, whose select
  fans out through ``buf_2`` and ``buf_4`` cells at 0.8 ns of slew
  (``runs/e10-worst-paths.txt``);
- shift hold at fast: ``req`` to the data input of
  ``u_cfg.u_sync_req.stage1``, -0.076 ns (E9: -0.106 ns; the test clock's
  ``buf_2`` gave 0.03 ns of it). The hop search of commit fbba614 finds
  this input; it had not been committed when E10 started.

The first start of E10 ran make with eight router threads, a figure that
is part of the detailed route's signature, so make began the detailed
route again; it was stopped at once by its make, but its router process
(found later by its folder, not its command line) ran on for 18 minutes
and was then ended. It wrote only ``logs/droute.log`` of E10's folder;
``droute.odb`` has the same SHA-256 as E9's (checked after the trial). The
second start ran with ten threads, the figure of E9's signatures.

Trial E11 (stopped)
===================

E10's last-pass database taken as the ECO stage's database of a copy
(``build/flow_r11``), with the last pass of commit c8840b1, which takes
data inputs into the hop search (fbba614): a second last pass, to test
the hop step on the request synchronizer and to size the two setup
endpoints again. Its repairs found 950 hops between clocks without a
delay cell and gave them 1,900 delay cells: besides ``req`` to
``u_cfg.u_sync_req.stage1`` and ``ack`` to ``u_ahb.u_sync_ack.stage1``,
every configuration register (``cx_table``, ``log_entry``,
``g_threshold``, ``shadow_nbr_thr``) takes its data input straight from
the fabric's write holding register ``hold_wdata``. E10 had missed shift
hold on the synchronizer alone, so the trial was stopped during its route
(sizing had reached +0.122 ns on the estimate). The search now takes a
data input only where the capturing register's output drives flip-flop
inputs alone, the pattern of a synchronizer's first stage. A probe of that
search on E10's final database (no change made) finds 38 hops: the 36 scan
hops, which already have their delay cells, and the data inputs of
``u_cfg.u_sync_req.stage1`` and ``u_ahb.u_sync_ack.stage1``. No trial has
run it through a route.

Trial E12
=========

The same second last pass on E10's database as E11, in the same folder
(``build/flow_r11``, set up again from E10's), with commit cdeda6e and its
limited hop search (make, ten router threads, 33 min from the extraction
to the GDS):

- extraction of E10's last-pass database, 1 min;
- second last pass, 27 min: the fabric 0.025 ns before the core mean in
  shift mode, left; the data inputs of ``u_cfg.u_sync_req.stage1`` and
  ``u_ahb.u_sync_ack.stage1`` two delay cells each (the 36 scan hops
  already had theirs); sizing for setup, -0.041 to +0.122 ns on the
  estimate; hold repair to +0.081 ns; 3 SRAM inputs buffered. 18 cells
  added; the route of 2,889 nets went 4442 645 420 9 6 6 0;
- no antenna round was needed; fill, final stage and GDS, 5 min.

The final database reads setup +0.123 ns and hold +0.050 ns, and -0.239 ns
(49 endpoints) at 8.333 ns. Sign-off's timing groups on E12 (``--only
slack,clocks,electrical -j 4 --out build/signoff_e12``, 7 min, with the
pending rows of commit 88721bb):

=============================== ========================= =========================
Item                            E10                       E12
=============================== ========================= =========================
setup, func, slow               -0.041 ns, 2 endpoints    +0.123 ns
hold, func, slow / typ / fast   +0.103 / +0.102 / +0.050  +0.133 / +0.105 / +0.050
hold, shift, slow / typ / fast  +0.103 / +0.023 / -0.076  +0.149 / +0.101 / +0.006
removal and output hold, shift  met                       met (+0.097, +0.048 ns
                                                          at fast)
port skew, func                 0.263 ns                  0.263 ns
clock slew, typical             146.00 ps                 145.38 ps
slew / capacitance / fanout     0 / 0 / 0                 0 / 0 / 0
=============================== ========================= =========================

Every item of slack, clocks and electrical passes; the only failing item
was sign-off's own demand that the pending slack row go, since nothing
fails under it. The margins are thin: shift hold at fast +0.006 ns
(``hold_wdata[14]`` to ``cx_table[239]``, a configuration register's data
input from the fabric's write holding register), clock slew 145.38 against
150 ps (``trials_log[119]``), setup +0.123 ns
(``runs/e12-worst-paths.txt``).

E12 was built in steps that the flow at one commit does not repeat: R8's
route (57c1d80), the ECO stages of 953dead, a first last pass of 989dbb8
and a second of cdeda6e. Commit bffb4a4 puts two last passes into the
flow's chain; a make of the whole chain at one commit has not run.

The project's clock report on E12's final database (``make clock-report``
with ``CLOCK_DB`` and ``CLOCK_SPEF`` of ``build/flow_r11``, commit
cdeda6e): clk_core registers 2.807 to 4.059 ns at slow (mean 3.136 ns,
standard deviation 0.193 ns, 1.250 ns across leaves, 0.056 ns within one
leaf), 19 registers on trunk nets; hclk 0.740 to 0.759 ns; SRAM clock lead
0.181 to 0.757 ns at slow, 14 of 24 macro clock pins outside the review's
0.4 to 0.6 ns.

Full sign-off run on E10
========================

``signoff run signoff/chowan_dnr.toml -D flow=build/flow_r10 -j 4
--record --out build/signoff_e10_full`` from a checkout of commit 989dbb8
with the pending rows of commit 88721bb, beside trial E12 and E12's full
run, 86 minutes: ``SIGNOFF OPEN``, 27 checks passed (among them clocks,
electrical, DRC, LVS, equivalence, rtl, bench, gatesim, coverage, mutants,
antenna, routing, power 79.37 mW, IR drop 0.39% VDD and 0.27% VSS); slack
open with the figures of E10's timing groups (setup -0.041 ns, shift hold
-0.076 ns at fast). Its ``runs/signoff.csv`` is not the one committed.

Full sign-off run on E12
========================

``signoff run signoff/chowan_dnr.toml -D flow=build/flow_r11 -j 4
--record --out build/signoff_e12_full`` from a checkout of commit cdeda6e
with an empty pending list, 92 minutes: ``SIGNOFF PASS``, 28 checks passed
(``runs/signoff-e12.rst``). The pending list of the project is empty from
this record on.
