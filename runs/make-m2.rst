.. ----------------------------------------------------------------------------
.. make-m2.rst: run M2, make signoff on the RTL of commit 2f0e9bf
.. ----------------------------------------------------------------------------

==============================================
Run M2: make signoff on the RTL of 2f0e9bf
==============================================

Run M2 is ``make -j3 signoff`` in a clean clone of commit 2f0e9bf, with an
empty build folder, on this machine (15 cores, router threads 10, other
stages 4). Commit 2f0e9bf changes the AHB slave's handling of the core reset
(design review table, row A1), so both steppings are laid out again from
synthesis. The flow scripts, constraints and sign-off configuration are
those that built run M1's base (commit 691c2d4) and its ECO rounds (commit
2400d9d).

1. History of the run
=====================

============================ ================================================
When (December 2026)         What
============================ ================================================
27th, 11:07                  clone of commit 2f0e9bf, ``make -j3 signoff``
                             started with an empty build folder
27th, 11:24                  placed database written
27th, 11:57                  clock tree database written
27th, 12:12                  global route database written; detailed route
                             started
27th, 13:51                  detailed route written (first route 13:12,
                             then three antenna rounds)
27th, 14:08                  ECO clock stage written; ECO data stage started
27th, 14:17                  trial M3 started beside it (section 5)
27th, 14:46                  ECO data stage written; first last pass started
27th, 15:02                  first last pass written (-1.351 ns on its
                             extraction, unchanged)
27th, 15:08                  the clone pulled to commit 46ed82a (weak-stage
                             buffers in the last passes, section 6); make
                             stopped and started again, and the first last
                             pass reran from the ECO data stage's database
27th, 15:25                  first last pass written: -0.396 ns on its
                             extraction
27th, 15:42                  second last pass and final database written:
                             -0.197 ns at 8.695 ns, one endpoint
27th, 15:47                  the clone pulled to commit fa3b359 (a third
                             last pass); make stopped and started again.
                             The commit also changed the header comment of
                             ``flow/eco_last.tcl``, so all three passes run
                             again from the ECO data stage's database
27th, 16:00 to 16:07         the first two passes wrote the same routed
                             databases as before, so their antenna rounds,
                             fill and extractions were kept
27th, 16:22                  third pass and final database written:
                             -0.111 ns at 8.695 ns, one endpoint
27th, 16:24 to 16:26         target check PASS, scan and reset gate-level
                             runs PASS, disturbed-count cases PASS; the
                             base's sign-off run and the ECO rounds started
                             and were stopped with the session, the
                             sign-off run after its timing and function
                             groups (section 8)
27th, 17:04                  the clone's working tree given the closing
                             stages of commit ed111e0 (section 9);
                             ``make final``: extraction of the third pass
27th, 17:12 to 17:32         closing pass, its extraction, shift stage,
                             its three antenna rounds and fill, final
                             database (+0.078 ns at 8.695 ns)
27th, 17:36 to 18:05         ``make -j3 signoff`` at ed111e0: the base's
                             sign-off run, ``SIGNOFF FAIL`` on port skew
                             and the record alone; the ECO rounds started
                             beside it and were stopped in round 1
27th, 17:47                  clone ``rel2`` of commit 62b774a (section 10)
                             with a copy of the first clone's build folder,
                             ``make -j3 signoff``; the closing pass runs
                             again
27th, 18:18                  final database written (+0.075 ns); the
                             sign-off run that make started was stopped,
                             and a run with ``--record`` started by hand
27th, 18:57                  that run ends ``SIGNOFF PASS chowan_dnr-base:
                             29 passed``; the ECO rounds of 9079181 had
                             started beside it at 18:21
27th, 18:59                  round 2 reads -0.835 ns (a rebuffer chain);
                             the rounds were stopped during round 3
27th, 19:07 to 20:29         the rounds again from round 1 under commit
                             580cae8 (ECO final database 20:25), then its
                             views, gate-level runs and disturbed count
27th, 20:35                  the ECO variant's sign-off run with
                             ``--record`` started (section 12)
27th, 22:46                  clone ``rel3`` with a copy of the second
                             clone's build folder; ``make eco-rounds`` with
                             a first relocation round 6 (22:57 to 23:14,
                             section 13)
27th, 23:27 to 28th, 00:20   rounds 6 and 7 of commit 3cd0a10, final
                             database 00:14, round reports, disturbed count,
                             then the ECO gate-level runs and views
28th, 00:16 to 00:58         the ECO variant's second sign-off run with
                             ``--record`` (section 14)
28th, 01:02 to 01:27         ``signoff run --release`` on each variant
                             (section 15)
============================ ================================================

2. Synthesis and floorplan
==========================

