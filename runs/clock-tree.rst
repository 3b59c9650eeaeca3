.. ----------------------------------------------------------------------------
.. clock-tree.rst: first clock tree and repair at both corners
.. ----------------------------------------------------------------------------

==============================================
Run C1: clock tree and repair at both corners
==============================================

The placement of run P3 (commit 7f536d4, bank registers in front of their
pins, target density 0.45) was taken through the clock-tree stage
(``flow/cts.tcl``, four threads) of commit 6d82b20. Timing is at the slow
corner for setup and the fast corner for hold, with propagated clocks and
placement parasitics.

1. Netlist clean-up before the tree
===================================

Three faults of the placed netlist were found on the way and are mended at the
start of the stage.

- Synthesis leaves one tie cell for each constant. Every flop without a reset
  took ``RESET_B`` from one ``sg13g2_tiehi``, a net of 4,167 pins that the
  router warned about and that breaks the fanout limit of 8. Each load now
  gets a tie cell beside it (4,166 tie-high and 112 tie-low cells).
- Scan stitching moves ``scan_out[0]`` off the tie-low net, which kept the
  port's name. A netlist written from the database then shorted the tie cell
  to chain 0's output (run V1). Nets named after a port that they no longer
  connect to are renamed.
- No port had a buffer of its own. ``buffer_ports`` adds 76 input and 129
  output buffers. The clock ports are left to the tree builder, so ``hclk``
  still drives the test clock multiplexer directly.

2. Tree
=======

The tree builder found the register tree, the clock gates (90 sinks) and the
fabric clock behind the multiplexer:

.. code-block:: text

   [INFO CTS-0011]  Clock net "clk_core" for macros has 90 sinks.
   [INFO CTS-0011]  Clock net "clk_core_regs" for registers has 3754 sinks.
   [INFO CTS-0010]  Clock net "fabric_clk" has 51 sinks.
   [INFO CTS-0015]     Created 833 clock nets.
   [INFO CTS-0017]     Max level of the clock tree: 7.

The mean register arrival of ``clk_core`` at the slow corner is 3.091 ns. The
macro branch buffers put the SRAM clock pins 0.411 to 0.569 ns ahead of it,
all within the specified 0.4 to 0.6 ns:

.. code-block:: text

   mean register arrival slow 3.091 ns, target lead 0.500 ns
   u_nbr.u_line0.u_macro                    A_CLK       arrival 2.679 ns  lead 0.411 ns
   u_wss.g_bank\[2\].u_bank.u_macro         A_CLK       arrival 2.522 ns  lead 0.569 ns
   u_wss.g_bank\[1\].u_bank.u_macro         A_CLK       arrival 2.579 ns  lead 0.511 ns

The branches behind the clock gates are not balanced with the rest. The
fastest and slowest register arrivals at the fast corner differ by about
1.06 ns, between a register behind a gate and one on the main tree:

.. code-block:: text

   1.30 source latency g_lane[0].u_ttest.pending_thr[41]$_DFF_PN0_/CLK ^
  -2.36 target latency g_lane[1].u_ttest.g_scale[2].g_tested.active_threshold[9]$_DFF_PN0_/CLK ^
  -1.12 hold skew

3. Repair
=========

The constraints are read again with the tree built, so that the port budgets
count from the propagated mean arrival. A flow-only slew limit of 1.0 ns makes
``repair_design`` buffer the weak gates on long table-lookup nets that run P2
found. Setup repair removed 36 rebuffer chain cells and repaired once more
without buffering. Hold repair found 1,017 endpoints and inserted 701 delay
cells. The table gives the figures.

=========================== ===================
Figure                      C1
=========================== ===================
Setup WNS, slow, 8.695 ns   -0.092 ns
Setup TNS, slow             -0.416 ns
Hold WNS, fast              0.036 ns
``clk_core`` mean arrival   3.091 ns (slow)
Macro lead                  0.411 to 0.569 ns
Cell and macro area         2,320,888 um2 (61.0%)
=========================== ===================

The stage takes about 25 minutes, 20 of them in ``repair_design`` after the
tree. That step also buffers ``scan_en`` (4,929 pins), since the flow leaves it
free, but which nets take the time was not measured.

Not run
=======

The shift mode was not timed in this stage. Its hold at the links between the
fabric and core domains, which shift on one clock through the multiplexer, is
left to the sign-off run.
