.. ----------------------------------------------------------------------------
.. index.rst: table of runs
.. ----------------------------------------------------------------------------

===========
Run table
===========

Each run that decided something is listed below, with its record. Timing is at
the slow corner with placement parasitics unless a record says otherwise.

===== ========= ================ ========== ========== ====== ========== ===== ============= ======================
Run   Commit    Stage reached    WNS (ns)   TNS (ns)   Hold   Overflow   DRC   Area (um2)    Record
===== ========= ================ ========== ========== ====== ========== ===== ============= ======================
S1    6f85252   synthesis        --         --         --     --         --    623,309 logic ``trial-synthesis.rst``
P1    87f10f9   detailed place   -0.404     -1.259     --     remains    --    see record    ``trial-placement.rst``
P2    26ee712   detailed place   -0.283     -0.546     --     not run    --    see record    ``rebuffer-chains.rst``
===== ========= ================ ========== ========== ====== ========== ===== ============= ======================