Synthesis reads 83,718 standard cells, of which 45,365 are logic cells
(622,381 um2) and 4,842 flops, with the ten macros
(``reports/synth_cells.txt``). Run M1's synthesis of the RTL before the mend
had 45,336 logic cells at sign-off's count. The floorplan sizes the core from
the standard-cell area after ABC's buffers are removed, 622,403 um2, so the
core is 2,756.64 x 1,379.70 um and the die 2,776.80 x 1,402.38 um
(``reports/floorplan.txt``), 1.44 um narrower than M1's. The macros keep
their rows and lie 0.48 um (B0, B2, B4, B5) or 0.96 um (B1, B3, B6, B7, LB0,
LB1) further west. The supply feed points that ``scripts/power_sources.tcl``
writes from M2's power grid are the committed ones, unchanged.

3. Placement, tree and global route
===================================

The stages up to the global route ended later in the closure than run R8's,
which built the base that M1 signed off (``closure-r8.rst``). The table gives
each stage's setup at the slow corner on its own estimate, from the stage's
summary and log.

=============================== ============ ============ ============ ============
Figure, slow corner             M2 placement M2 tree      M2 global    R8 global
                                                          route        route
=============================== ============ ============ ============ ============
Setup WNS                       -1.346 ns    -0.820 ns    -1.589 ns    -1.168 ns
Setup TNS                       -26.4 ns     -39.9 ns     -133.4 ns    -65.8 ns
Hold WNS, both corners          --           +0.049 ns    -0.662 ns    -0.987 ns
Overflow                        --           --           0            0
Stage time                      17 min       33 min       15 min       22 min
=============================== ============ ============ ============ ============

The placement's setup repair started at -12.401 ns (792 endpoints) and
stopped at -1.315 ns. Its second pass, by sizing alone after 116 rebuffer
chain cells were removed, ended at -1.325 ns (R8: -0.937 and -0.455 ns).
The worst path ends at ``g_lane[1].u_ttest.g_scale[2].g_tested.ln_trials[10]``,
a logarithm lookup (finding C2). Three weak gates on it drive long nets::

  _100129_/Y (sg13g2_nand3_1)    0.12 pF  slew 1.58 ns  delay 1.29 ns
  _100131_/Y (sg13g2_o21ai_1)    0.09 pF  slew 1.34 ns  delay 1.33 ns
  _101146_/X (sg13g2_xor2_1)     0.08 pF  slew 1.06 ns  delay 0.90 ns
                                 -1.35   slack (VIOLATED)

The target check on M2's placed database (``scripts/check_floorplan.tcl``,
run by hand on ``place.odb``) passes every line; its summary lines::

  PASS outline: core 2756.64 x 1379.70 um, 1.998:1 east-west
  PASS placed_utilization: 56.94% (below 70% for routing)
  PASS pin_edges: 228 pins, 0 on a wrong edge
  PASS scan_chains: lengths 605 605 605 606 605 605 605 606, spread 1 (at most 4)
  PASS scan_coverage: 4842 of 4842 scan flops on a chain
  PASS chain_ends: 8 chain ends, 0 on a synchronizer first stage
  check_floorplan: all PASS

The tree stage's repair at a 1.0 ns slew limit buffers such nets and ended
at -0.820 ns. At the global route the worst path launches from
``line_dout_b[1]``, whose clock arrives 0.93 ns after the capture
register's and which drives 0.50 pF at 1.58 ns of slew, and ends at
``u_nbr.down_even_products[0][82]`` (-1.59 ns), the same kind of path as R8's
worst at this stage. Next come five paths from ``scan_en`` to the ``hclk``
registers' scan enables (-0.36 ns), which the one-core-period bound between
the clocks times in functional mode. The global route's picture is
``groute-m2.png``.

4. Detailed route and the ECO stages
====================================

The detailed route left 0 router violations, with 5,984,202 um of wire
after three antenna rounds. One net still breaks an antenna rule
(``reports/droute_antenna.txt``: 1 net, 2 pins); the ECO stages' antenna
rounds follow. The ECO stages time the extraction of the route before each.
Their figures at the slow corner, from ``reports/eco_clock_summary.txt``
and ``reports/eco_summary.txt``, beside run R8's detailed route, from which
M1's base was built:

=================================== ============ ============ ============
Figure, slow corner, extraction     M2 ECO clock M2 ECO data  R8 detailed
                                    stage        stage        route
=================================== ============ ============ ============
Setup WNS at the start              -1.418 ns    -1.339 ns    -0.921 ns
Setup TNS at the start              -66.6 ns     -55.5 ns     -13.2 ns
Setup WNS after the stage's repairs -1.418 ns    -0.851 ns    --
                                    (clock only) (estimate)
Hold WNS after the repairs          -0.363 ns    +0.080 ns    --
=================================== ============ ============ ============

