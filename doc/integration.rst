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
of 2.5% per rail is for the whole path, and the share of the block is given
in the run table.

3. Clocks and resets
====================

``clk_core`` is the readout's pixel clock at 115 MHz (120 MHz on the second
stepping) and ``hclk`` the fabric clock at 50 MHz. The two are asynchronous.
The block's clock trees start at the two clock pins, and their insertion delay
at the slow corner is given in the run table, so that the chip can balance the
readout and formatter registers against it. Port budgets are given from the
mean clock arrival at the block's registers, so the chip must provide the
stated input delay and output delay measured from that arrival.

``rst_core_n`` may be asserted and released at any time; the block
synchronizes it. ``hresetn`` must be released synchronously to ``hclk``, as AHB
requires. The minimum reset lengths are given in the specification
(Chowan-DNR specification, section 8.2).

4. Test
=======

In test mode (``test_mode`` high) the fabric registers run on ``clk_core``, the
core reset synchronizer is bypassed, and every register lies on one of eight
scan chains from ``scan_in[k]`` to ``scan_out[k]``. Shift runs at 25 MHz with
``scan_en`` high. The SRAM macros are tested through the BIST port on the north
edge, synchronous to ``clk_core``, while the block is idle.

5. Hand-off views
=================

``make views`` writes the views of the routed block into the flow's build
folder, as the table lists.

=========================== ===================================================
File                        Content
=========================== ===================================================
``final.gds``               Layout, streamed from the final database
``views/chowan_dnr.lef``    Abstract for placement and routing at the chip
``views/chowan_dnr.v``      Netlist without fill cells
``views/chowan_dnr_*.lib``  Timing model for the slow and the fast corner
``views/chowan_dnr_*.spef`` Extracted parasitics for each corner
``views/chowan_dnr.sdc``    Functional constraints as read by the flow
=========================== ===================================================

Each timing model is written in a session with only its own corner loaded,
because with both corners loaded the fast model takes the slow corner's
clock-to-output delays.
