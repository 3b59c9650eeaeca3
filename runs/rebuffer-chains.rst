.. ----------------------------------------------------------------------------
.. rebuffer-chains.rst: placement repair without rebuffer chains
.. ----------------------------------------------------------------------------

================================================
Run P2: placement repair without rebuffer chains
================================================

Run P1 left five endpoints failing at 8.695 ns, all in the temporal test's
log stage of lane 0, and its worst path carried about 30 single-fanout
``rebuffer`` cells that ``repair_timing`` had strung on it. The detailed
placement stage now finds every ``rebuffer`` ``sg13g2_buf_1`` that has such a
cell on both sides, removes those cells and repairs timing once more with
``-skip_buffering``, so that the second pass can size, swap and clone but
cannot build a new chain. A first try that let the second pass buffer (kept
only in the build folder) built the same chain again and gave -0.430 ns.

The run used the same RTL and settings as P1, rebuilt from the floorplan in a
new flow folder, with the stage change of commit 26ee712.

.. code-block:: text

   rebuffer chain cells removed: 33

The table compares the placed timing at the slow corner.

============ ================ ================ ================ ================
Run          WNS 8.695 ns     TNS 8.695 ns     WNS 8.333 ns     TNS 8.333 ns
============ ================ ================ ================ ================
P1           -0.404           -1.259           -0.766           -37.3
P2           -0.283           -0.546           -0.645           -34.6
============ ================ ================ ================ ================

The worst path of P2 has no chain left. Its largest delays are two weak gates
that drive about 0.1 pF of wire each with 1.4 to 1.5 ns slew, on a
table-lookup select net that crosses from the tables to lane 0:

.. code-block:: text

   1    0.10    1.37    1.12    3.65 v _155829_/Y (sg13g2_nand3_1)
   1    0.10    1.49    1.33    4.98 ^ _155831_/Y (sg13g2_o21ai_1)
   2    0.10    0.14    0.55    5.53 ^ wire264/X (sg13g2_buf_8)

The next step is a tighter slew limit for ``repair_design`` on these nets, or
placing the tables nearer the lanes.

Not run
=======

Clock tree, routing and sign-off timing were not run on P2.
