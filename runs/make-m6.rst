.. ----------------------------------------------------------------------------
.. make-m6.rst: run M6, the shift stage within the functional bounds
.. ----------------------------------------------------------------------------

=======================================================
Run M6: the shift stage within the functional bounds
=======================================================

Run M6 lays out the last two stages of the base again on run M5's closing
pass (``eco_close.odb`` and its extraction, ``runs/make-m5.rst``): the guard
stage of commit 901ba4f (``flow/shift_guard.tcl``), which reads that database
in the functional mode and changes nothing, and the shift stage
(``flow/eco_shift.tcl``), which repairs within the guard's bounds in the
shift mode, then the final database and its GDS. Everything up to the
closing pass is M5's, unchanged: the same scripts and the same database.
Run M5's base had failed sign-off on setup (-0.379 ns, through a shift-mode
hold delay cell on the output of ``u_nbr.n0[11]``), slew on three nets and
the shift-mode port skew (1.2065 ns against 1.2 at bank 4's ``ren``).

The run was made on this machine (15 cores, router threads 10, other stages
4) in two build folders: trial M6a in ``build/flow`` with the flow of
commit 901ba4f, then a copy of that folder, ``build/flow6``, in which the
signature files name the new folder, for trial M6b and run M6 with the flow
of commit e7cf05d (``make FLOW=build/flow6 final gds``).

1. History of the run
=====================

============================ ================================================
When (28 December 2026)      What
============================ ================================================
before 20:05                 probes on M5's databases: shift-mode hold
                             endpoints and port registers on the closing
                             pass, functional arrivals and slacks on the
                             final database
20:09                        guard stage of trial M6a written
                             (``build/flow``)
20:10 to 20:30               M6a's shift stage, final database (20:21) and
                             GDS (20:30)
20:31 to 20:45               sign-off's full run on M6a, stopped after LVS
                             once its slack, clocks and electrical groups
                             had reported (section 3)
20:40 to 20:51               trial M6b in ``build/flow6``: SRAM inputs whose
                             net gained a load buffered
20:56 to 21:00               sign-off's slack, clocks and electrical groups
                             on M6b
21:08 to 21:29               run M6: guard stage (21:08), which also plans
                             clock buffers for registers with a slow clock
                             edge; shift stage, final database (21:26) and
                             GDS (21:28)
21:30 to 21:34               sign-off's slack, clocks and electrical groups
                             on M6: PASS
21:34                        sign-off's full run on M6 with ``--record``,
                             the ECO rounds on M6's base, and the GDS
                             antenna check on M6's GDS started
============================ ================================================

2. The guard stage
==================

The guard stage reads the closing pass's database and extraction with the
functional constraints and writes ``shift_guard.tcl`` in the build folder,
which the shift stage sources (``reports/shift_guard_summary.txt``):

- the functional setup slack at the slow corner of the 912 endpoint pins
  below 1.5 ns, scan data and scan enable inputs aside, since sign-off's
  functional mode holds ``scan_en`` at 0;
- the clock moves for the shift-mode port skew. Four registers whose reset
  comes from logic (1,402 registers in shift mode, where ``test_mode``
  bypasses the reset synchronizers) arrived more than 1.10 ns after the
  core mean (3.590 ns) at the slow corner. Two sit behind
  ``u_cfg.g_log[30]``'s clock gate (1.110 and 1.106 ns) and are left, since
  the taps are ungated tree nets. Bank 4's ``men`` and ``ren`` (1.208 ns)
  could not move with their leaf, ``clkbuf_leaf_48``, whose other
  registers allow 0.325 ns and the nearest tap gains 0.390; they move
  alone to a branch buffer of their own on ``clknet_7_62_0``, which gains
  0.451 ns within their 0.776 ns (setup in 1.942 ns, hold out 0.826 ns,
  scan inputs aside);
- eight registers of lane 0's window-test log whose clock slew at slow is
  0.171 to 0.198 ns, each on a gated clock net that also runs to far
  buffers, all with setup out of at least 1.293 ns and hold in of at least
  1.080 ns: each gets a buffer beside it.

3. The shift stage and the final database
=========================================

The shift stage reads the same database with the shift constraints alone
(``reports/eco_shift_summary.txt``). Hold in shift mode read -0.212 ns at
the fast corner on the closing pass, and -0.331 ns after the move of
``men`` and ``ren``:

=================================== ========================================
Repair                              Cells
=================================== ========================================
Branch buffer for ``men``, ``ren``  1
Register clock buffers              8
Nets over the slew limit            3 nets: ``net3816`` (10 pins in all,
                                    1,261 um from ``wire3816``), ``net12166``,
                                    ``_037746_``; a buffer at the far loads
                                    and a repeater every 400 um, 8 cells
Hold, a delay cell ahead of each    138 in two rounds (89 and 49); 7 output
endpoint pin                        ports left at +0.071 to +0.080 ns, below
                                    the 0.08 ns margin and above 0
SRAM inputs, slow edge              1 (estimate 0.432 ns)
SRAM inputs whose net gained a load 3: bank 4's ``A_DIN[16]``,
                                    ``A_BIST_ADDR[6]`` and ``A_REN``
Total                               159 cells; 3,422 nets routed again,
                                    0 router violations
=================================== ========================================

The stage ends with hold +0.071 ns in shift mode on its estimate and 0 slew
misses. The final database (``reports/final_summary.txt``, 21:26) reads
setup +0.093 ns at 8.695 ns with no failing endpoint, and hold +0.042 ns.
M5's final database had read -0.379 ns.

Trials on the way (each a shift stage on the same closing pass):

======= ================================== ====================================
Trial   Flow                               Sign-off's slack, clocks and
                                           electrical groups
======= ================================== ====================================
M6a     901ba4f: guard, endpoint hold      setup +0.053 ns, hold +0.034 ns at
        cells, slew repeaters, the move    the final database; slew 0.984 ns at
        of ``men`` and ``ren``             bank 4's ``A_REN`` (against 0.595)
                                           at slow; clock slew 159.26 ps at
                                           typical (against 150) at lane 0's
                                           ``trials_log[398]``
M6b     as M6a, and SRAM inputs whose      setup and hold as M6a, slew and
        net gained a load buffered         port skew pass; clock slew
                                           160.69 ps at ``trials_log[398]``
M6      e7cf05d: as M6b, and register      PASS: setup +0.0928 ns, hold
        clock buffers                      +0.0419 ns, clock slew 117.53 ps,
                                           shift port skew 1.0362 ns, data
                                           slew 2.344 ns against 2.507
======= ================================== ====================================

In M6a the hold delay cell ahead of ``addr[0]``'s scan input landed 75 um
from the ``ren`` register, where the rows beside bank 4 are full, and the
register's ``sg13g2_sdfrbpq_1`` output, which also drives ``A_REN``, then
ran to both. In M6a and M6b ``trials_log[398]``, 121 um from its gated
clock buffer and so within the far-sink repair's reach, read 0.195 ns of
clock slew at slow on the closing pass already; the route of the shift
stage's changes took it over sign-off's bound.

While writing the guard, a first version of the leaf move moved the two
leaves behind ``u_cfg.g_log[30]``'s clock gate to an ungated tap, which
would have clocked those registers past their gate. That shift stage was
stopped before it wrote a database, and the guard now leaves a leaf
behind a clock gate where it is.

4. Sign-off on the base
=======================

``signoff run signoff/chowan_dnr.toml -D flow=build/flow6 --record -j 4
--out build/signoff-run/base`` (signoff 1.6d, 21:34 to 22:30, with
``signoff/pending`` empty, beside the ECO rounds and the GDS antenna check)
ends ``SIGNOFF PASS chowan_dnr-base: 29 passed; not applicable: frozen,
rebuilt, levels, faults, record``:

=============================== ==============================================
Item                            Result
=============================== ==============================================
setup, func, slow               +0.092824 ns, ``line_dout_b[1]`` to
                                ``u_nbr.pair_products[14]``
hold, func, fast                +0.041897 ns, ``line_dout_b[27]`` to line
                                buffer 1's ``A_DIN[27]``
hold, shift, fast               +0.063479 ns, ``bist_dout[63]`` to a scan
                                input of lane 0's ``trials_log[291]``
output hold, fast               +0.050398 ns (shift), ``bist_dout[32]``
clock slew, typical             117.53 ps, lane 0's ``trials_log[296]``
port skew, func, slow           0.40955 ns (``clk_core``), 0.004823 ns
                                (``hclk``)
port skew, shift, slow          1.0362 ns, lane 0's ``trials_log[397]``
data slew, slow                 0 pins over; worst ``_103685_/A1`` 2.344 ns
                                against 2.507
capacitance, slow               0 pins over; worst ``hold16562/X`` 294.2 fF
                                against 300
power, typical                  81.68 mW on the workload
static IR drop                  0.31092% (3.73 mV) on VDD, 0.29375% on VSS
equivalence                     6 of 6; 4,842 of 4,842 registers' next
                                states, clocks and resets, 2,888 of 2,888
                                SRAM inputs
LVS                             11 of 11, 179,466 instances, 64,768 nets
DRC                             3 of 3 (862 KLayout rules)
antenna (``check_antennas``)    0 nets
gate simulation                 24 of 24
mutants                         100% and 95% (the survivor
                                ``u_seq.seq_valid``)
coverage                        99.34% of lines, 98.049% of branches
=============================== ==============================================

The record's figures went to ``runs/signoff.csv``, among them the cell area
of 1,004,630 um2 and 6,205,940 um of wire.

5. GDS antenna check
====================

``scripts/antenna_gds.py`` on M6's final GDS (the recipe of ``make
antenna-gds`` with ``build/flow6``, 21:34 to 21:58) ends PASS: 8 markers,
all on the finger polygons of ``_104844_`` (``sg13g2_o21ai_1``) at
(744.05, 923.38) and (744.05, 925.18) um, the gate that M5's markers named,
ratio 200.33 on Metal4 and above, within the 220 that may stand (instance
named from the DEF's placement by a scratch script); none at an SRAM, including the three SRAM inputs that the
shift stage buffered. Trial M6b's GDS gave the same 8 markers (20:57 to
21:14).
