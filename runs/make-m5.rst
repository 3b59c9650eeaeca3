.. ----------------------------------------------------------------------------
.. make-m5.rst: run M5, the flow with antenna diodes at the SRAM pins
.. ----------------------------------------------------------------------------

==========================================================
Run M5: the flow with antenna diodes at the SRAM pins
==========================================================

Run M5 is ``make`` in the main checkout with an empty build folder on this
machine (15 cores, router threads 10, other stages 4), on the RTL of commit
2f0e9bf and the flow of commit 1cb4363, which adds the diode stage
(``flow/diodes.tcl``) between the clock tree and the route abstracts. Run
M2's GDS of both steppings broke the antenna rule at SRAM inputs, by a
measurement of that GDS with the deck of ``scripts/antenna_gds.py`` (not
repeated here, since M2's build folder is gone), once the metal inside the
SRAMs was counted and a diode was counted only from the metal that joins it:
``u_wss.g_bank[1].u_bank.u_macro/A_BIST_ADDR[5]`` at 239 and
``u_wss.g_bank[7].u_bank.u_macro/A_BIST_ADDR[7]`` at 232 to 236 on Metal4,
and in the base ``u_wss.g_bank[7].u_bank.u_macro/A_BIST_ADDR[1]`` at 226 on
Metal2, against the technology LEF's 200. Sign-off's antenna check
(check_antennas, which sees of an SRAM only what its LEF states) and its DRC
passed them.

1. History of the run
=====================

============================ ================================================
When (December 2026)         What
============================ ================================================
28th, 14:20                  ``make global-place``, then ``make cts`` and
                             ``make final``, with an empty build folder
28th, 14:29                  synthesis and floorplan written
28th, 14:40                  placed database written
28th, 14:55                  clock tree database written
28th, 14:56                  diode stage and route abstracts written
28th, 15:05                  global route written
28th, 15:46                  first detailed route written
28th, 16:08                  detailed route written after three antenna
                             rounds
28th, 16:09 to 16:31         probe: the detailed route streamed to GDS and
                             checked with ``scripts/antenna_gds.py``
                             (section 4)
28th, 16:21                  ECO clock stage written
28th, 16:52                  ECO data stage written
28th, 17:16                  first last pass written
28th, 18:21                  final database and reports written, GDS
                             streamed (18:24)
28th, 18:24 to 18:48         ``scripts/antenna_gds.py`` on the final GDS
                             (the recipe of ``make antenna-gds``): PASS
28th, 18:24 to 19:13         sign-off's full run on the base with
                             ``--record`` (section 6)
28th, 18:24 to 18:34         the ECO rounds started on the base and were
                             stopped in round 1, since the base misses its
                             clock
28th, 18:34 to 18:41         probe: the shift stage's hold repair with the
                             shift constraints at 8.695 ns (section 5)
============================ ================================================

2. Synthesis to the clock tree
==============================

Synthesis, floorplan, placement and clock tree are those of run M2, whose
scripts and RTL they share: 45,365 logic cells (622,381 um2) and 4,842 flops
(``reports/synth_stat.txt``), the core 2,756.64 x 1,379.70 um, and at the
clock tree setup -0.820 ns and TNS -39.885 ns at the slow corner
(``reports/cts_summary.txt``), as in M2.

3. The diode stage
==================

The stage puts one ``sg13g2_antennanp`` beside each signal input of the ten
SRAMs and beside each cell input that an SRAM output drives, at the pin's
edge of the macro just outside its 20 um halo or on the driven cell, then
legalizes (``reports/diodes.txt``):

=============================== ============
Figure                          M5
=============================== ============
Diodes at SRAM inputs           2,888
Diodes at inputs SRAMs drive    640
Legalizer's largest move        76.3 um
Beyond 50.2 um of the nearest   377
other pin of the net
Farthest                        96.2 um
Setup WNS, slow, before, after  -0.820 ns, -0.820 ns
=============================== ============

Of the 377 beyond 50 um, 314 are named in the report by a pin of one of
the eight window-state banks (77 of bank 0, 63 of bank 5, 51 of bank 7, the
rest 10 to 40 a bank) and 63 by a cell on the net. They lie where the rows
below the halo were already full of the banks' address, BIST and data-input
drivers.

4. Global and detailed route
============================

=============================== ============ ============
Figure, slow corner             M5           M2
=============================== ============ ============
Global route overflow           0            0
Global route setup WNS          -1.499 ns    -1.589 ns
Global route setup TNS          -150.3 ns    -133.4 ns
Global route hold WNS           -0.217 ns    -0.662 ns
Detailed route, wire            6,080,634 um 5,984,202 um
Router violations               0            0
Antenna rounds                  3            3
Nets check_antennas still marks 1            1
Extraction setup WNS            -1.646 ns    -1.418 ns
Extraction setup TNS            -101.1 ns    -66.6 ns
Detailed route time             62 min       99 min
=============================== ============ ============

The one net that ``check_antennas`` still marks after the route's antenna
rounds is ``net6038`` into ``wire6038/A`` (``sg13g2_buf_8``), 254.21 on
Metal4 (``reports/droute_antenna.txt``); the ECO stages' antenna rounds
follow.

Probe on the detailed route. ``droute.odb`` was written to DEF, streamed to
GDS with the flow's recipe and checked with ``scripts/antenna_gds.py`` (in
a scratch folder, 16:09 to 16:31). The deck marked two gates, each on its
finger polygons and on every layer from Metal4 up (32 markers), and none
inside an SRAM:

