.. ----------------------------------------------------------------------------
.. global-route.rst: global route of the clock-tree database
.. ----------------------------------------------------------------------------

=================================================
Run R1: global route of the clock-tree database
=================================================

The database of run C1 went into the global-route stage (``flow/groute.tcl``,
commit 6d82b20, four threads): Metal2 to Metal5 for signals and clocks, a
layer adjustment of 0.3 on every layer and 30 extra iterations against
overflow. The stage fails on any overflow, writes the database as
``groute_failed.odb`` and leaves detailed routing unstarted.

The placement alone had routed with an overflow of 50 in ten extra iterations
(run G3). With the tree, the hold cells, the tie cells and the port buffers
(61.0% of the core against 56.6%) and 1,641 clock nets, the router still had
overflow after its 30 extra iterations. It then took the non-default rules off
the clock trunk nets to make room and began a second round of iterations:

.. code-block:: text

   [INFO GRT-0102] Start extra iteration 29/30
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_1_0_4_clk_core_regs
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clk_core
   [INFO GRT-0102] Start extra iteration 1/30

Each extra iteration took about two minutes. A second route of the same
database with the horizontal layers' adjustment lowered to 0.2 (Metal3 and
Metal5, where G3's overflow lay) was started beside it.

Neither route converged, and both were stopped: the first after about 2 hours
45 minutes in its fourth round, with the rules of 37 nets taken off, and the
second in its second round, with 22. No final congestion table was written.

A third route of the same database had every non-default rule taken off
before it started and one extra iteration, to read where the demand lies
before rip-up. Its table and map (``scripts/congestion_map.py``, 50 um tiles,
north up; the marker file holds the first 20,000 markers) show that most of
the overflow again lies over the banks, in tiles of zero capacity:

.. code-block:: text

   Metal2          418989        204496           48.81%             2 /  6 / 3994
   Metal3          529324        290524           54.89%             9 /  1 / 12184
   Metal4          421183        188954           44.86%             1 /  8 / 35373
   Metal5          524883        197783           37.68%             9 /  1 / 10559
   Total          1894379        881757           46.55%            21 / 16 / 62110

   markers 20000, overflow 49215, of which 38716 in tiles of zero capacity
            o###############oo..o#################
            o###############ooooo#################
            ################ooooo#################

The nets with the most overflow are buffered nets of the bank input logic,
each of which reaches one gate in front of each of several banks, in the
north and the south band alike:

.. code-block:: text

   net2863 5: _111242_/A1 (o21ai_1) @744,476  _110895_/A1 @747,926  _109874_/A1 @1326,1171
              _109461_/A1 @396,1168  load_slew2863/X (buf_8) @744,253

The placement had the same nets and routed with an overflow of 50 (run G3).
The clock-tree stage added, among other cells, 1,235 ``wire`` and 237
``load_slew`` buffers from ``repair_design`` under the flow-only slew limit of
1.0 ns (instance counts of the placed and the clock-tree databases). Two more
routes with one extra iteration and no non-default rules tested whether those
buffers pull the nets across the islands. They do not:

============================================== ========== ==============
Database                                       Demand     Overflow
============================================== ========== ==============
Placed (run P3)                                822,743    50,103
After the tree (run C1)                        881,757    62,110
After the tree, 1,473 repair buffers removed   877,546    61,750
============================================== ========== ==============

The figures after one iteration judge the start of the route only: the placed
database that starts at 50,103 ends at 50 after ten iterations (run G3). The
tree adds about 7% of demand and a quarter more starting overflow, and the
router has not converged on it. The added demand has not yet been
split between the 1,641 clock nets, the hold cells, the tie cells and the port
buffers. The next runs measure that split at one iteration each, and then try
a tree without the non-default rules on its trunk and with fewer hold cells,
judged at global route before detailed routing is started.

Not run
=======

Detailed routing, antenna repair after routing, fill, the GDS and the full
sign-off run were not reached in this run.

Run R2: scan stitching fixed
============================

Reading the nets that cross between the north and the south band on the
database of run R1 found 1,271 such nets, of which 744 reached the far band
only through one scan input (``SCD``). The stitching script sorted the west
half of each chain with x as the first key, so that neighbors in a chain lay
in different 20 um bands, up to the full height of the core apart (review
finding F5). With the sort fixed (commit 4f9dd8e), the same global placement
gives:

=================================== ================ ================
Figure                              Before (P3)      After (P4)
=================================== ================ ================
Scan wiring, flop to flop           908,881 um       116,356 um
Scan hops between the bands         790              8
Nets between the bands (tree built) 1,271            475
Placed WNS / TNS at 8.695 ns        -0.043 / -0.072  -0.026 / -0.048
Placed WNS / TNS at 8.333 ns        -0.405 / -32.8   -0.388 / -39.8
=================================== ================ ================

The scan wiring is measured on the placed database (P3) and on the globally
placed one (P4), the band crossings on the clock-tree databases. The tree of
run C2 (the same stage as C1 on the placement of P4) ended at setup WNS
-0.057 ns and TNS -0.176 ns (slow, placement parasitics) and hold +0.050 ns
(fast).

Demand and overflow after one iteration, adjustment 0.3 on every layer:

============================================== ========== ==============
Database                                       Demand     Overflow
============================================== ========== ==============
Placed (run P4)                                700,422    21,483
After the tree (run C2)                        757,495    33,296
After the tree, non-default rules removed      758,433    31,367
============================================== ========== ==============