The data stage's worst path at its start (``reports/eco_before.txt``, -1.34
ns) ends at ``g_lane[0].u_ttest.g_scale[2].g_tested.ln_trials[10]``. It
spends 3.2 ns in the fanout tree of the lookup select
``g_lane[0].u_ttest.e6_length[0]``, seven buffers deep, three of them
``sg13g2_buf_1`` cells in series::

  fanout5675/X (sg13g2_buf_1)    5 loads  0.06 pF  slew 0.39 ns  delay 0.47 ns
  fanout5674/X (sg13g2_buf_1)    8 loads  0.07 pF  slew 0.43 ns  delay 0.52 ns
  fanout5673/X (sg13g2_buf_1)    8 loads  0.05 pF  slew 0.33 ns  delay 0.47 ns
  _149493_/X (sg13g2_or3_1)             0.14 pF  slew 0.91 ns  delay 0.80 ns
  _151167_/X (sg13g2_xor2_1)            0.07 pF  slew 0.91 ns  delay 0.79 ns
                                 -1.34   slack (VIOLATED)

The three ``buf_1`` cells are in the placed database already, so the
placement stage's ``repair_design`` built them, and they were still
``buf_1`` cells when the ECO data stage started.

5. Trials M3 and M4: the placement stage
========================================

Trial M3 took M2's globally placed database and ran the placement stage
again with ``sg13g2_buf_1`` left out of its ``repair_design`` only, as the
ECO stage does, to see whether a fanout tree of stronger buffers on the
lookup selects would start the closure nearer R8's. It was judged at the
placement stage's own setup repair, from the log:

=============================== ============ ============ ============
Figure, slow corner, placement  M2           M3           R8
=============================== ============ ============ ============
Setup WNS after the first pass  -1.315 ns    -1.288 ns    -0.937 ns
Setup WNS after the second pass -1.325 ns    -1.396 ns    -0.455 ns
Setup TNS after the second pass -226.9 ns    -229.5 ns    --
Endpoints below 0               62           73           --
=============================== ============ ============ ============

The change gained nothing at placement, where the worst path lies in the
lookups of lane 1 instead of lane 0, so M3 was stopped in its tree stage
and the change was not taken into the flow. The placement's worst paths in
both runs stay in the logarithm lookups of scale 2 (finding C2), which the
placement stage's repair leaves about 0.9 ns further from closure than R8's
placement did on the RTL before 2f0e9bf.

Trial M4 then ran global placement in its timing-driven mode
(``timing_driven`` 1 in ``flow/config.tcl``), from synthesis in the same
folder. Global placement grew the cells by 8.18% for timing on top of 20.24%
for routability, and the placement stage's repair started at -23.847 ns
(1,969 endpoints) and ended at -12.018 and -11.747 ns after its two passes
(1,906 endpoints), against M2's -12.401, -1.315 and -1.325 ns. M4 was
stopped there, and the setting stays off.

6. The last passes and the weak stages
======================================