=========================== ======================= ============ ==========
Gate                        Net                     Layer        Ratio
=========================== ======================= ============ ==========
``wire6038/A`` (buf_8)      ``net6038``             Metal4       254.68
``_104844_/A1`` (o21ai_1)   ``net12204``            Metal4       200.33
=========================== ======================= ============ ==========

The first is the net that ``check_antennas`` also marks. The second has no
diode and its driver, ``wire12227`` 465 um away, joins it only above
Metal4; its ratio lies within the 220 that may stand on the GDS.

5. The ECO stages and the final database
========================================

Each figure is the stage's own at the slow corner (``reports/*_summary.txt``
and ``reports/final_summary.txt``):

=============================== ============ ============
Figure, slow corner             M5           M2
=============================== ============ ============
ECO data stage, estimate        -0.636 ns    -0.851 ns
First last pass, extraction     -1.037 ns    -1.351 ns
Third last pass, extraction     -0.058 ns    --
Closing pass, start             -0.153 ns    -0.111 ns
Closing pass, estimate          +0.068 ns    --
Final database, 8.695 ns        -0.379 ns    +0.075 ns
Final TNS                       -1.814 ns    0
Final hold WNS                  +0.036 ns    +0.030 ns
Final at 8.333 ns               -0.741 ns,   --
                                125 endp.
=============================== ============ ============

The shift stage (``flow/eco_shift.tcl``) times shift mode alone. It found
93 hold endpoints (worst -0.212 ns) and inserted 100 delay cells. One of
them, ``hold18240`` (``sg13g2_dlygate4sd3_1``), is absent from the closing
pass's database and present in the final one; it drives ``fanout4145``,
the root of ``u_nbr.n0[11]``'s functional fanout, and adds 0.73 ns to
every functional path from that register. The final database's worst path::

  u_nbr.n0[11]$_SDFF_PP0_/Q       clock 4.18 ns (capture 3.43 ns)
  hold18240/X (dlygate4sd3_1)     delay 0.73 ns
  fanout4145 ... fanout2816       six buffers, 2.88 ns
  35 logic stages                 3.86 ns
  u_nbr.late_products[14]/D       -0.38   slack (VIOLATED)

Probe (a scratch session, no database written): the shift
stage's repair on the closing pass's database with the shift constraints
at 8.695 ns, so that the repair would guard functional setup. The test
mode's own paths (the core reset synchronizer's bypass, the BIST inputs)
then read up to -8.36 ns, and the repair inserted 31 cells and left the
worst hold miss at -0.212 ns (RSZ-0064). That guard does not serve; the
stage needs the functional slack from a session of its own.

The final database keeps all 3,528 diodes of the diode stage.
``check_antennas`` finds 0 nets after the shift stage's antenna round
(``reports/eco_shift_finish_antenna.txt``).

The GDS check on the final GDS (``scripts/antenna_gds.py``, 18:24 to 18:48)
ends PASS: 8 markers, all on the finger polygons of ``_104844_/A1``
(``sg13g2_o21ai_1``) at 200.33 on Metal4 and above, within the 220 that may
stand; none at an SRAM, and none on ``wire6038/A``, which the ECO stages'
antenna rounds repaired.

6. Sign-off on the base
=======================

``signoff run signoff/chowan_dnr.toml -D flow=build/flow --record -j 4``
(signoff 1.6d, 18:24 to 19:13, with ``signoff/pending`` empty) ends
``SIGNOFF FAIL chowan_dnr-base (not signed off): 26 passed; failed: slack,
clocks, electrical``:

=============================== ==============================================
Item                            Result
=============================== ==============================================
setup, func, slow               -0.37909 ns, ``u_nbr.n0[11]`` to
                                ``u_nbr.late_products[14]``; 15 of 11,857
                                endpoints, by 1.814 ns in all
slew, func and shift            10 pins over at slow, 7 at typical, 6 at fast,
                                worst ``_105465_/B`` and ``ANTENNA_54/A``
                                (``net3816``) at 4.96 ns against 2.507
port skew, shift, slow,         1.2065 ns against 1.2 at
``clk_core``                    ``u_wss.g_bank[4].ren``, 2 of 1,402 over
=============================== ==============================================

``net3816`` is driven by ``wire3816`` (``sg13g2_buf_8``) at (741, 945) um
and runs to ``_105465_/B`` at (1834, 945) um and ``_105754_/B`` at (1852,
454) um, with the router's diode ``ANTENNA_54``.

Passed: lock, design, size, structure, equivalence 6 of 6, placement,
crossings, grid, parasitics, corners, coverage (99.34% of lines, 98.05% of
branches), LVS 11 of 11, bench 16 of 16, power (81.64 mW), constrained,
exceptions, sdc, antenna, macros, routing, IR drop (0.311%, 3.73 mV, on
VDD), gatesim 24 of 24, the RTL comparison, DRC 3 of 3 (density not
checked) and mutants (100% and 95%; the survivor ``u_seq.seq_valid``).
Hold +0.0357 ns; functional port skew 0.394 ns and clock slew 141.1 ps at
typical. The record's figures went to ``runs/signoff.csv``, among them the
cell area of 1,003,560 um2 and 6,214,720 um of wire.

After the run, ``signoff/pending`` lists the three failures.
