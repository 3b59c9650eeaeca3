.. ----------------------------------------------------------------------------
.. eco.rst: ECO stage on the routed database (run E1), global route of run R5
.. ----------------------------------------------------------------------------

=====================================================================
Run E1: ECO on the routed database of run R4; run R5: routes on C3
=====================================================================

The ECO stage (``flow/eco.tcl``, settings in ``flow/config_eco.tcl``) reads
the detailed-route database, repairs clocks, timing and electrical misses on
extracted parasitics, and routes the changed nets again; the final stage now
reads its output. Run E1 applies the stage of this record's commit to the
routed database of run R4 (flow folder of R4, commit 0351e79, clock tree of
run C2), by running ``flow/eco.tcl`` and ``flow/final.tcl`` and the GDS recipe
of the Makefile by hand with ten threads, since make would rebuild that
folder from the clock tree on. Run R5 rebuilds the clock tree (run C3's
settings) and the global route by make in a fresh flow folder.

ECO stage
=========

One round, in this order:

1. Extraction (the kit's OpenRCX rules, nominal) and SPEF read back.
2. The fabric clock multiplexer's test clock input is moved to the ungated
   tree net whose arrival, plus a branch buffer, the multiplexer and the
   fabric tree below it, is closest to the mean core register arrival at the
   slow corner; the delay chain left without a load is removed.
3. Macro clock branches fed from behind a clock gate (review finding F6)
   are moved to the ungated tap that keeps the stage's 0.5 ns lead.
4. Registers more than 150 um from the buffer that drives their clock, with
   a clock slew over 0.18 ns at the slow corner, get a buffer beside them.
5. ``repair_design``, then setup repair (margin 0.20 ns, for the nominal
   extraction against sign-off's maximum RC), then hold repair (margin
   0.05 ns), in functional mode with ``scan_en`` free.
6. Unchanged cells are locked while ``detailed_placement`` legalizes the new
   and resized ones.
7. The wires of every net whose cells changed, and of every net that reaches
   a macro pin or a block pin, are taken out; an incremental global route
   gives the changed nets new guides; the detailed router routes the nets
   without wires and keeps all others; up to three rounds of antenna
   diodes; fill.

Trials on run R4's database
---------------------------

Each trial below was stopped or failed, and each change that followed was
made for the cause found:

========= ============================================================= =====================================================
Trial     What happened                                                 Change
========= ============================================================= =====================================================
1         All 751 registers far from their clock driver got buffers     Only far registers with a high clock slew: 29
          (639); 920 cells added. The incremental global route had      registers, 27 buffers
          not ended after 45 minutes (stopped)
2         172 cells added; the incremental route, with less capacity    ``-allow_congestion`` on the incremental route;
          held back, had not ended after 35 minutes (stopped)           setup repair on all endpoints, not 30%
3         Still in the router's congestion iterations after 15          Five congestion iterations
          minutes (stopped); a stack trace showed ``updateDirtyRoutes``
          calling the maze router again and again
4         Overflow 2,355: the incremental route counts every detailed   A whole global route for the guides (3 min 43 s,
          wire as a blockage. The detailed router then stopped with     overflow 100, no guide marked congested)
          DRT-1010 (non-orthogonal wire) on 20 nets
5         DRT-1010 again on the same nets (tie cells and fanout         Every net that reaches a macro pin is routed again
          buffers to SRAM pins at the bank edges): they were not
          changed; the router refuses, on reading them back, the short
          diagonal segments that it wrote to the off-grid SRAM pins
6         DRT-1010 on ``scan_out[0]`` and ``pix_out_data[3]``: the same Every net that reaches a block pin too
          at the block pins
7         The whole global route had given every net new guides, and    Back to the incremental route of trial 4 (five
          the detailed router routed the whole design again: 612,067    iterations), which keeps the other nets' guides,
          guides read, 325,389 violations at 30% of its first pass      with the macro and block pin nets of trials 5 and 6
          (stopped)
========= ============================================================= =====================================================

Figures of the repair, the same in trials 3 to 7 and in E1 (the stage's
``eco_summary.txt``; slow corner, nominal extraction, before routing):

.. code-block:: text

   before   setup wns -5.733 ns, tns -295.704 ns, hold wns -0.416 ns, 68 slew, 13 capacitance violations
   clock    test clock: core mean 2.695 ns, fabric tree below the input 0.626 ns, target 2.069 ns
   clock    test clock: input was 4.524 ns on delaynet_36_clk_core, now tap clknet_leaf_5_clk_core
            (expected 2.069 ns), 21 buffers without load removed
   clock    macro branch of bank 6: was on gated net clknet_0_u_cfg.g_log[28].entry_clk at 2.252 ns,
            now tap clknet_leaf_10_clk_core (expected 2.262 ns)
   clock    macro branch of bank 1: was on clknet_1_1_0_u_cfg.g_log[47].entry_clk at 2.329 ns,
            now clknet_leaf_14_clk_core (expected 2.307 ns)
   clock    macro branch of bank 0: was on clknet_0_u_cfg.g_cx[8].entry_clk at 2.400 ns,
            now clknet_leaf_2_clk_core (expected 2.242 ns)
   design   setup wns -5.733 ns, 35 slew, 10 capacitance violations
   setup    setup wns -2.650 ns, tns -33.703 ns
   hold     hold wns 0.050 ns, 31 slew, 9 capacitance violations

The tree builder had fed the multiplexer's test clock input through 21 delay
buffers (4.52 ns, against a mean core arrival of 2.70 ns), so that in shift
mode the fabric registers were clocked about 2.4 ns after the core registers:
the cause of sign-off's shift-mode port skew (2.393 ns) and of the shift hold
and removal misses from the AHB inputs and ``hresetn`` on run R4.

Setup repair left -2.650 ns: the worst nets were routed far around
congestion (next section) and the resizer could not rebuffer them
(RSZ-0075, ``makeBufferedNet failed for driver _095414_/Y``).

Detours on run R4's routes
--------------------------

A count on R4's detailed routes (an own query of the database, not a
committed script): 138 nets are longer than 300 um and 2.5 times their
half-perimeter, 453 mm of wire together. The worst path's net ``_029966_``
spans 888 um and is routed over 5,405 um (Metal2 717, Metal3 1,710,
Metal4 1,119, Metal5 1,859 um), which gives its 1.14 pF. The detours come
from the global route: R4's second whole route, after the incremental route
had stopped, removed the overflow by moving such nets around the crowded
bands.

