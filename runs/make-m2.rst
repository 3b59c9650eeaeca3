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