The ECO data stage ended at -1.354 ns on its extraction, and the first last
pass under the scripts of 2f0e9bf, which resizes cells only, left
-1.351 ns (the second pass's starting figure). The worst path after the
data stage (``reports/eco_last_before.txt``) runs through three cells that
have no larger size and drive long wires::

  _149596_/Y (sg13g2_nor2_2)     0.19 pF  slew 1.20 ns  delay 0.90 ns
  _149635_/Y (sg13g2_nor4_2)     0.04 pF  slew 0.38 ns  delay 0.63 ns
  _151157_/Y (sg13g2_nand3_1)    0.08 pF  slew 1.05 ns  delay 0.89 ns
                                 -1.35   slack (VIOLATED)

The timing ECO rounds already mend such a stage with a buffer beside its
driver (``eco/wire.tcl``). Trial W1 ran the first last pass by hand on the
data stage's database with that step added after the sizing, without a
route. It kept 22 of 30 buffers and took the clock's worst path from -1.354
to -0.09 ns on the estimate after placement, the first three buffers
being those of the stages above (-1.354, -0.685, -0.547 and then -0.144 ns
at ``ln_trials[12]``). The paths from ``scan_en`` to the fabric registers'
scan enables (-0.39 ns) were then the worst of the flow's timing; sign-off's
functional mode holds ``scan_en`` at 0 and its shift mode times it at 40 ns.

Commit 46ed82a puts both into ``flow/eco_last.tcl``: a setup false path from
``scan_en`` for the passes' repairs, as in the ECO rounds, and the weak-stage
buffers after the sizing, a second sizing behind them, and the take-out of
a buffer that the legalizer moves more than 50 um from its driver. The
first last pass under it (``reports/eco_last_summary.txt``), before its
route:

=============================== ============ ============
Step, slow corner, estimate     Setup WNS    Setup TNS
=============================== ============ ============
Start (extraction)              -1.354 ns    -11.051 ns
Sizing                          -1.354 ns    -5.711 ns
Weak-stage buffers, 22 kept     -0.417 ns    -0.528 ns
Second sizing                   +0.026 ns    0
Hold repair, SRAM inputs        +0.026 ns    0
Placed, 0 buffers taken out     +0.026 ns    0
=============================== ============ ============

After its route, antenna rounds and fill, the first pass under 46ed82a read
-0.396 ns on its extraction (TNS -0.739 ns): its route took back 0.42 ns of
the estimate. The second pass kept 6 of 10 weak-stage buffers and ended its
estimate at -0.045 ns, and the final database read -0.197 ns at 8.695 ns on
one endpoint (TNS -0.197 ns), hold +0.054 ns, and -0.559 ns with 64
endpoints below 0 at 8.333 ns (``reports/final_summary.txt``,
``reports/route_8.333.txt``). Its worst path (``reports/final_timing.txt``)
again ends at ``ln_trials[11]`` of lane 0 and scale 2, now behind a
``sg13g2_nand4_1`` that drives 0.05 pF at 0.85 ns of slew::

  _149559_/Y (sg13g2_nand4_1)    0.05 pF  slew 0.85 ns  delay 0.86 ns
                                 -0.20   slack (VIOLATED)

The passes' worst slack on their extractions went -1.354, -0.396 and
-0.197 ns. Each route brings a stage that the pass before could not see to
the worst path, so commit fa3b359 adds a third pass. The base's sign-off run
started on the -0.197 ns database was stopped with it.

============================ ============ ============ ============
Base, slow corner, 8.695 ns  Setup WNS    Setup TNS    Hold WNS
============================ ============ ============ ============
ECO data stage, extraction   -1.354 ns    -26.7 ns     -0.027 ns
First last pass, extraction  -0.396 ns    -0.739 ns    +0.005 ns
Second last pass (final)     -0.197 ns    -0.197 ns    +0.054 ns
M1 final, RTL before 2f0e9bf +0.146 ns    0            +0.051 ns
============================ ============ ============ ============

The first two rows' TNS differ in kind: the ECO data stage's includes the
paths from ``scan_en``, which the last passes leave out.

7. The third pass
=================

The third pass kept 2 of 2 weak-stage buffers and ended its estimate at
-0.072 ns; the final database reads -0.111 ns at 8.695 ns on one endpoint
(TNS -0.111 ns), hold +0.052 ns, and -0.473 ns with 58 endpoints below 0 at
8.333 ns (``reports/final_summary.txt``, ``reports/route_8.333.txt``). The
worst path still ends at ``g_lane[0].u_ttest.g_scale[2].g_tested.ln_trials[11]``.
No stage on it is a weak cell on a long wire any more: it is 36 stages
deep, with 2.1 ns in the fanout tree of the select ``e6_length[0]``, about
1.6 ns in the multiplexer and its wire buffers, and 2.3 ns in the adder
behind the lookup. The base therefore misses 115 MHz by 0.111 ns on the
logarithm lookups of finding C2, after three passes.

The target check on the final database passes every line (``check_floorplan:
all PASS``, 0 wire segments above Metal5 on 63,607 routed nets). The scan
gate-level run passes (8 chains, 1,946 cycles at 40 ns, 0 failures, 120 s),
the reset run passes, and the disturbed-count cases pass at the limit and
fail one cell over it. The base's full sign-off run and the ECO rounds had
started when the session ended them, and neither has a result.

============================ ============ ============ ============
Base, slow corner, 8.695 ns  Setup WNS    Setup TNS    Hold WNS
============================ ============ ============ ============
Second last pass             -0.197 ns    -0.197 ns    +0.054 ns
Third last pass (final)      -0.111 ns    -0.111 ns    +0.052 ns
============================ ============ ============ ============

8. Sign-off on the third pass's database
========================================

The base's sign-off run that make had started on the third pass's final
database (commit fa3b359) ran its groups before the session stopped it; DRC,
LVS and IR drop had not ended. Its printed results (make's log of the run):

=============================== ==============================================
Item                            Result
=============================== ==============================================
setup, func, slow               -0.111 ns, 1 endpoint (``e6_length[0]`` to
                                ``ln_trials[11]``, lane 0, scale 2)
hold, shift, slow / typ / fast  -0.024 / -0.153 / -0.201 ns, 6 / 32 / 34
                                endpoints (``ahb_haddr`` to ``hold_addr``,
                                ``ahb_hwdata`` to ``hold_wdata``)
removal, shift, typ / fast      -0.111 / -0.180 ns, 18 / 28 endpoints
                                (``hresetn`` to the fabric registers)
capacitance, slow               2 pins: ``bank_dout[491]`` 313.2 fF and
                                ``bank_dout[401]`` 312 fF against 300
port skew, func, slow, clk_core 0.561 ns against 0.5: ``u_nbr.u1[30]`` at
                                2.94 ns, mean 3.501 ns; 27 of 136 over
clock slew, typical             222.98 ps against 150 at
                                ``trials_log[515]``, 5 of 4,842 pins
crossings                       one unlisted: ``resp_error`` (clk_core) to
                                ``u_ahb.slave_ready`` (hclk)
=============================== ==============================================

Lock, design, size, structure, placement, antenna, equivalence, bench (16
of 16), grid, parasitics, corners, coverage, macros, gatesim, constrained,
exceptions, sdc, power, mutants, routing and the RTL comparison passed.

Probe sessions on that database and its extraction (``flow/eco_setup.tcl``'s
``eco_open``, no change written) found these causes:

- Shift hold and removal. In shift mode the fabric registers are clocked
  from the core tree through the multiplexer's test input. The tap that the
  ECO clock stage chose (``clknet_3_1_1_clk_core_regs``, driver at (1136,
  248) um) lies about 1.1 mm from the multiplexer at (983, 1255) um; that
  wire alone takes 0.364 ns at the slow corner and reaches the branch
  buffer at 0.694 ns of slew. The fabric registers arrive 0.19 ns after the
  core mean at both corners without derates, against 0.02 ns before it in
  the clock stage's estimate, and the derates take the rest of the margin.
  ``repair_timing -hold`` with the shift constraints alone put 41 buffers
  on those inputs and read +0.052 ns at both corners, removal included.
  The shift constraints cannot be read over the functional ones in one
  session (an input delay with a reference pin cannot be replaced).
- Capacitance. Each net runs from its register past an SRAM bank to two
  loads about 465 um away and is routed in about twice its bounding box
  (0.30 pF of wire). ``repair_design`` estimates the net that it repairs
  and finds no violation; on that database it changed one cell and took
  setup from -0.111 to -0.367 ns on its estimate. The next size of the
  register (``sg13g2_sdfrbpq_2``) meets the limit.
- Port skew. The ECO data stage's useful skew had moved the core mean 0.11
  ns later than the clock stage saw it (3.394 to 3.501 ns), which left the
  ``pix_out`` and ``u_nbr.u1`` registers 0.50 to 0.57 ns before it.
- Clock slew. One buffer of the ``u_cfg.g_log[34]`` gate drives five
  registers spread over 466 um; the far-sink repair had not seen them at
  its slew bound when it ran in the clock stage.
- Setup. The lookup's select ``e6_length[0]`` and the capture register
  ``ln_trials[11]`` hang on the same leaf (``clkbuf_leaf_59``), so the leaf
  delays of the ECO stage cannot help it; the register's setup slack out
  is +2.204 ns and its hold slack +0.515 ns.
- Crossing. ``u_ahb.slave_ready``, the copy of ``hreadyout`` without reset
  of commit 2f0e9bf, takes ``resp_error`` through the same logic as
  ``hreadyout``, which the response's qualified crossing already lists.

9. The closing stages
=====================

Commit ed111e0 adds two stages after the third pass (``make final``):

- ``flow/eco_close.tcl`` on the third pass and its extraction: the
  far-sink repair again, a delay cell ahead of each leaf whose port
  registers lie more than 0.35 ns before the core mean, the next size for
  each driver over its capacitance limit on the extraction, a delay cell at
  the clock pin of a register whose setup slack stays below +0.05 ns, then
  sizing, hold repair and SRAM inputs as in the last passes;
- ``flow/eco_shift.tcl`` on the closing pass and its extraction, with the
  shift constraints alone: hold repair and SRAM inputs.

The response's qualified crossing names ``u_ahb.slave_ready`` too
(``signoff/chowan_dnr.toml``).

In the first clone at ed111e0, the closing pass renamed the ECO stage's
324 far-sink cells and nets, buffered 25 far registers with 21 buffers,
delayed three early port leaves by 0.28 ns, resized the two SRAM output
registers and put a ``sg13g2_dlygate4sd1_1`` (0.20 ns) at
``ln_trials[11]``'s clock pin; its estimate read setup +0.121 ns and hold
+0.080 ns, and its route of 3,192 nets left no violation. On its
extraction the functional group clk_core read +0.08 ns. The shift stage
found shift hold -0.201 ns and put 98 buffers on the AHB inputs and
``hresetn`` (+0.080 ns on its estimate); its route needed three antenna
rounds. The final database read setup +0.078 ns and hold +0.031 ns at
8.695 ns, and -0.284 ns with 60 endpoints at 8.333 ns.

The base's sign-off run on it (``make -j3 signoff``, 17:36 to 18:05):
``SIGNOFF FAIL chowan_dnr-base (not signed off): 27 passed; failed: slack,
clocks, record``.

- slack: every timing item passes (setup +0.0775 ns at slow; hold +0.0307
  ns func and shift at fast); the item that fails is the pending row
  ``chowan_dnr-base:slack``, under which nothing fails any more.
- clocks: port skew 0.5766 ns against 0.5, ``pix_out_data[15]`` at 2.946
  ns against the mean 3.522 ns, 24 of 136 port registers over; clock slew
  passes at 130.93 ps.
- record: four figures outside 2% of ``runs/signoff.csv``, which holds run
  M1's base: cell area 972,889 against 950,909 um2, wire length 6.066 against
  5.870 m, power 81.07 against 79.37 mW, excepted endpoints 2,432 against
  2,438.
- DRC 3 of 3 (1,752 s), LVS 11 of 11, IR drop 0.341% (4.09 mV), electrical
  19 of 19 and crossings 8 of 8 pass.

An LVS run of sign-off on the third pass's database (``--only drc,lvs``,
a copy of its files) passed 11 of 11 in 778 s; its DRC was stopped
unfinished when the run above started.

10. Port registers behind delay cells
=====================================

``useful_skew::port_registers`` traces each output back to its register
through buffers and inverters. The hold repair had put delay cells between
the ``pix_out`` registers and their output buffers, so the trace ended at
a delay cell and none of the 20 counted; the closing pass delayed only the
leaves of ``u_nbr.u1``. Commit 62b774a adds the register behind each output
traced through delay cells too (``close_port_registers``), for the closing
pass's early leaves and its register delay cells. A probe on the first
closing pass's final database found 189 port registers and 8 more early
leaves; after their delay cells the port registers lay 0.354 ns before to
0.032 ns after the mean on the estimate.

The second clone (``rel2``, commit 62b774a, the first clone's build folder
copied) reran the closing pass from the third pass's extraction: 21
far-sink buffers, 10 early port leaves delayed by 0.28 ns (the
``u_nbr.u1`` leaves and the six ``pix_out`` leaves among them), the same two
registers resized and the same delay cell at ``ln_trials[11]``; estimate
setup +0.121 ns, hold +0.080 ns. The shift stage again put 98 buffers on
the AHB inputs and ``hresetn``. The final database reads setup +0.075 ns
and hold +0.030 ns at 8.695 ns, and -0.287 ns with 67 endpoints at 8.333 ns
(``reports/final_summary.txt``, ``reports/route_8.333.txt``).

Sign-off's run on that database with ``--record`` (``runs/signoff-m2.rst``,
18:20 to 18:57) ends ``SIGNOFF PASS chowan_dnr-base: 29 passed``: setup
+0.0749 ns at slow, hold +0.0298 ns at fast in both modes, port skew 0.353
ns, clock slew 131.09 ps, power 81.10 mW, IR drop 0.341%, DRC and LVS pass.
The base of the RTL of 2f0e9bf is signed off at 115 MHz. The
``chowan_dnr-base:slack`` row is gone from ``signoff/pending``, and
``runs/signoff.csv`` holds this run's base figures.

