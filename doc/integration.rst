.. ----------------------------------------------------------------------------
.. integration.rst: notes for placing the block on the logic die
.. ----------------------------------------------------------------------------

===============================
Chowan-DNR integration notes
===============================

The logic die carries four instances of ``chowan_dnr``, one for each quadrant
of the 256 x 128 pixel array, each between its quadrant's readout and the
frame formatter. This document gives what the chip needs to know to place,
supply, clock and time one instance. Ports and registers are specified in the
interface specification (Chowan-DNR interface).

1. Outline and pins
===================

The block is a rectangle of about 2:1 with its long side east-west. It must be
placed unrotated, because the pin edges face the data flow, as the table shows.

============ ================================================ =======
Edge         Ports                                            Layer
============ ================================================ =======
West         ``clk_core``, ``rst_core_n``, ``pix_in_*``       Metal3
East         ``pix_out_*``                                    Metal3
North        ``hclk``, ``hresetn``, ``ahb_*``, ``bist_*``     Metal2
South        ``test_mode``, ``scan_en``, ``scan_in``,         Metal2
             ``scan_out``
============ ================================================ =======

Signal pins lie between the macro rows on the west and east edges and over
the gaps between the macros of the north and south rows. Signals and clocks
use Metal1 to Metal5. The block's supply pins are its TopMetal1 straps.
TopMetal2 is left free for the chip.

2. Supply
=========

The block has one supply, ``VDD`` and ``VSS`` at 1.2 V nominal. The SRAM array
supply ``VDDARRAY`` is joined to ``VDD`` inside the block. The chip is expected
to run TopMetal2 straps east-west over the block, one ``VDD`` and one ``VSS``
strap every 150 um, with the first ``VDD`` strap 37.5 um above the block's
south edge and each ``VSS`` strap 75 um above its ``VDD`` strap, joined by
vias to every TopMetal1 strap of the same net that they cross. The static IR
drop of the block is analyzed with those crossings as ideal feed points
(``scripts/power_sources.tcl`` writes them for sign-off), so the drop that the
chip's own grid adds up to the TopMetal2 straps comes on top. The requirement
of 2.5% per rail is for the whole path. On run M2's base the full sign-off
run read a static drop of 0.341% (4.09 mV, the worse rail) from those feed
points, at 81.10 mW (``runs/signoff-m2.rst``), so the chip's grid up to the
TopMetal2 straps may add up to about 2.1% per rail.

3. Clocks and resets
====================

``clk_core`` is the readout's pixel clock at 115 MHz (120 MHz on the second
stepping) and ``hclk`` the fabric clock at 50 MHz. The two are asynchronous.
Both clocks must run in functional mode, because a core-register access waits
on both. The block's clock trees start at the two clock pins. The chip
balances the readout and formatter registers against their insertion delay,
which the project's clock report read on run M2's base and its extraction
as the table gives (register clock pins, ns; ``make clock-report``).

============== ====== ========= ======= ======= ======= =====
Clock          Corner Registers Minimum Mean    Maximum Skew
============== ====== ========= ======= ======= ======= =====
``clk_core``   slow   4,788     2.927   3.525   4.626   1.699
``clk_core``   fast   4,788     1.379   1.713   2.282   0.903
``hclk``       slow   54        0.749   0.752   0.758   0.009
``hclk``       fast   54        0.320   0.323   0.325   0.005
============== ====== ========= ======= ======= ======= =====

The spread of ``clk_core`` is intended: useful skew delays the leaves of
registers that capture long paths. The timing models carry the insertion
delay of each corner, and the port budgets are referred to the mean. Port budgets are given from the
mean clock arrival at the block's registers, so the chip must provide the
stated input delay and output delay measured from that arrival.

``rst_core_n`` may be asserted and released at any time; the block
synchronizes it. ``hresetn`` must be released synchronously to ``hclk``, as AHB
requires. The minimum lengths, from the specification (Chowan-DNR
specification, section 8.2), with both clocks running:

=============== =================================================
Reset           Minimum length
=============== =================================================
``rst_core_n``  four ``hclk`` periods (80 ns) and three ``clk_core``
                periods
``hresetn``     two ``hclk`` periods (40 ns)
=============== =================================================

4. Test
=======

