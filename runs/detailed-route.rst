.. ----------------------------------------------------------------------------
.. detailed-route.rst: run R4, global and detailed route to the first GDS
.. ----------------------------------------------------------------------------

===========================================================
Run R4: global and detailed route of the clock-tree database
===========================================================

Run R4 takes the clock-tree database of run C2 (commit 4f9dd8e) through the
global-route stage of commit ac9e27c and the detailed-route stage of commit
0351e79, in the flow folder ``build/flow_c``, with four threads for global
routing and 14 for detailed routing.

Global route
============

The first route is the same as in run R3 (same database, same settings, same
thread count) and ends the same: overflow 0 after 30 plus 23 extra iterations,
the non-default rule taken off one clock net. ``repair_design`` on the
router's parasitics inserted 94 buffers and resized 6 cells, for 87 slew and
16 capacitance misses.

Run R3 had routed the nets that the repair touched with ``-allow_congestion``,
which left an overflow of 2 and 2,297 nets whose guides carried a congestion
mark; the detailed router refuses such guides (DRT-0352). Run R4 routes them
without that option. The incremental route stopped with GRT-0116 (overflow 1
on Metal3), and the stage then routed the whole design again:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          418989        183844           43.88%             0 /  0 /  0
   Metal3          576935        301405           52.24%             0 /  0 /  0
   Metal4          507115        133090           26.24%             0 /  0 /  0
   Metal5          658288        227049           34.49%             0 /  0 /  0
   Total          2161327        845388           39.11%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 7498915 um
   [INFO GRT-0303] Global routing runtime = 00:20:06

With no overflow, the congestion map (``scripts/congestion_map.py``) has no
marked tile; the table above is the congestion record. Antenna repair placed
250, 29 and 7 diodes (0 net and 0 pin violations after), and 116,709 fill
cells were placed. No guide was left with a congestion mark (the stage now
counts them and fails on any). The stage took 55 minutes: 8 minutes of pin
access, two routes of about 20 minutes each, and the repair.

Timing on the router's parasitics, not repaired there (the stage's
``groute_summary.txt``): setup WNS -3.897 ns, TNS -263.1 ns at the slow corner
at 8.695 ns; hold WNS -0.939 ns at the fast corner. The worst setup path runs
from ``g_lane[1].u_ttest.e6_length[0]`` to ``ln_trials[8]`` of the same lane;
its worst stage is a ``sg13g2_nand2_2`` at x = 838 um that drives 0.79 pF to
an ``o21ai`` at x = 1,704 um (slew 3.49 ns, 5.36 ns over two stages), and the
launch clock arrives 0.41 ns after the capture clock:

.. code-block:: text

   3    0.79    3.49    1.35    8.31 v _095414_/Y (sg13g2_nand2_2)
   2    0.01    0.95    4.01   12.32 ^ _100107_/Y (sg13g2_o21ai_1)
   ...
   1    0.04    0.25    0.90   15.51 ^ hold13708/X (sg13g2_dlygate4sd3_1)
                                 -3.90   slack (VIOLATED)

The repair ran before the second route, so that route's long nets were never
seen by it; the net above spans the gap between the west and east bank
islands. The scan-enable paths from ``scan_en`` (input budget 3.4 ns) to
``hold_addr`` and the AHB registers miss by 0.53 ns.

Detailed route, first attempt
=============================

The first detailed route of R4 (stage of commit ac9e27c) reached 0
violations in 77 minutes on 14 threads (47,084 violations after the first
iteration), with 6,131,078 um of wire and 505,087 vias. The antenna check on
the routed wires then found 80 net and 88 pin violations, and the diode
placement failed on all 155 diodes, since the fill already covered every
free site (DPL-0036). The stage ended before it wrote its database, and the
route was lost. Commit 0351e79 writes the first route at once, and takes the
fill out before each antenna round and puts it back after.

Detailed route
==============