=============================== ============ ============ ============ ============
Base, 8.695 ns                  Setup, slow  Hold, fast   Port skew    Clock slew
=============================== ============ ============ ============ ============
Third pass (fa3b359)            -0.111 ns    shift -0.201 0.561 ns     222.98 ps
First closing pass (ed111e0)    +0.0775 ns   +0.0307 ns   0.577 ns     130.93 ps
Second closing pass (62b774a)   +0.0749 ns   +0.0298 ns   0.353 ns     131.09 ps
=============================== ============ ============ ============ ============

11. ECO rounds on the signed-off base
=====================================

The five rounds ran in the second clone on its final database at 8.333 ns
(-0.287 ns, 67 endpoints, on the base's extraction). The first start
(commit 9079181, which leaves ``repair_design`` out where the extraction
has no slew or capacitance miss) read -0.264 ns after round 1 and -0.835 ns
after round 2: round 2's buffering had strung 29 single-fanout rebuffer
``sg13g2_buf_1`` cells, 23 of them behind the select tree of
``g_lane[0].u_ttest.e6_length[2]``, while its estimate read -0.201 ns. It
was stopped in round 3. A probe that took those 29 cells out of round 2's
database read -0.270 ns on the estimate, and commit 580cae8 makes the
take-out a step of each buffering chunk, after which the buffering
sequence ends (``eco/chains.tcl``). The rounds then ran again from round 1
(``make -j3 -k eco-rounds eco-disturbed-cases eco-views eco-gate-sims``,
19:07 to 20:29). Each figure is at the slow corner on the round's
extraction (``reports/roundN_timing.txt``, ``roundN_shift.txt``,
``roundN_summary.txt``); the counts are running totals:

=============================== ========== ========== ========== ========== ==========
Figure, 8.333 ns                Round 1    Round 2    Round 3    Round 4    Round 5
=============================== ========== ========== ========== ========== ==========
Setup WNS                       -0.264 ns  -0.231 ns  -0.254 ns  -0.216 ns  -0.217 ns
Setup TNS                       -2.704 ns  -0.666 ns  -0.577 ns  -0.271 ns  -0.359 ns
Endpoints below 0               23         7          3          3          3
Estimate before the route       -0.239 ns  -0.210 ns  -0.207 ns  -0.207 ns  -0.212 ns
Hold WNS, func, slow / fast     .113/.025  .129/.030  .129/.061  .128/.062  .128/.060
Hold WNS, shift, fast           +0.025 ns  +0.030 ns  +0.061 ns  +0.062 ns  +0.060 ns
Chain cells taken out           --         12         18         14         18
Resized                         247        290        317        323        331
Buffers added                   53         146        177        192        196
Clones and other cells added    0          8          11         13         14
Disturbed                       300        444        505        528        541
                                (0.470%)   (0.695%)   (0.791%)   (0.827%)   (0.847%)
=============================== ========== ========== ========== ========== ==========

Round 1 sizes and buffers weak stages only and starts from the extraction
(``repair_design`` left out: no slew or capacitance miss). From round 2 on,
each round's first buffering chunk strung a new chain, which the round took
out, so the buffering gained little after round 2; sizing gained under 0.1
ns of TNS a round from round 3 on. Each route took back 0.02 to 0.05 ns of
its estimate. The worst paths are the logarithm lookups of lane 0 (finding
C2). On round 2's worst path (``hits_fraction[3]`` to ``ln_hits[10]`` of
scale 0) the launch clock arrives at 3.99 ns and the capture clock at 3.53
ns, 0.46 ns against the path less 0.31 ns of pessimism removed; the clock
tree is frozen for the clock raise, so the rounds cannot move it.

