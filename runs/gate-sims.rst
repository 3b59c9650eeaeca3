.. ----------------------------------------------------------------------------
.. gate-sims.rst: gate-level scan shift and reset simulations
.. ----------------------------------------------------------------------------

=====================================================
Run V1: gate-level scan shift and reset simulations
=====================================================

Two simulations are run on the netlist itself. ``tb/scan_shift_tb.sv`` shifts
a pattern through every scan chain, and ``tb/reset_x_tb.sv`` checks that the
control outputs are known after reset in a four-state simulation.
``scripts/gate_sim.sh`` traces the chains in the netlist, compiles the
testbench with Icarus Verilog 13.0 against the PDK's standard-cell and SRAM
models, runs it and checks the result lines.

The final netlist did not exist yet. The runs used Verilog written by
``write_verilog`` from copies of ``global_place.odb`` (chains stitched, no
repair buffers) and ``place.odb`` (after placement repair). Neither has a clock
tree or fill cells.

.. code-block:: text

   scripts/gate_sim.sh scan        [NETLIST]
   scripts/gate_sim.sh scan-broken [NETLIST]
   scripts/gate_sim.sh reset       [NETLIST]
   scripts/gate_sim.sh reset-bad   [NETLIST]

The netlist defaults to ``build/flow/final.v``. Outputs go to
``$GATE_SIM_DIR/MODE`` (default ``build/gatesim``), and each step has a time-out
of ``$GATE_SIM_TIMEOUT`` seconds (default 900). The script exits nonzero on a
missing tool or file, a netlist that does not parse, a cell without a model, a
compile error, a time-out, a missing result line or a failed check. Each of
these was seen once: a netlist path that does not exist, ``iverilog`` left
off the path, a truncated netlist, a netlist with an unknown cell type, a 20 s
time-out, and the Icarus 12.0 in ``/usr/bin``, which rejected a ``return`` in
a task (since rewritten).

Scan shift
==========

The script follows each chain from ``scan_in[k]`` through ``SCD`` and ``Q``
pins, and through ``sg13g2_buf_*`` and ``sg13g2_dlygate*`` cells, to
``scan_out[k]``. It passes the traced lengths and the scan flop count to the
testbench. The testbench holds ``test_mode`` and ``scan_en`` high and both
resets high, with every flop left at X, and shifts at 40 ns. Each chain gets
the bits 0011 0011 followed by its own 32-bit LFSR sequence, 3 x 605 + 128 =
1943 bits in all. The testbench measures each chain's length by finding a
64-bit window of ``scan_out[k]`` in the input sequence, then compares every
output bit after the traced length with the input. A chain passes when the
measured and traced lengths agree and no bit differs (1338 or 1339 bits, more
than two lengths). The ``MEN``, ``BIST_EN`` and ``BIST_MEN`` pins of ports A
and B of all ten macros (36 pins) must stay 0 from 1 ns to the end of the
shift, and the measured lengths must add up to the scan flop count.

The table lists the runs. Wall time includes compilation (about 7 s) and uses
one thread.

======================================= ========= ========== ======== ============= ======= ======
Netlist                                 Chain 0   Chains 1-7 Enables  Flops found   Result  Time
======================================= ========= ========== ======== ============= ======= ======
``global_place``, as written            FAIL      PASS       PASS     4235 of 4839  FAIL    161 s
``global_place``, tie net renamed       PASS      PASS       PASS     4839 of 4839  PASS    141 s
``place``, as written                   FAIL      PASS       PASS     4235 of 4839  FAIL    136 s
``place``, tie net renamed              PASS      PASS       PASS     4839 of 4839  PASS    162 s
Broken copy, chain 3 and one ``A_MEN``  PASS      3 FAIL     FAIL     4838 of 4839  FAIL    145 s
======================================= ========= ========== ======== ============= ======= ======

The traced chains agree with the flow's ``scan_chains.txt`` (604 flops on
chain 0, 605 on the others, same first and last flops). The placed netlist
has 398 chain links through repair buffers, and every one of them shifted
correctly.

.. code-block:: text

   scan chain 0  length   604  expected   604  compared  1339 bits  0011 runs  77  mismatches     0  PASS
   scan chain 1  length   605  expected   605  compared  1338 bits  0011 runs  81  mismatches     0  PASS
   ...
   scan chain 7  length   605  expected   605  compared  1338 bits  0011 runs  77  mismatches     0  PASS
   scan macro enables  36 pins  0 rises or unknowns  PASS
   scan flops  4839 in netlist  4839 on chains  PASS
   scan summary  8 chains  1943 cycles at 40 ns  0 failures  PASS