The detailed-route stage of commit 0351e79 routed the same global route
again to 0 violations on the first route (47,084 after the first iteration,
77 minutes on 14 threads; the result is the same as the first attempt's).
Antenna rounds on the routed wires: 80 nets (88 pins) got 155 diodes and a
re-route (5,925 violations after its first iteration, 0 at its end); 5 nets
then got 6 diodes and a second re-route, to 0 violations. One net
(``net11521``, one pin) still breaks the antenna rule in the router's own
check after the second round, which is the last the stage allows. The stage
took 1 hour 49 minutes.

Final stage and GDS
===================

The final stage (``flow/final.tcl``, this commit) wrote the final database,
DEF, netlist and SPEF, with OpenROAD's extraction of the kit's rules. Its first
run stopped when the SPEF reader met the macro clock branch names
(STA-1670); the stage now takes the stray backslashes out of those names.
The GDS stage first failed on twelve SRAM sub-cells that the kit's SRAM
layouts hold empty; the Makefile now names them to the merge script, which
still fails on any other empty cell. The GDS is 83 MB.

Timing on the extracted parasitics (``final_summary.txt``, 8.695 ns, slow
corner for setup, fast for hold, functional constraints of the flow):

====================================== ==========================================
Figure                                 R4, final stage
====================================== ==========================================
Setup WNS / TNS, slow                  -5.733 ns / -295.7 ns
Hold WNS, fast                         -0.416 ns
Worst setup path                       ``g_lane[1].u_ttest.e6_length[0]`` to ``ln_trials[8]``, -5.73 ns
Worst crossing path (max delay)        ``hold_addr[2]`` to ``resp_rdata[0]``, -1.93 ns
Worst hold path                        ``bist_dout[1]`` to ``bist_dout[29]`` (scan input), -0.24 ns
Wire                                   6,131,078 um, 505,087 vias (first route)
====================================== ==========================================

The worst setup path is the one of the global-route record above, now with
extracted wire. The worst crossing path starts at ``fanout1514``, a
``sg13g2_buf_2`` driving 0.48 pF at 1.54 ns slew. The worst hold path is a scan
hop between two ``bist_dout`` flops whose clocks arrive 0.55 ns apart at the
fast corner (1.36 ns and 1.91 ns), the unbalanced gated branches already
listed after run C1.

SRAM paths
==========

The worst path of each kind over the ten macros (``final_sram_slow.txt`` and
``final_sram_fast.txt``), on extracted parasitics:

=================================== ==================================== =========== ===========
Path                                Worst path                           Slow (ns)   Fast (ns)
=================================== ==================================== =========== ===========
Read, setup (clock to DOUT to reg)  ``g_bank[0]`` to ``bank_dout[9]``    +1.21       +5.90
Input, setup (reg to macro pin)     ``u_bist.state[1]`` to ``g_bank[4]`` +1.18       --
Input, setup, fast corner           ``bist_addr_q[5]`` to ``g_bank[2]``  --          +4.94
Read, hold                          ``u_line0`` to ``line_dout_a[2]``    +3.76       +0.96
Input, hold                         ``g_bank[0].addr[5]`` to macro       -0.42       -0.06
=================================== ==================================== =========== ===========

The read paths keep 1.21 ns at the slow corner, so they do not yet bound the
raise to 8.333 ns; the address input of the banks misses hold at both
corners, against the macro clock's lead.

Own checks on the final database
================================

- Target check with routed layers (``make check-targets``): all pass
  (outline 1.999:1, start 53.00%, placed cells and macros 60.75% of the core
  without fill, pin edges, orientation, halos, Metal2 to Metal5 only, chains
  604 to 605 flops, no chain end on a synchronizer's first stage). Its first
  run on the routed database failed on two faults of the check itself: it
  counted fill cells into the placed utilization (93.23%), and it followed
  only one buffer back from each ``scan_out`` port, while repair had put two
  in front of chains 0 to 3. Both are fixed in this commit.
- Scan shift simulation on ``final.v``: 8 chains, 1,943 cycles at 40 ns,
  0 failures, 198 s.
- Four-state reset simulation on ``final.v``: no control output unknown
  after reset, 0 failures, 23 s.

Sign-off on the routed base
===========================

``signoff run signoff/chowan_dnr.toml -D flow=build/flow_c`` on the final
database and GDS of R4 (started at commit 0351e79 plus the final-stage,
Makefile and target-check changes of commit 940192b). It ended SIGNOFF FAIL
after 71 minutes: 10 groups passed, the groups below marked "PASS" failed
only on their pending rows (removed since), and the rest are open:

=============== ======== ==================================================================
Check           Verdict  Figure
=============== ======== ==================================================================
lock            PASS     2 of 2
design          PASS     14 of 14
size            PASS     2 of 2
structure       OPEN     19 unread AHB inputs not yet listed; listed since (a run of the
                         structure check alone then passed, 7 of 8, failing only on its
                         pending row)
placement       PASS     its items passed; the pending row is removed
antenna         OPEN     net11521, ratio 218.71 against 200 on Metal3
crossings       PASS     its items passed; the pending row is removed
grid            PASS     its items passed; the pending row is removed
parasitics      PASS     its items passed; the pending row is removed
corners         PASS     its items passed; the pending row is removed
electrical      OPEN     112 slew pins (worst 7.898 ns against 2.507), 17 capacitance pins
                         (worst 1,272 fF against 600), slow corner
slack           OPEN     setup -6.933 ns slow, -0.801 ns typical, +2.321 ns fast; hold
                         -0.368 / -0.176 / -0.203 ns in func; shift hold -2.296 ns and
                         removal -2.333 ns (slow)
equiv           OPEN     6 of 2,888 macro inputs differ: A_CLK and A_BIST_CLK of banks
                         0, 1 and 6
constrained     PASS     19 of 19
exceptions      PASS     3 of 3
sdc             PASS     21 of 21
clocks          OPEN     port skew 0.806 ns (func, slow) and 2.393 ns (shift); clock slew
                         966 ps against 150 at ``bist_dout[58]`` (typical)
lvs             PASS     its items passed; the pending row is removed
routing         PASS     its items passed; the pending row is removed
macros          PASS     its items passed; the pending row is removed
bench           PASS     16 of 16
coverage        PASS     3 of 3
mutants         PASS     2 of 2
rtl             OPEN     the 6 macro clock inputs of equiv; 124 registers undecided (an
                         error, counted as a miss); ``hresetn`` declared synchronous but
                         used as an asynchronous reset
power, ir       OPEN     no activity: the workload on the final netlist stops at 191 ns on
                         the bench's check that ``scan_out`` is zero in functional mode
gatesim         OPEN     12 of 24; every test on the final netlist stops on that check,
                         which the interface no longer promises (review finding F4)
drc             PASS     its items passed (the macros' insides are the kit's black boxes;
                         density not checked, as the run notes); the pending row is removed
goals           PASS     3 of 3; die_area_um2 3,896,100 as the run prints it (3.8961e+06)
record          OPEN     no row in ``runs/signoff.csv``: the run was made without --record
=============== ======== ==================================================================

The equivalence miss is a real fault of the macro clock stage (review
finding F6): it chose, as the tap for each macro's branch buffer, the clock
buffer whose arrival came closest to its target, from every buffer that the
clock reaches, and for banks 0, 1 and 6 those were buffers behind the clock
gates of configuration registers (``clknet_0_u_cfg.g_cx[8].entry_clk``,
``clknet_1_1_0_u_cfg.g_log[47].entry_clk`` and
``clknet_0_u_cfg.g_log[28].entry_clk``, read from the final database). Those
banks are clocked only while the gate is open. The own gate-level
simulations do not exercise the banks and did not see it.

"PASS" above for placement, crossings, grid, parasitics, corners, LVS,
routing, macros and DRC means that every item of the check passed and the
check failed only on its pending row, which was then removed. The worst
paths of both modes at every corner are in ``r4-worst-paths.txt``; the layout
picture of the final stage is ``final-r4.png``. Levels and faults were not
applicable (no hardened block, no listed fault).

The setup misses at the slow corner (471 of 11,851 endpoints) come from long
nets between the west and east bank islands and from the unbalanced clock
branches; the hold misses in func sit at the bank address inputs (against the
macro clock's lead) and on scan hops between gated branches. In shift, the
AHB write-data inputs and ``hresetn`` miss hold and removal by up to 2.3 ns
against the clock tree's insertion delay, with the shift budget's 0 ns minimum
input delay. None of this has had repair on routed parasitics yet.

Outline for the lock
====================

Synthesized logic 623,309 um2 (run S1) and macros 1,393,352 um2; at 53%
starting utilization and 2:1 the core is 2,758.08 x 1,379.70 um and the die
2,778.24 x 1,402.38 um = 3,896,148 um2. The routed base keeps that outline
(the target check above), and the sign-off run reads die_area_um2 =
3.8961e+06 (core 3.8053e+06 um2, cells 9.1829e+05 um2 with the tree, repair,
diodes and fill, wire 6.1293e+06 um).

Run C3: clock tree with the macro taps fixed
============================================

The clock-tree stage with the fix of finding F6 (``flow/macro_clock.tcl`` of
commit a1cdbfb), run by hand with four threads on the
placed database of run P4 in its own folder: every macro's branch buffer now
hangs on a net of the ungated tree (``clknet_leaf_22_clk_core``,
``clknet_leaf_4_clk_core`` and ``clknet_3_*_clk_core_regs`` nets, read from
its database), and the branch names carry no backslash. The macro leads are
0.411 to 0.589 ns (banks 0, 1, 4 and 6 took new taps: 0.589, 0.426, 0.497 and
0.531 ns). After the tree and its repair, on placement parasitics: setup WNS
-0.068 ns, TNS -0.322 ns at 8.695 ns, hold +0.050 ns (run C2: -0.057,
-0.176, +0.050). The global and detailed routes have not been rebuilt on it.