In test mode (``test_mode`` high) the fabric registers run on ``clk_core``, the
core reset synchronizer is bypassed, and every register lies on one of eight
scan chains from ``scan_in[k]`` to ``scan_out[k]``. Shift runs at 25 MHz with
``scan_en`` high. The 4,842 scan flops lie on chains of 605 and 606 flops
(run M2's scan stage), so a load takes 606 shift cycles. The functional
mode holds ``test_mode`` and ``scan_en`` at 0, and the timing models are of
that mode. The SRAM macros are tested through the BIST port on the north
edge, synchronous to ``clk_core``, while the block is idle; the macro
wrappers hold the SRAM enables low while ``test_mode`` is high.

5. Hand-off views
=================

Each stepping is handed over as views written from its own final database,
one corner or mode to a session, as the table shows.

========= ======= ======== ==================== ==================
Stepping  Clock   Period   Command              Folder
========= ======= ======== ==================== ==================
Base      115 MHz 8.695 ns ``make views``       ``build/flow``
ECO       120 MHz 8.333 ns ``make eco-views``   ``build/eco``
========= ======= ======== ==================== ==================

5.1 Files
---------

The files of each stepping lie in its folder as listed.

============================== ===============================================
File                           Content
============================== ===============================================
``final.gds``                  Layout, streamed from the final database
``views/chowan_dnr.lef``       Abstract with pins, supply straps and
                               obstructions
``views/chowan_dnr.v``         Netlist without fill cells
``views/chowan_dnr_slow.lib``  Timing model, slow corner, functional mode
``views/chowan_dnr_fast.lib``  Timing model, fast corner, functional mode
``views/chowan_dnr_slow.spef`` Parasitics, slow corner
``views/chowan_dnr_fast.spef`` Parasitics, fast corner
``views/chowan_dnr_func.sdc``  Constraints, functional mode
``views/chowan_dnr_shift.sdc`` Constraints, scan shift mode
============================== ===============================================

5.2 Corners
-----------

The corners are those of sign-off, with the kit's libraries and an
extraction whose capacitance is scaled as the table gives.

====== ====================== ====================== ===================
Corner Standard cells         SRAM macros            Capacitance scale
====== ====================== ====================== ===================
slow   1.08 V, 125 C          1.08 V, 125 C          1.12
fast   1.32 V, -40 C          1.32 V, -55 C          0.88
====== ====================== ====================== ===================

The scale stands on the unit line of each SPEF (``*C_UNIT 1.12 PF`` at the
slow corner), so a reader that applies the unit gets the corner's
capacitance. Each timing model is written in a session with only its own
corner loaded, because with both corners loaded the fast model takes the
slow corner's clock-to-output delays. On trial E4's final database (run R7's
first route with the ECO stage), the 129 clock-to-output arcs of the fast
model were 0.38 to 0.48 of the slow model's at the smallest load.

5.3 Use at the chip
-------------------

The chip places and routes the block from the LEF and times it from the
timing model of each corner. The models hold setup and hold arcs from the
inputs to the clock pins, clock-to-output arcs, and the clock insertion delay
(``max_clock_tree_path`` and ``min_clock_tree_path``), so the block's clock
trees are inside every arc. For flat timing the chip reads the netlist and
each corner's SPEF under the instance's path instead.

The models are written without the driving cell that the constraints set on
every input, because the timer counts the clock port's driving cell into
every arc of a model, and the chip's own clock driver would then be counted
twice. On trial E4's database, a slow model written with the driving cell had
clock-to-output arcs 0.05 to 0.18 ns longer at the smallest load, which would
hide hold misses at the chip's receivers.

5.4 Constraints by mode
-----------------------

Each SDC holds the mode's constraints with the settings that sign-off reads
them with, written out by the timer after it read both corners' parasitics. Each port budget names the
register nearest the mean clock arrival at both corners as its reference pin.
The files name that register and the fabric clock multiplexer, which lie
inside the block, so they apply to the netlist and not to the timing model.
They keep the drive of ``sg13g2_buf_4`` on every input and a load of 20 fF on
every output, with which the budgets were signed off. The table gives the
settings of each mode.

====== ================================ ============= =========== ==============================
Mode   File                             ``test_mode`` ``scan_en`` Clocks
====== ================================ ============= =========== ==============================
func   ``views/chowan_dnr_func.sdc``    0             0           ``clk_core`` at the stepping's
                                                                  period, ``hclk`` at 20 ns
shift  ``views/chowan_dnr_shift.sdc``   1             1           ``clk_core`` at 40 ns
====== ================================ ============= =========== ==============================

6. Steppings
============

The ECO stepping is the base's routed database changed by timing ECO rounds
at 8.333 ns. It keeps the base's outline, pins, supply straps and clock
tree, and its logic is proven equal to the frozen netlist by sign-off's
equivalence check; sign-off's frozen check holds the logic, pins, outline
and clock tree against the base's final database. The rounds resize cells,
add buffers, split loads, move data-path cells to free sites and add hold
delay cells on data paths, and route the changed nets; they may change at
most 4% of the base's instances. The chip therefore uses the same LEF
footprint and pin positions for both, but the timing models, SPEF, netlist
and GDS of the stepping that it builds, since arcs differ. The functional SDC of the ECO stepping sets
``clk_core`` to 8.333 ns; the shift SDC is the same for both.

================================ ======================== ========================
Figure                           Base (M6, 8.695 ns)      ECO (M2 r7, 8.333 ns)
================================ ======================== ========================
Setup slack, slow                +0.0928 ns               +0.012 ns
Hold slack, func, fast           +0.0419 ns               +0.061 ns
Hold slack, shift, fast          +0.0635 ns               +0.061 ns
Power (sign-off workload)        81.68 mW                 84.81 mW
Static IR drop (sign-off)        0.311% (3.73 mV)         0.355% (4.26 mV)
Instances disturbed              --                       620 of 63,882 (0.971%)
================================ ======================== ========================

The base column comes from run M6's full sign-off run
(``runs/make-m6.rst``), which ends ``SIGNOFF PASS``: the RTL of commit
2f0e9bf laid out with the diode stage (section 7) and the flow of commit
e7cf05d; its GDS passes the stricter antenna check. Run M7 laid the same
base out again from an empty build folder, and its sign-off run gave the
same figures (``runs/make-m7.rst``). The ECO column comes
from run M2's full sign-off run (``runs/signoff-m2.rst``), on the same RTL:
five sizing rounds of commit 580cae8 and two relocation rounds of commit
3cd0a10 on M2's base, made before the diode stage, whose GDS breaks the
antenna rule at two SRAM inputs. The ECO stepping of the present flow is
not finished (its rounds on M7's base had reached round 5 of 7), so only
the base is ready for hand-off. ``make views`` builds the base's views
from the base's final database.

7. Antenna protection at the SRAM pins
======================================

The router's antenna check reads the SRAMs' LEF, which gives each pin's
own metal as one figure and leaves out the metal and gates inside the
macro that the layout's antenna rules count; an SRAM input's own wire takes
up to 41% of the limit. The flow therefore puts an ``sg13g2_antennanp``
beside each of the ten SRAMs' signal inputs (2,888) and beside each cell
input that an SRAM output drives (640) before global routing
(``flow/diodes.tcl``), and repairs the rest with the router's own antenna
rounds. ``make antenna-gds`` and ``make eco-antenna-gds`` check each
stepping's GDS with the kit's antenna deck changed so that a diode counts
only from the metal that joins it, with the SRAMs' layouts in place; the
kit's deck as it stands counts a diode that only a higher metal joins.

The diodes lie outside the macros' 20 um halo; on run M5, 3,151 of the
3,528 lay within 50 um of the nearest other pin of their net and the
farthest 96 um from it (``runs/make-m5.rst``), and the final GDS check of
M5 and of M6 (``runs/make-m6.rst``) marked no gate at an SRAM. The base's
last passes put a buffer ahead of some SRAM pins, which leaves the pin on
a net without a diode: 480 such nets (691 pins) on run M7's final
database (``make diode-check``). The ECO rounds put the diode on each net
at an SRAM that reaches them without one and on each such net that their
repairs make, and stop on a net still without one
(``flow/sram_diodes.tcl``); ``make eco-diode-check`` judges the ECO
stepping's final database. A chip that routes its own nets to the block's ports
sees no SRAM pin, since the SRAMs lie inside the block and reach no port.