Chain 0 and the tie-low net
---------------------------

Chain 0 fails on both netlists as written, and the cause is in the netlist,
not in the chain. When ``scan_chains.tcl`` moves the ``scan_out[0]`` port off
the tie-low net, the net keeps its name ``scan_out[0]`` and its 112 loads
(macro inputs held low, among them ``A_REN`` and ``B_WEN`` of both line
buffers). ``write_verilog`` prints that name unescaped, and in Verilog it is
bit 0 of the output port. The written netlist therefore shorts
``sg13g2_tielo _157715_`` to the output of chain 0 and ties those 112 macro
inputs to the last flop of chain 0. The database itself is correct, with the
port on net ``u_wss.g_bank[2].din[29]``. The trace reports the short, and
the simulation shows X whenever the last flop holds 1:

.. code-block:: text

   analyze: scan_out[0] has 2 drivers: sg13g2_tielo _157715_, assign
   scan chain 0 bit 2 out x expected 1
   scan chain 0  length     0  expected   604  compared  1339 bits  0011 runs  77  mismatches   664  FAIL

The renamed copies were written after ``$net rename`` of the net to
``scan_out[0]_tie`` in a copy of the database. Every tool that reads the
Verilog netlist sees the short. The clock-tree stage now renames every net
that is named after a port it no longer connects to (run C1 printed
``renamed net scan_out[0], which no longer connects to its port``), so the
later netlists no longer carry the short.

Broken chain
------------

``scan-broken`` copies the netlist, connects the ``SCD`` pin of the middle
flop of chain 3 to the scan net of its predecessor, so that the predecessor
drops out, and connects ``A_MEN`` of the first macro to ``scan_en``. The run
passes only if the trace of the copy, chain 3 and the enable check all fail.

.. code-block:: text

   analyze: break chain 3 at flop 302: bank_dout[95]$_DFF_P_ SCD switch_done -> \u_cfg.subframes[0] , so switch_done$_DFF_PN0_ drops out
   analyze: break u_nbr.u_line0.u_macro A_MEN _061915_ -> scan_en
   broken trace: analyze: 304 scan flops are on no chain
   scan macro enable u_nbr.u_line0.u_macro/A_MEN is 1 at 1000 ps
   scan chain 3 bit 1 out 1 expected 0
   scan chain 3  length   604  expected   605  compared  1338 bits  0011 runs  80  mismatches   674  FAIL
   scan macro enables  36 pins  1 rises or unknowns  FAIL
   scan flops  4839 in netlist  4838 on chains  FAIL
   scan summary  8 chains  1943 cycles at 40 ns  3 failures  FAIL

Reset
=====

Every input is driven from time zero and no register is initialized, so all
five control outputs are X before reset. The stimulus is given in the table.

=================== ====================================================================
Signal              Stimulus
=================== ====================================================================
``clk_core``        8.695 ns, first rising edge at 4.3475 ns
``hclk``            20 ns, first rising edge at 3.141 ns
``rst_core_n``      low from 24.141 to 130.226 ns, 106.085 ns (4 hclk + 3 clk_core)
``hresetn``         low from 24.141 to 64.141 ns (2 hclk), released 1 ns after hclk
``test_mode``       0
``scan_en``         0
AHB                 40 quiet hclk cycles, then 16 cycles with ``ahb_hsel`` low and
                    random ``htrans``, ``haddr``, ``hwrite``, ``hwdata``, ``hready``
                    low every fourth cycle
Pixels              64 core cycles of pairs offered while ``ENABLE`` is 0
=================== ====================================================================

The reset lengths are the minimums of the Chowan-DNR specification, section
8.2. The ``rst_core_n`` length is the sum of four ``hclk`` and three
``clk_core`` periods, which meets the minimum whether or not the two are meant
to add. ``pix_out_valid``, ``pix_out_sof``, ``pix_out_sol``, ``ahb_hreadyout``
and ``ahb_hresp`` are sampled on every falling edge of either clock, from 1 ns
after the assertion to the end at 2603 ns (426 samples). Any X or Z fails.
The window covers the reset itself, which is stricter than checking only
after the release. ``pix_out_data``, ``ahb_hrdata``, ``bist_dout`` and
``scan_out`` are only reported.