``make eco-disturbed`` on the ECO final database counts 541 of 63,882
instances (210 added, 331 resized, 0 moved; 0.847%, PASS against 4%). The
scan and reset gate-level runs pass on the ECO netlist, and ``make
eco-views`` built its views. The ECO stepping misses 120 MHz by 0.217 ns
after the five rounds; the miss stands in ``signoff/pending``
(``chowan_dnr-eco:slack:setup/func/slow_1p08V_125C``) with its figure, and
the ``eco_disturbed_percent`` row is gone.

12. The ECO variant's sign-off run
==================================

``signoff run signoff/chowan_dnr.toml -D flow=build/flow -D eco=build/eco
-D variant=eco --record -j 6 --out build/signoff-run/eco-rec`` in the
second clone, with the pending list of this record (20:35 to 21:17):
``SIGNOFF OPEN chowan_dnr-eco (not signed off): 29 passed; open: slack``.

- slack: setup -0.2173 ns at slow (``e6_length[2]`` to ``ln_trials[11]`` of
  lane 0, scale 2; 3 of 11,857 endpoints, -0.359 ns in all), under its
  pending row; hold +0.0604 ns at fast in both modes; the other 41 items
  pass.
- frozen 4 of 4: 0 changes of logic, pins, outline and clock tree against
  the base's final database; equivalence 6 of 6 with the synthesized
  netlist.
