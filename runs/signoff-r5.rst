.. ----------------------------------------------------------------------------
.. signoff-r5.rst: run R5 to GDS and sign-off, ECO trial E2, run R6
.. ----------------------------------------------------------------------------

===================================================================
Run R5 to GDS and sign-off; ECO trial E2; clock repairs in run R6
===================================================================

Run R5 is the clock tree of run C3 (the macro clock fix of review finding
F6), routed by make in the flow folder ``build/flow_c``: global route of
commit f4c38e7 (four threads), detailed route with five threads. Its first
detailed route ran under the stage of commit f4c38e7 and ended the session
before it; the antenna rounds ran under the stage of commit a8f52b5, which
starts again from the stage's own first-route checkpoint when its key (the
global route's content, the thread count and the router's settings) matches.
The final stage, the GDS, the hand-off views, the target check, the
gate-level simulations and the full sign-off run were made by make and the
sign-off command from a checkout of commit a8f52b5, whose flow is the one
that built the folder.

Detailed route
==============

Violations after each pass of the first route:

.. code-block:: text

   51098 27993 25190 2949 522 91 28 25 25 4 1 1 1 1 0

5.89 m of wire and 497,204 vias after the first route. The antenna check
then found 117 nets. The first round of diodes and routing went 4,706,
768, 656, 33, 33 and on to 0 violations and left 8 antenna nets; the
second round ended with 0 violations and 0 antenna nets (81 minutes for both
rounds at five threads). The stage's log of these rounds was overwritten by
a start of the stage with twelve threads, which make began because the
thread count is part of the stage's signature; it was stopped within a
minute, before it wrote any checkpoint, and the stage's summary
(``router violations 0``, ``antenna rounds 2``) and antenna report
(``0 net violations``) are those of the five-thread run.

Sign-off
========

``signoff run signoff/chowan_dnr.toml --record`` on the final database,
netlist, SPEF and GDS of R5: 82 minutes beside other runs, ``SIGNOFF FAIL``.
The run wrote ``runs/signoff.csv``. Every check that failed in full falls in
three groups (slack, clocks, electrical), which are open on the pending
list; the other failures were pending rows with nothing left under them
(gatesim, equiv, rtl, antenna, power, ir, record), which are now removed.

