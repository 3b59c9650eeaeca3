.. ----------------------------------------------------------------------------
.. trial-placement.rst: first placement of the full design
.. ----------------------------------------------------------------------------

==========================================
Run P1: trial placement at 115 MHz
==========================================

The full RTL at NSCALES 2 was taken through the project's flow
(``make place``, four threads) from commit 87f10f9: synthesis, floorplan,
pins, scan replacement, power grid, global placement with scan stitching, and
detailed placement with ``repair_design`` and ``repair_timing``. Timing is at
the slow corner (1.08 V, 125 C) with placement parasitics, ideal clocks, 5%
derates and 250 ps setup uncertainty.

Power grid
==========

The first attempt failed ``check_power_grid`` on VDD with every SRAM supply
pin unconnected:

.. code-block:: text

   [WARNING PSM-0039] Unconnected instance u_nbr.u_line0.u_macro/VDD! ...
   [ERROR PSM-0069] Check connectivity failed on VDD.

The shapes showed the cause. pdngen cuts the core TopMetal1 straps at each
macro halo and trims each SRAM grid's TopMetal1 straps to their last via, so
every SRAM grid was an island (for bank 4, straps from 725.1 to 887.3 um
against core straps from 919.2 um). The grid stage now joins the straps of one
column across each gap shorter than 80 um on TopMetal1, which carries no
signal. It added 236 bridges, and both nets then passed:

.. code-block:: text

   TopMetal1 bridges across macro halos: 236
   [INFO PSM-0040] All shapes on net VDD are connected.
   [INFO PSM-0040] All shapes on net VSS are connected.

Floorplan and placement
=======================

The floorplan and placement figures are given below.

======================== ===================================
Item                     Value
======================== ===================================
Core                     2,758.08 x 1,379.70 um (2.0:1)
Die                      2,778.24 x 1,402.38 um
Start utilization        53.00%
Placed utilization       56.49%
Scan chains              8, of 604 to 605 flops
Target check             all items pass (``make check-floorplan``)
======================== ===================================

Timing
======

Before ``repair_timing`` the worst slack was -8.97 ns, on the temporal test's
table lookups, whose select nets were still unbuffered. After repair, the
placed design at 8.695 ns gives:

.. code-block:: text

   period            8.695 ns
   setup wns        -0.404 ns
   setup tns        -1.259 ns

Five endpoints miss, all in the temporal test's log stage of lane 0. The worst
path carries a chain of 30 single-fanout ``rebuffer`` cells (``sg13g2_buf_1``)
that ``repair_timing`` left behind, worth about 3 ns, and a ``sg13g2_nand3_1``
driving 0.12 pF with a 1.62 ns slew:

.. code-block:: text

   1    0.12    1.62    1.33    4.25 v _085536_/Y (sg13g2_nand3_1)
   1    0.00    0.04    0.16    5.51 ^ rebuffer6237/X (sg13g2_buf_1)
   ...  (28 more rebuffer cells)
   1    0.00    0.10    0.15    8.50 ^ _086840_/Y (sg13g2_xnor2_1)
                                 -0.40   slack (VIOLATED)

The same database timed at 8.333 ns, the period of the ECO variant, gives a
worst slack of -0.766 ns and a total of -37.3 ns over ten reported paths. It
was repaired at 8.695 ns only.

The placed slack at 8.695 ns is within 5% of the period (-0.43 ns), which the trial
netlist needed. The chains are the next fix (run P2).

Not run
=======

Clock tree, routing and sign-off timing were not run. A global route of this
placement (``make congestion``) ran all 50 of its extra iterations to remove
overflow, which shows overflow remains, and took about 25 minutes:

.. code-block:: text

   [INFO GRT-0101] Running extra iterations to remove overflow.
   [INFO GRT-0102] Start extra iteration 50/50
   [INFO GRT-0112] Final usage 3D: 3129523
   [ERROR ODB-0269] Unable to open $report_dir/place_congestion.rpt to write markers

The congestion table and map were lost, because the report stage passed the
file name unexpanded to the router. That is fixed, and the amount of overflow
is still to be measured. The flow's layer adjustments (0.65 on Metal2, 0.5 on
Metal3, 0.15 above) and the macro blockages leave Metal2 with 33% of its
tracks and Metal3 with 48%, so those adjustments are the first setting to
question in the next run:

.. code-block:: text

   Metal2     Vertical       624450        206351          66.95%
   Metal3     Horizontal     808118        386404          52.18%
   Metal4     Vertical       632856        507115          19.87%
   Metal5     Horizontal     802713        658288          17.99%