- clocks 13 of 13 (port skew 0.355 ns at slow, clock slew 127.95 ps),
  electrical 19 of 19, DRC 3 of 3, LVS 11 of 11, antenna, routing, bench 16
  of 16, gatesim 24 of 24, power 84.81 mW, IR drop 0.355% (4.26 mV).
- record: the 18 eco figures written to ``runs/signoff.csv``.

13. Relocation rounds 6 and 7
=============================

Round 5's worst path (``e6_length[2]`` to ``ln_trials[11]`` of lane 0,
scale 2, -0.217 ns) was read cell by cell on its database (probe
``geo.tcl``). It crossed the core six times between x = 338 and x = 1,725
um, about 6.2 mm of wire, where its launch register, the lookup's select
stages and its capture register lie within 2.7 mm of one another. Two
stages sat beside loads that rebuffers had since taken off the path: the
``inv_16`` ``_148808_`` at x = 663 um between stages at x = 1,700 and
1,725 um, and the ``nor4_2`` ``_149635_`` at x = 901 um between stages at
x = 1,438 and 1,419 um. Sizing and buffering leave cells where they are,
which is why the sizing rounds stalled.

Commit 3cd0a10 adds rounds 6 and 7 (``eco/relocate.tcl`` with
``eco/place.tcl``). A relocation round moves cells of the worst path to
each endpoint below the 0.25 ns margin to the free site nearest one of four
places between the cell's neighbours on the path, keeps a move only where
the endpoint gains on the estimate of the moved cell's nets and nothing
else loses, reads the extraction again after each pass, and then runs the
weak-stage buffers, sizing and hold repair of the sizing rounds. Rounds 1
to 5 keep their sources, so make did not run them again. The rounds ran in
a third clone (``rel3``) holding a copy of the second clone's build folder.

