.. ----------------------------------------------------------------------------
.. trial-synthesis.rst: first synthesis and the choice of NSCALES
.. ----------------------------------------------------------------------------

=======================================
Run S1: trial synthesis and NSCALES
=======================================

The full RTL was synthesized with the project's synthesis stage
(``flow/synth.tcl``, slow-corner Liberty, 8.695 ns) at NSCALES 3 and 2, from
commit 6f85252 with only the package parameter changed. Logic cells count every
kit cell but buffers and ties, as the sizing rule of the specification
(section 10) asks. The macros are the ten SRAMs.

The cell report of each run is given below.

========= ============ ============ ========= ================ ====================
NSCALES   Logic cells  All cells    Flops     Logic area um2   Standard area um2
========= ============ ============ ========= ================ ====================
3         51,462       94,890       5,043     685,139          1,224,796
2         45,341       83,775       4,839     623,309          1,132,700
========= ============ ============ ========= ================ ====================

Both lie above the 32,000-cell estimate. NSCALES 2 comes nearest, so the
package sets NSCALES to 2. NSCALES 4 was not synthesized, since each scale adds
about 6,000 logic cells and it can only move further away. The remaining excess
is in the neighborhood (about 18,000 logic cells for sixteen admission tests
a cycle, the masked sums and the division) and the temporal test's table
lookups, which the function needs. The locked ceiling of 64,000 cells, and the
size check at 1.5 times it, hold with margin.

The difference between all cells and logic cells is almost entirely buffers that
ABC adds for its delay target. The floorplan stage removes them before the core
is sized, and repair at placement buffers the nets again where slew and load
need it.
