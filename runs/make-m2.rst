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

The tree stage's repair at a 1.0 ns slew limit buffers such nets and ended
at -0.820 ns. At the global route the worst path launches from
``line_dout_b[1]``, whose clock arrives 0.93 ns after the capture
register's and which drives 0.50 pF at 1.58 ns of slew, and ends at
``u_nbr.down_even_products[0][82]`` (-1.59 ns), the same kind of path as R8's
worst at this stage. Next come five paths from ``scan_en`` to the ``hclk``
registers' scan enables (-0.36 ns), which the one-core-period bound between
the clocks times in functional mode. The global route's picture is
``groute-m2.png``.