============ ========================================================================
Group        Result on R5
============ ========================================================================
lock, design pass
size         pass (83,775 cells in the synthesized netlist, 918,662 um2 of cells)
structure    pass
placement    pass
antenna      pass (no net over the ratio)
grid         pass
equiv        pass (the six macro clock inputs of R4's finding F6 now match)
crossings    pass
parasitics   pass
electrical   open: 94 slew and 9 capacitance misses at the slow corner
slack        open: setup -3.015 ns slow; hold -0.370 ns slow, -0.208 ns fast in
             func; hold -2.235 ns and removal -2.265 ns in shift
corners      pass
clocks       open: port skew 0.874 ns func, 2.331 ns shift; clock slew 921 ps
constrained, pass
exceptions,
sdc
bench        pass (16 of 16)
lvs          pass
coverage     pass
routing      pass
macros       pass
power        pass, 79.779 mW
rtl          pass; 104 of 17,795 compare points rest on 20,000 random cycles
mutants      pass
ir           pass: worst static drop 0.37% on VDD, 0.27% on VSS
gatesim      pass (every bench test on the final netlist)
drc          pass
goals        pass: die_area_um2 3.8961e+06
record       written
============ ========================================================================

Figures of the run: setup slack -3.0147 ns and hold slack -2.2649 ns (the
shift-mode removal of ``hresetn``), 24,535 timed endpoints, 5.8896 m of
wire, core 3.8053e+06 um2, die 3.8961e+06 um2.

Worst paths at every corner in both modes: ``r5-worst-paths.txt``. The
setup misses at the slow corner are the window test's logarithm paths
(``hits_fraction`` to ``ln_hits``), met with 1.338 ns at typical. The func
hold misses are bank 0's address inputs at the slow corner and scan hops
between ``bist_dout`` registers at typical and fast. The shift-mode hold and
removal misses at the fabric registers and the shift port skew of 2.331 ns
are finding F8: the clock stage still feeds the fabric clock multiplexer's
test input through a chain of 21 delay buffers.

SRAM read and input paths, from the final stage's own extraction
(nominal RC, ``reports/final_sram_slow.txt`` and ``final_sram_fast.txt``),
worst of each kind:

====== ======== =============================================== =========
Corner Check    Path                                            Slack (ns)
====== ======== =============================================== =========
slow   setup    bank 1 read data to ``bank_dout[83]``           1.250
slow   setup    ``u_bist.state[1]`` to bank 0's inputs          0.970
slow   hold     line buffer 0 read data to ``line_dout_a[2]``   4.000
slow   hold     ``u_wss.g_bank[0].addr[4]`` to bank 0           -0.410
fast   setup    bank 3 read data to ``bank_dout[213]``          5.830
fast   setup    ``u_bist.state[1]`` to bank 0's inputs          4.980
fast   hold     line buffer 0 read data to ``line_dout_a[2]``   1.220
fast   hold     ``u_wss.g_bank[3].din[25]`` to bank 3           -0.060
====== ======== =============================================== =========

The macro input hold at the slow corner is the tightest SRAM figure; the
macro clocks lead the registers by design (0.4 to 0.6 ns). The clock
arrivals of bank 0's address registers have not been read.

The layout picture of the final stage is ``final-r5.png`` (the stage's
``save_image`` at 2 um a pixel, reduced to 64 colors with ImageMagick's
``convert``). The global route had no overflow, so its congestion map is
empty; the global-route picture is ``groute-r5.png``.

Outline for the lock: unchanged from run R4's record. Synthesized logic
623,309 um2 (run S1) and macros 1,393,352 um2 give, at 53% starting
utilization and 2:1, a core of 2,758.08 x 1,379.70 um and a die of
2,778.24 x 1,402.38 um; the sign-off run on R5 reads die_area_um2 3.8961e+06
and core_area_um2 3.8053e+06.

Own checks on R5: the target check on the final database passed every
item (outline 1.999:1, start utilization 53.00%, pin edges, macro
orientation and halos, Metal2 to Metal5, chains 604 to 605 flops); the
scan shift simulation through all eight chains and the four-state reset
simulation passed on the final netlist.

Trial E2: the ECO stage on R5's first route
===========================================

The ECO stage of commit a8f52b5 (before the placement estimate under the
SPEF of commit 95e7259) was run by hand on a copy of R5's first-route
checkpoint, with its extraction stage before it (eight threads). Before any
change, on the extracted parasitics: setup -2.190 ns, TNS -141.6 ns, hold
-0.408 ns, 42 slew and 4 capacitance misses. The clock repairs moved the test
clock input off the delay chain (4.521 ns, now a tap at an expected 2.171 ns,
21 buffers removed) and buffered 18 far registers; the repairs ended at
setup -0.547 ns, TNS -3.04 ns, hold +0.050 ns (with the changed nets on
wire-load models, since that run predates the placement estimate). 308
cells were added, 21 removed and 5,539 nets routed again. The incremental
global route ended with an overflow of 2,341. Violations after each pass of
the detailed route:

.. code-block:: text

   33170 6317 5282 775 360

The router's report after the fourth pass placed 238 of the 360 violations
inside the macros' outlines, 217 of them on Metal4, and 215 were shorts
with VDD or VSS. The incremental global route, run with
``-allow_congestion``, had given changed nets guides across the macros,
where the router cannot legalize a wire; trial 8 of run E1 held at 152
violations, 137 of them shorts on Metal4, in the same way. The trial was
stopped. The ECO route needs guides that stay off the macros before it can
finish; until then the ECO stage stays outside the chain to the final stage.

Run R6: clock repairs in the global-route stage
===============================================

Since the route of the ECO stage cannot yet finish, its clock repairs moved
into the global-route stage (commit 95e7259), on the router's parasitics,
with an incremental route of their own. R6 starts from R5's clock-tree
database in the flow folder ``build/flow_r6`` (four threads for the global
route, ten for the detailed route).

On the first route: setup -2.365 ns, TNS -923.3 ns, hold -1.394 ns, 315
slew and 18 capacitance misses on the router's parasitics. The test clock
input moved from 4.632 ns on the delay chain to a tap at an expected
3.081 ns (mean core arrival 3.715 ns on these parasitics; 21 buffers
removed); 16 buffers beside far registers; no macro branch behind a clock
gate. The incremental route after them ended without overflow. After
``repair_design``: setup -1.934 ns, TNS -864.9 ns, 5 slew misses, and no
overflow after its incremental route.

Two starts of R6 stopped with EST-0104 (inconsistent parasitics state):
first at ``insert_buffer`` inside the incremental route, then at
``repair_design`` after it; the far-register buffers are now made on the
database, and the placement estimate clears the resizer's marks before the
router's parasitics are estimated again. A third start ran setup repair on
the router's parasitics (2,168 violating endpoints, WNS -1.935 ns) and had
not passed its first report line after 38 minutes; it was stopped, and the
stage keeps timing repair off.

Clock latency on the router's parasitics reads about 1 ns later than on the
extraction: mean core arrival 3.715 ns on R6's first route against 2.761 ns
on R5's extracted route, and the launch clock of the worst global-route path
(``line_dout_b[4]``) 5.07 ns against 3.42 ns extracted. Setup paths between
far branches of the tree are therefore read worse after the global route
than after the detailed route.

A clean clone of commit eb50b9a passed the test command (``bash .ci/run``
with an empty home folder: 6 passed, 0 failed) in 2,785 seconds, beside
R6's ten-thread detailed route.

R6's detailed route (ten threads) reported after each pass of its first
route:

.. code-block:: text

   50357 27029 25872 3013 468 237 56 42 42 6 6 3 3 3 3 3 6 6 6 6 4 4 4 4
   6 6 5 5 5 4 4 1 ... 1

and ended its first route with one violation (5.89 m of wire): a Metal5
short between ``net3710`` and VSS at x 900 um, y 895 to 897 um, on bank 4's
top edge beside the SRAM grid's Metal5 supply straps. The antenna check then
found 112 nets, and the first antenna round was running at this record, so
R6 has no final database, no extracted timing and no sign-off run yet. Its
first-route checkpoint and key are kept, so the stage starts again from
them.
