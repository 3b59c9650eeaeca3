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
