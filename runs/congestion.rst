.. ----------------------------------------------------------------------------
.. congestion.rst: global-route overflow and the bank register placement
.. ----------------------------------------------------------------------------

======================================================
Runs G1 to G3: global-route overflow and its cause
======================================================

The placed design of run P2 kept overflow in global routing. Three global
routes of placed databases found the cause and the fix. Each used the same
router settings: Metal2 to Metal5, a layer adjustment of 0.3 on every layer,
tracks at 0.48 um (x) and 0.42 um (y), and ten extra iterations. Each was run
with a scratch script on a copy of the stage's database and judged by the
router's final congestion table and its marker report, which
``scripts/congestion_map.py`` turns into a text map.

1. Where the overflow was
=========================

Run G1 routed the placement of P2 (commit 26ee712, target density 0.60). The
router's final table gave an overflow of 13,187 (Metal3 4,748, Metal4 3,526),
and 7,742 of it lay in tiles of zero capacity:

.. code-block:: text

   Metal2          418989        214195           51.12%             1 /  5 / 1982
   Metal3          529324        325551           61.50%             9 /  1 / 4748
   Metal4          421183        176467           41.90%             1 /  4 / 3526
   Metal5          524883        224853           42.84%             8 /  1 / 2931
   Total          1894379        941066           49.68%            19 / 11 / 13187

Every zero-capacity tile lay over a bank. The router had run whole nets
straight across the islands from north to south, 52 tiles (374 um) each, where
Metal2 and Metal4 are blocked by the macros. Among them were nets such as
``u_wss.g_bank[3].din[2]``, the output of bank 3's write-data register, whose
bank sits in the south row. The placer had put that register north of the
island. A register between one data source and one macro pin has the same
wire length anywhere on the straight line between them, so the placer has no
reason to keep it on the macro's side. The rest of the overflow sat in the west
half of the core, where the placer had packed the lanes at its target density
of 60% and left the east third nearly empty.

2. Target density
=================

The standard cells fill about 38% of the area that the macros and halos leave
free. Run G2 routed a placement at a target density of 0.45 (flow folder B,
otherwise as P2). The overflow fell to 9,156, with 5,682 still over the
islands. The density change is kept, because it spreads the logic over the
east third, but it does not cure the crossings.

3. Bank registers in front of their pins
========================================

The architecture places each bank's input and capture registers in the band in
front of its pins. The global placement stage now places them there before the
rest of the design (``flow/bank_registers.tcl``): for each bank, the address,
enable and write-data registers and the 64 read capture registers (135 cells)
are sorted by the x of the macro pin they drive or sample and dealt in turn to
the four rows nearest the pin edge outside the halo, each as near its pin as
the previous cell allows. They stay fixed during global placement and are
released afterwards.

A first try held them with placement regions instead. The global placer then
did not converge (overflow stuck near 0.37 after 2,000 iterations, with a
routability congestion figure of 2.40 against 1.23), and it was stopped.

Run G3 routed the placement with the registers in front of their pins, after
legalization only:

.. code-block:: text

   Metal2          418989        201977           48.21%             1 /  1 /  5
   Metal3          529324        298822           56.45%             3 /  0 / 19
   Metal4          421183        141903           33.69%             0 /  1 /  2
   Metal5          524883        196229           37.39%             3 /  0 / 24
   Total          1894379        838931           44.29%             7 /  2 / 50

The table compares the three runs.

===== ================================== ========== ================ ===============
Run   Placement                          Overflow   Over the banks   Wire length um
===== ================================== ========== ================ ===============
G1    P2, density 0.60                   13,187     7,742            8,165,901
G2    density 0.45                       9,156      5,682            8,664,753
G3    density 0.45, bank registers       50         11               7,296,242
===== ================================== ========== ================ ===============

The router took 4 min 14 s on G3 against 6 min 19 s on G1, and the wire
length is 11% below G1's.

4. Run P3
=========

Run P3 is the whole placement stage with both changes (commit 7f536d4), with
repair at the slow corner. Repair removed 97 rebuffer chain cells. The placed
timing improved on P2, since the bank nets are now short:

============ ================ ================ ================ ================
Run          WNS 8.695 ns     TNS 8.695 ns     WNS 8.333 ns     TNS 8.333 ns
============ ================ ================ ================ ================
P2           -0.283           -0.546           -0.645           -34.6
P3           -0.043           -0.072           -0.405           -32.8
============ ================ ================ ================ ================

The target check passes on P3 (outline 1.999:1, 53.00% at the start, 56.55%
placed, no cell in a halo, 228 pins on their edges, chains of 604 and 605
flops with all 4,839 scan flops on a chain), and so does the early sign-off
run (constraints, exceptions, SDC).

Not run
=======

These routes were made without the clock tree and before timing repair, with
ten extra iterations, so they judge the placement only. The global-route
stage of the flow runs on the database after the clock tree.