Four probes on round 5's database came first. Moves judged on unlegal
places read +0.098 ns and lost it to the legalizer (-0.028 ns, cells up to
54 um from their places), and a legalization after each move gave most
moves back, so the step keeps its own map of free sites and judges each
candidate on the site itself. The first round 6 (no wire penalty, 22:57 to
23:14) read +0.125 ns on its estimate and -0.291 ns on its extraction: a
move that gained 0.006 ns had left ``wire12319`` driving a 1.5 mm net,
extracted at 0.41 pF against 0.31 pF on the estimate, with 0.89 ns of wire
delay after it. From then on a move must gain 0.01 ns plus 0.15 ns for each
mm of wire that it adds to the cell's nets, and rounds 6 and 7 ran again
(``make eco-rounds``, 23:27 to 00:20):

=============================== ============ ============ ============ ============
Figure, slow corner, 8.333 ns   Round 5      Round 6,     Round 6      Round 7
                                             no penalty
=============================== ============ ============ ============ ============
Cells moved in the round        --           37           26           19
Estimate before the route       -0.212 ns    +0.125 ns    -0.052 ns    +0.099 ns
Setup WNS, extraction           -0.217 ns    -0.291 ns    -0.071 ns    +0.012 ns
Setup TNS, endpoints            -0.359, 3    -0.591, 3    -0.071, 1    0, 0
Hold WNS, func, slow / fast     .128/.060    .098/.061    .098/.060    .131/.061
Hold WNS, shift, fast           +0.060 ns    +0.061 ns    +0.060 ns    +0.061 ns
Router violations               0            0            0            0
Disturbed, running total        541          596          581          620
                                (0.847%)     (0.933%)     (0.909%)     (0.971%)
=============================== ============ ============ ============ ============

Round 6's moves took most of the detour out of the lookup paths, and its
route took back 0.019 ns of the estimate. Round 7 started from round 6's
worst path, where an ``a21oi_1`` (``_149273_``) drove 0.08 pF with a slew of
0.99 ns. Its moves, two weak-stage buffers and sizing read +0.099 ns on the
estimate and +0.012 ns on the extraction, 0 of 11,857 endpoints below 0.
The final stage on round 7 reads setup +0.012 ns and hold +0.061 ns.

``make eco-disturbed`` counts 620 of 63,882 instances (215 added, 361
resized, 44 moved; 0.971%, PASS against 4%). The final stage's picture of
the routed ECO stepping is ``runs/final-eco-m2.png``. ``make eco-gate-sims`` passes
the scan and reset gate-level runs on the ECO netlist, and ``make
eco-views`` built its views.

14. The ECO variant's second sign-off run
=========================================

``signoff run signoff/chowan_dnr.toml -D flow=build/flow -D eco=build/eco
-D variant=eco --record -j 6 --out build/signoff-run/eco-rec2`` in the
third clone on round 7's stepping, with an empty pending list (00:16 to
00:58): ``SIGNOFF PASS chowan_dnr-eco: 30 passed; not applicable: rebuilt,
levels, faults, record``.

- slack: setup +0.0124 ns at slow (``e6_length[1]`` to ``ln_trials[11]`` of
  lane 0, scale 2); hold +0.0605 ns at fast in both modes.
- frozen 4 of 4: logic, pins, outline and clock tree unchanged against the
  base's final database; equivalence 6 of 6 with the synthesized netlist.
- clocks 13 of 13 (port skew 0.355 ns at slow in func, clock slew 127.64
  ps), electrical 19 of 19, DRC 3 of 3, LVS 11 of 11, antenna, routing,
  bench 16 of 16, gatesim 24 of 24, power 84.81 mW, IR drop 0.355% (4.26
  mV).
- record: the 18 eco figures written to ``runs/signoff.csv``.

Nothing in this run was skipped beyond the groups that do not apply; DRC
notes again that density was not checked.

15. Release runs
================

``signoff run signoff/chowan_dnr.toml --release`` ran on each variant in the
third clone at commit 79c7f20, whose scripts are those that built both
steppings, side by side from 01:02 (base ``-j 4``, ``--out
build/signoff-run/base-release``; ECO ``-j 6``, ``--out
build/signoff-run/eco-release``):

======== ================ ========================================================
Variant  Ended            Result
======== ================ ========================================================
base     01:27            ``SIGNOFF PASS chowan_dnr-base: 30 passed; not applicable: frozen, rebuilt, levels, faults``
eco      01:19            ``SIGNOFF PASS chowan_dnr-eco: 31 passed; not applicable: rebuilt, levels, faults``
======== ================ ========================================================

In both, the record check compared 20 of 20 figures with
``runs/signoff.csv`` and passed. DRC notes that the kit's extra rules were
not run, since the block has over 10,000 cells, and that density was not
checked.
