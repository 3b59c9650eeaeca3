.. ----------------------------------------------------------------------------
.. reset-split.rst: runs SP1 and SP2, core-reset flag split at an edge
.. ----------------------------------------------------------------------------

=================================================
Runs SP1 and SP2: reset split at an ``hclk`` edge
=================================================

The fabric side's core-reset flag is set by ``rst_core_n`` at any moment. In
the RTL before commit 2f0e9bf the flag was read in the same ``hclk`` cycle by
the address-phase decisions, the data-phase abort and done terms and the
``HSTATUS`` read. A fall inside the capture window of an edge could therefore
resolve differently in each register. The request is assigned only while an
access is in its data phase, so a split that left ``req`` at 1 with
``core_access`` at 0 stayed standing through the reset, and the core executed
the held write once its reset synchronizer released. A fabric reset had a
narrower case of the same kind: the write holding register's enable was
``core_access & ~req & hold_write``, which the reset's skew between the two
registers could open at an edge.

A zero-delay simulation cannot produce either split, so the testbench
``tb/core_reset_split_tb.sv`` forces it (``make split-sim``, Verilator, RTL
only). Case 1 holds ``req`` at 1 over the edge at which ``core_access`` takes
the abort of a waiting ``CTRL`` write of 1, then checks every access after the
reset. Case 2 lowers ``req`` 0.7 to 2.6 ns before an edge at which
``core_access`` is still high, changes ``ahb_hwdata`` from 0x1111 to 0x2222
after the request has risen, asserts ``hresetn`` and checks that
``THR_SHORT`` holds the access's own data or its earlier value. Each case
runs five trials at different delays and clock phases, and each trial first
checks that its timing was met.

1. Before the mend (SP1)
========================

Run SP1 is the simulation on the RTL of commit 0dc9865 (``dnr_ahb`` as at
the freeze, aa36270). Both cases fail in every trial. Lines of trial 0::

  PASS  case 1 trial 0: CTRL write cut by the core reset: ERROR, expected ERROR in two cycles
  FAIL  case 1 trial 0: first CTRL read after the reset: OKAY 0x00000000 after 1 wait states, expected OKAY 0x00000000 after at least 2
  FAIL  case 1 trial 0: second CTRL read: OKAY 0x00000001 after 5 wait states, expected OKAY 0x00000000 after at least 2
  FAIL  case 1 trial 0: STATUS read: OKAY 0x00000002 after 4 wait states, expected OKAY 0x00000003 after at least 2
  FAIL  case 2 trial 0: THR_SHORT after the fabric reset: OKAY 0x00002222 after 4 wait states, executed with HWDATA driven after the request; expected 0x00001111 or 0x00002000
  SUMMARY 96 checks, 20 failures, 10.985 us simulated
  split_sim: FAIL 20 of 96 checks failed

The write answered with ERROR set ``ENABLE``. The first ``CTRL`` read after
the reset took the aborted write's response (OKAY, data 0) after one wait
state, without being executed, and the second read returned 1. With the force
taken out, case 1 passes on the same RTL, so the fault needs the split.

2. The mend and after it (SP2)
==============================

Commit 2f0e9bf samples the flag once more in one register without reset,
``core_reset_seen``, which every decision and the ``HSTATUS`` read take. The
request is computed at every edge and is 0 outside a data phase. The write
data loads on ``load_wdata``, one register without reset that marks the first
data-phase cycle, and transfers are taken on ``slave_ready``, a copy of
``hreadyout`` without reset, so ``hresetn`` cannot open a holding register's
enable. The flag's set and clear edges move one ``hclk`` edge later, and a
waiting access's ERROR ends one edge later. The interface and specification
were brought in line in the same change.

Run SP2 is the same simulation on the RTL of commit 2f0e9bf::

  PASS  case 1 trial 0: abort edge 39.700 ns after the fall: core_access 0 with req held at 1
  PASS  case 1 trial 0: CTRL write answered 79.700 ns after rst_core_n fell, limit 80.000 ns
  PASS  case 1 trial 0: first CTRL read after the reset: OKAY 0x00000000 after 5 wait states, expected OKAY 0x00000000 after at least 2
  PASS  case 1 trial 0: second CTRL read: OKAY 0x00000000 after 4 wait states, expected OKAY 0x00000000 after at least 2
  PASS  case 2 trial 0: THR_SHORT after the fabric reset: OKAY 0x00001111 after 5 wait states, completed in the core with its own data; expected 0x00001111 or 0x00002000
  SUMMARY case 2: THR_SHORT 0x1111 in 5, previous value in 0, 0x2222 in 0, other in 0
  SUMMARY 96 checks, 0 failures, 11.305 us simulated
  split_sim: PASS

The table compares the two runs.

============================================ ================= =================
Figure                                       SP1 (0dc9865)     SP2 (2f0e9bf)
============================================ ================= =================
Checks failed                                20 of 96          0 of 96
Case 1 trials with ``ENABLE`` = 1 after      5 of 5            0 of 5
Case 2 trials with THR_SHORT = 0x2222        5 of 5            0 of 5
Waiting write's ERROR after the fall         54.5 to 59.7 ns   74.5 to 79.7 ns
Build and run                                12 to 15 s        12 s
============================================ ================= =================

The sign-off function checks on 2f0e9bf pass (lock, design, bench 16 of 16,
coverage 99.3% of lines and 98.0% of branches, mutants 100% and 95% with
survivor 92 alone), and the bench's ``core_reset`` run reports 24 cut
transfers, 18 of them waiting at the reset.

3. What these runs leave out
============================

- The simulation forces registers inside the design, so it runs on the RTL
  alone. The mended netlist is judged by the sign-off bench and gate-level
  runs of run M2, which had not reached its netlists when this was written.
- The first trial's ERROR ends 79.7 ns after the fall against a bound of
  80 ns. That is the stated bound (the fourth ``hclk`` edge after the last
  edge before the fall), so one more edge of delay would fail it.
- The clock phases of case 2 were chosen on the RTL before the mend so that
  the core executes after the forced edge. On 2f0e9bf that still holds in 5
  of 5 trials, and the bench fails a run in which it holds in none.
- Case 2 changes ``ahb_hwdata`` after the request rises. A design that
  sampled write data only after that point would read 0x2222 and fail,
  although AHB holds the data for the whole data phase.
- No case forces a split between the address-phase registers. After the mend
  one register reads the asynchronous flag, so no such split is left to
  force.
