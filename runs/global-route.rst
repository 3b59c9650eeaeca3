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

Neither route had finished when this record was committed, so their final
congestion tables and maps are not part of it.

Not run
=======

Detailed routing, antenna repair after routing, fill, the GDS and the full
sign-off run were not reached in this run.