The demand of the tree database fell by 14% against R1 (881,757), and its
starting overflow by 46%. The non-default rules of the 209 trunk nets account
for about 6% of the overflow. The full route with 0.3 on every layer (run R2)
still had overflow after 30 extra iterations, began a second round in which
the router took the rules off nine clock nets, and was stopped after 45
minutes. The overflow left lies over the islands and in the gaps between
them: nets from the west gap to the centre gap run straight across an island,
and nets from a band to a gap run down across it.

A route of the same database with the adjustment lowered on the upper layers,
which carry few pins (Metal2 0.3, Metal3 0.25, Metal4 0.15, Metal5 0.15),
converged: no overflow, demand 846,909 of 2,161,327 (39.2%), 7,514,431 um of
wire, 17 minutes, with the rule taken off one clock net. The flow now uses
these adjustments (commit 506d786). That preview then stopped at the
incremental route after ``repair_design`` (94 buffers) with GRT-0116, since
incremental routes did not allow congestion; they now do, and their overflow
is read and bounded at 500 (commit 085fd44).

The global router treats Metal5 over every SRAM as blocked
==========================================================

Over the macros the router's horizontal capacity was zero on Metal3 and on
Metal5 alike, although the SRAM abstracts obstruct Metal1 to Metal4 only and
the SRAM layouts hold no Metal5 or Via4 shape (read with KLayout). A one-macro
test design (one 512x64 SRAM, no power grid, one net) isolates it: Metal5
resources are 184,616 with the kit's abstract, 235,620 (the die's full
capacity) with its Metal4 obstructions left out, and still 184,616 with one
extra Metal5 obstruction of 0.5 um. The router thus closes the layer above an
abstract's Metal4 obstructions over the whole macro, so that for it no net can
cross a macro east-west, while the floorplan relies on exactly that. Replacing
the abstract's Metal4 obstructions by a routing blockage on Metal4 over the
whole macro (a run-time copy of the abstract, the kit's files unchanged)
keeps Metal4 blocked (resources 160,773 against 160,692) and frees Metal5
(235,620).

Run R3 and trial T1
===================

Trial T1 ran that floorplan (the change kept outside the flow, in a separate
checkout of commit 4f9dd8e with the adjustments of commit 506d786) through
placement, the tree and global route. Against the route of the same stages on
the kit's abstracts (run R3, below):

=================================== ================== ==================
Figure                              R3 (kit abstracts)  T1 (Metal5 open)
=================================== ================== ==================
Metal5 resources                    658,288            943,862
Demand, of all resources            846,909 (39.2%)    850,897 (34.8%)
Extra iterations to no overflow     51                 25
Global-route runtime                17 min 16 s        6 min 55 s
Setup WNS / TNS after the tree      -0.057 / -0.176    -0.703 / -4.547
Hold WNS after the tree             +0.050             -0.106
=================================== ================== ==================

The placement of T1 differs from P4, since the placer's routability mode reads
the router's capacity, and its tree closed worse; one trial does not say
whether that follows from the floorplan. Setup repair on global-route
parasitics took T1 from WNS -2.596 ns to -0.742 ns (28 endpoints left); hold
repair then found 3,970 endpoints failing, the worst -2.309 ns at a scan enable
(``SCE``), and the trial was stopped there. Run R3 stopped its own setup repair
on global-route parasitics (558 endpoints, WNS -2.355 ns) after 30 minutes
without a finished pass, and was started again without timing repair at
global route (commit 287d9a6), so that the first pass reaches the GDS. The power grid built on such a floorplan is identical
(the same count of shapes and vias on every layer). That floorplan is being
tried as an experiment; the routed base of this record does not use it.

Run R3 results
==============

The global-route stage of commit 7954361 on the tree of run C2 (the same
database as the preview above, rebuilt by make):

====================================== ==========================================
Figure                                 R3
====================================== ==========================================
Overflow, first route                  0 (51 extra iterations, rule taken off one clock net)
Demand                                 846,909 of 2,161,327 (39.2%)
Wire length                            7,514,431 um (7,505,006 um after repair)
Global-route runtime                   20 min 26 s (stage about 35 min with pin access)
repair_design                          94 buffers, 6 resized; overflow 2 after the incremental route
Setup WNS / TNS, slow, 8.695 ns        -2.355 ns / -279.7 ns (global-route parasitics, not repaired)
Hold WNS, fast                         -1.238 ns (global-route parasitics, not repaired)
Antenna diodes                         231 + 24 + 5; 0 net and 0 pin violations after
Fill cells                             116,763
====================================== ==========================================

The worst setup paths at global route start at ``scan_en`` (budget 3.4 ns,
-0.60 ns at ``hold_addr`` and the AHB registers); the worst removal paths run
from ``u_core_reset.stage2`` through the reset fanout to the ``bist_dout``
registers, whose clock arrives at 3.46 ns at the fast corner against 1.91 ns
at the reset synchronizer (-0.10 ns). These are estimates from the router's
guides; the extracted figures come with the final stage.

Not run
=======

The detailed-route stage first stopped at once on a deprecated router option
(DRT-0509, fixed in commit b105f1c). Started again, it finished pin access
(2 min 41 s on 12 threads) and then stopped with DRT-0352, "Input route
guides are congested": the detailed router refuses guides with any overflow,
and the incremental route after ``repair_design`` had left an overflow of 2.
The global-route stage now fails on any overflow left after repair, so that
the next run stops there; the overflow itself is not yet cleared. The final
stage, the GDS, the views, the target check with routed layers, the
gate-level simulations on a final netlist and the full sign-off run were
therefore not run.