.. code-block:: text

   reset asserted at 24.141 ns (normal), 5 of 5 control outputs unknown before
   reset output pix_out_valid  known in all 426 samples  PASS
   reset output pix_out_sof    known in all 426 samples  PASS
   reset output pix_out_sol    known in all 426 samples  PASS
   reset output ahb_hreadyout  known in all 426 samples  PASS
   reset output ahb_hresp      known in all 426 samples  PASS
   reset note   pix_out_data   unknown in 0, nonzero in 0 samples
   reset note   ahb_hrdata     unknown in 0, nonzero in 0 samples
   reset note   bist_dout      unknown in 0, nonzero in 0 samples
   reset note   scan_out       unknown in 426, nonzero in 0 samples
   reset summary  normal reset  checked 25.141 to 2603.141 ns  0 failures  PASS

The same result was obtained on both netlists, in 14 s on ``global_place`` and
17 s on ``place``. ``reset-bad`` runs two cases side by side. In one,
``rst_core_n`` is driven X instead of low. In the other, ``hresetn`` is never
asserted. Both must fail, and both did on both netlists (15 s and 16 s).

.. code-block:: text

   [core] reset output pix_out_valid  unknown in 75 of 426 samples, 26.085 to 1739.000 ns  FAIL
   [core] reset summary  core reset  checked 25.141 to 2603.141 ns  3 failures  FAIL
   [fabric] reset output ahb_hreadyout  unknown in 7 of 426 samples, 26.085 to 60.865 ns  FAIL
   [fabric] reset output ahb_hresp      unknown in 10 of 426 samples, 26.085 to 78.255 ns  FAIL
   [fabric] reset summary  fabric reset  checked 25.141 to 2603.141 ns  5 failures  FAIL

With the X reset the pixel outputs clear by themselves at 1739 ns, and the
AHB outputs without ``hresetn`` clear by 78 ns, so a check that began some
cycles after the release would have missed both.

scan_out in functional mode
---------------------------

The Chowan-DNR interface, section 6, said that ``scan_out`` is zero in
functional mode. No reset makes it so. The stitched ports are driven straight
from the last flop of each chain, which are data registers without reset, and
chain 0 also carried the tie-net short. ``scan_out`` was therefore left out of
the verdict and is reported only. It was X in all 426 samples. The interface
now states that ``scan_out`` shows the last register of its chain and has no
meaning in functional mode (review finding F4).

Flop output delay
=================

The PDK's flop models have zero clock-to-Q delay. In Icarus, a flop whose
clock passes through more buffers than its predecessor's samples the
predecessor's new value, and a scan bit is lost. The script writes a run-time
copy of ``sg13g2_stdcell.v`` in which every ``Q`` and ``Q_N`` output buffer has
a 100 ps delay. The models have no define for this. Their specify paths are
zero, and back-annotation through ``$sdf_annotate`` with ``-gspecify`` did not
work because Icarus could not find escaped instance names such as
``\u_wss.g_bank[2].din[13]$_DFF_P_``.

The development netlists have no clock tree, and with the unchanged models
they also pass (all eight chains on the renamed ``global_place``, 117 s). To
see the hazard on this design, 1877 of the 3754 flops clocked directly by
``clk_core`` in a copy of the renamed netlist were moved behind five
``sg13g2_buf_1``. The table compares the results.

======================== ============================== ================
Models                   Measured lengths               Result
======================== ============================== ================
Unchanged                444 to 507, expected 604, 605  FAIL, all chains
Flop outputs at 100 ps   604, 605                       PASS
======================== ============================== ================

Not checked
===========

- The final netlist with clock tree, hold buffers and fill cells has not been
  simulated. Fill, decap and antenna cells have empty models in the PDK, and
  the script writes an empty model for any ``fill``, ``decap``, ``tap`` or
  ``antenna`` cell without one. That path was not exercised. A netlist
  written with power pins would not match the models.
- Gates have zero delay, so no scan or reset timing is checked. That is left
  to static timing.
- Only shift is simulated. No capture cycle is run.
- Macro ``WEN`` and ``REN`` pins are not watched, only the enables.
- One phase relation between the clocks and one assertion time were run.
- The chain trace follows buffers and delay cells only. An inverter pair in
  a chain would be reported as a broken chain.
- The checks for at least one 0011 run and at least two chain lengths of
  compared bits depend only on the pattern and were never seen to fail.
- vvp crashed with a segmentation fault on an earlier form of the length
  search that returned from inside its loops. The search was rewritten
  without the early return.