Run R5: clock tree and global route by make
===========================================

The clock-tree stage, run by make in a fresh folder, gave run C3's figures
again (setup -0.068 ns, TNS -0.322 ns, hold +0.050 ns).

With the global-route adjustments of run R4 (Metal3 0.25), the first route
of R5 kept a horizontal overflow of 3 after 30 congestion iterations (29
minutes), and of 2 after 60 in a trial (46 minutes). Every overflowing gcell
lay in the one column at x 619 to 626 um, between y 1,015 and 1,202 um, beside
the TopMetal1 VSS strap at x 626 to 631 um whose via stacks drop to Metal1
every 8.7 um and block the horizontal tracks there (capacity 24 and 26, usage
25 and 27). With 0.15 on Metal3 (commit of this record):

.. code-block:: text

   first route      overflow 0, 7,147,850 um, 8 min 59 s
   repair_design    71 slew and 11 capacitance misses; 75 buffers, 8 resized
   incremental      overflow 0 (no whole route needed), 7,119,561 um
   antennas         320, 45, 8 and 1 diodes; 0 nets left
   fill             116,811 cells; no guide marked congested
   timing           setup WNS -1.935 ns, TNS -852.9 ns (slow); hold -1.394 ns (fast),
                    on the router's parasitics
   stage            24 minutes (R4: 55)

``groute-r5.png`` is the global-route stage's picture of run R5 (cells,
macros, pins and the power grid, 2 um a pixel).

The worst setup path on R5's global route starts at ``line_dout_b[4]``,
whose clock arrives 5.07 ns after the edge against 3.14 ns at the capture
register: a clock-tree arrival, to be read on the detailed route.

State at this record
====================

Run E1 ended with trial 7 stopped in the first pass of its detailed route:
322,212 violations at 30% of the pass, against 8,849 at the same point of
run R4's route of the whole design.

Cause, found by two runs of the detailed router on R4's database with the
wires of its 2,653 macro-pin and block-pin nets taken out and no other
change (own Tcl, not committed; four threads, two iterations):

=========================================== ========================= ===========================
Run                                         Violations at 30% of the  End of the first pass
                                            first pass
=========================================== ========================= ===========================
Without extraction                          815                       3,150 (8 min 43 s)
With ``extract_parasitics`` run first       385,877                   stopped
=========================================== ========================= ===========================

The extraction changes the routed wires in the database that the router
then reads, so the ECO stage must take its parasitics from a database that
it does not route. The extraction is now a stage of its own
(``flow/extract.tcl``, ``droute.spef``), which the ECO stage reads. With it
(trial 8, same repair figures as above, ten threads), the route of the
changed nets reported 8,643 violations at 30% of its first pass and 16,605
at 60%, the scale of a whole first route. Violations after each pass:

.. code-block:: text

   34830 5912 4791 728 357 319 297 245 209 194 163 152 152 152

The count held at 152 for the last three passes (about 10 minutes each) and
the route was still running at this record, so no violation report had been
written and their kind is not known; the ECO stage stays outside the chain
to the final stage until a run has finished clean.

Run R5's detailed route, by make with five threads, reported after each
pass:

.. code-block:: text

   51098 27993 25190 2949 522 91 28 25 25 4 1 1 1 1

and was still running at this record (one violation left, antenna rounds
not reached), so the tree of run C3 has no routed timing yet.

Not run: the final stage, the GDS and sign-off on either run; the
gate-level bench runs since the bench's ``scan_out`` check was removed.
