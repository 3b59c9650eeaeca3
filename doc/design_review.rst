.. ----------------------------------------------------------------------------
.. design_review.rst: review findings and the tests that cover them
.. ----------------------------------------------------------------------------

===================
Design review table
===================

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. A second reading of the plan added three cases, and
the specification was reviewed again after the pipeline change of row D1. Each
row gives the failing case, its severity, the fix and the test or run that
covers it. Test names are the testbench runs (``+test=NAME``) and the model's
own checks.

1. Findings on the plan
=======================

The findings of the first review are listed below.

===== ========= ============================================================ ============================================================ ===============================================
No.   Severity  Failing case                                                 Fix                                                          Test or run
===== ========= ============================================================ ============================================================ ===============================================
R1    Serious   The latency table added up to 53 cycles                      Edge table E0 to E52, the SRAM read as one stage             ``workload``: FIGURE latency_cycles = 52 on RTL
                                                                                                                                          and both netlists
R2    Serious   Core reset alone during an AHB access stalled the fabric,    ERROR for core-register accesses while the core is in        ``core_reset``: reset in every ``hclk`` cycle
                and a fabric reset let the core write cleared data           reset; holding registers without reset; four-phase           of a write and of a read handshake
                                                                             handshake (specification section 8.3)
R3    Serious   A write in the first ``hclk`` cycle after ``hresetn`` was    No synchronizer on ``hresetn``; recovery and removal timed   ``fabric_reset``: writes in the first and
                lost to a block-side synchronizer                            against ``hclk``                                             second cycle after release, read back;
                                                                                                                                          ``core_reset``: access after the core reset
R4    Serious   Leaky partial sums stuck at tau - 1 for dim pixels           Exact partial sums of the newest ((L-1) mod 4) + 1 and       Model check of the scales (``make model-check``)
                                                                             ((L-1) mod 16) + 1 subframes, halving at 64, older part      at NSCALES 2, 3 and 4
                                                                             clamped and tested from length 4
R5    Serious   Threshold changes near a subframe boundary split a           Shadow, pending and active sets, switched per unit by the    ``commit`` (two legal outcomes), ``registers``
                subframe between two sets; table writes landed while         tagged start of subframe; table writes refused unless idle   (table writes from disable to idle)
                pairs used the tables
R6    Serious   A marker error in the first subframe after enable let a      Restart until a complete subframe passes; reserved bits      ``markers`` from all-ones and all-zeros memory
                BIST background reach the logarithms                         written zero; invalid words restart
R7    Minor     BIST enables could toggle during scan shift                  Wrappers hold MEN, BIST_MEN and BIST_EN low in test mode     Scan shift simulation (after scan insertion)
R8    Serious   The line-buffer read one word ahead left the window one or   Read two words ahead; window table at E43 in the             ``window``: distinct (S, L) per pixel and the
                two columns late                                             specification section 5.2                                    impulse at (r-1, 2c+2)
R9    Minor     The locked cell ceiling is twice the estimate                NSCALES set at the first synthesis to come nearest 32,000    Size table in the run record; ``size`` check
                                                                             logic cells
===== ========= ============================================================ ============================================================ ===============================================

2. Cases from the second reading
================================

The three cases below were found by reading the plan. Each held for the plan
and is fixed in the specification.

===== ========= ============================================================ ============================================================ ===============================================
No.   Severity  Failing case                                                 Fix                                                          Test or run
===== ========= ============================================================ ============================================================ ===============================================
S1    Serious   A shadow write soon after a commit reached the neighborhood  The commit copies the shadow set into a pending set that     ``commit``: shadow writes straight after the
                unit before its switch, so one subframe used two sets        holds until the last unit has switched; a second commit      commit; ``registers``: commit while pending
                                                                             meanwhile gets ERROR
S2    Serious   A core reset during a handshake left the request standing,   Four-phase level handshake; the fabric lowers its request    ``core_reset``: ENABLE write cut by a core
                so a write answered with ERROR was executed after the reset  on seeing the core reset; the minimum core reset length      reset in every ``hclk`` cycle, block stays
                                                                             covers that                                                  disabled
S3    Serious   Enable during BIST was undefined and could admit a BIST      ``CTRL`` writes get ERROR while BIST is active, decided in   ``bist``: enable write during BIST, and BIST
                background as pixel history                                  the core; BIST entry is refused in the cycle of a ``CTRL``   request at every offset round an enable write
                                                                             write
===== ========= ============================================================ ============================================================ ===============================================

3. Changes after the plan
=========================

The change below moved registers between units.

===== ========= ============================================================ ============================================================ ===============================================
No.   Severity  Failing case                                                 Fix                                                          Test or run
===== ========= ============================================================ ============================================================ ===============================================
D1    Serious   With the hand-off at E12, eight admission tests, the masked  Hand-off at E10, temporal test in five logic stages,         ``workload`` latency; ``gaps`` (bank distance
                sums and a 12-bit division had four stages at 120 MHz        neighborhood in six; bank distance 9, so a read and a        9); placed timing in the run record
                                                                             write-back of one cycle still use different banks
===== ========= ============================================================ ============================================================ ===============================================

4. Review of the specification
==============================

The specification, with change D1, was reviewed by a reviewer who had only the
requirements and the specification. The faults found and their fixes are
listed below.

===== ========= ============================================================ ============================================================ ===============================================
No.   Severity  Failing case                                                 Fix                                                          Test or run
===== ========= ============================================================ ============================================================ ===============================================
V1    Serious   An enable write in the cycle after BIST entry was executed,  BIST counts as active in every state but Off; idle needs     ``bist``: enable write at every offset round
                because BIST counted as active only two cycles later         BIST off; every entry runs the whole sequence                the BIST request
V2    Serious   With no reset value for ``ENABLE`` or the restart flag, a    ``ENABLE`` resets to 0 and the restart flag to 1             ``registers``: reset values; ``markers``
                power-up word could reach the arithmetic as history
V3    Serious   With both resets released together, an access could get      The fabric's view of the core reset is set asynchronously    ``fabric_reset``: both resets together;
                ERROR and still be executed by the core later                by ``rst_core_n``, not cleared by ``hresetn``, and released  ``core_reset``: accesses after release
                                                                             three ``hclk`` edges after the core's synchronizer (row A1)
V4    Minor     Written table values could push the LLR past 18 bits, so a   19-bit signed LLR, bound stated for any table contents       Model and RTL agree on ``thresholds`` with
                scale that must fail passed                                                                                               extreme table values
V5    Minor     The restart tag of a pair 0 accepted at an early ``sof``     A pair accepted in the cycle of an error restarts            ``markers``: early ``sof`` after fewer than
                was undefined, and a stale word could be read                                                                             nine pairs
V6    Minor     A core reset just after an acknowledge had no stated         OKAY with the held response when the acknowledge was seen    ``core_reset``: reset in every ``hclk`` cycle
                outcome; two same-cycle cases were unstated                  first; commit in the clearing cycle and table write with     of a read handshake
                                                                             the last pair in E52 both refused
===== ========= ============================================================ ============================================================ ===============================================

5. Findings of the implementation runs
======================================

The runs of the flow and the gate-level simulations found the faults below.
None called for an RTL change.

===== ========= ============================================================ ============================================================ ===============================================
No.   Severity  Failing case                                                 Fix                                                          Test or run
===== ========= ============================================================ ============================================================ ===============================================
F1    Serious   Bank registers placed on the far side of an island made      Each bank's input and capture registers are placed in the    Runs G1 to G3: overflow 13,187 to 50
                their nets cross the macro, where Metal2 and Metal4 are      four rows in front of its pins before global placement
                blocked, and global routing overflowed
F2    Serious   One tie-high cell drove the reset pins of 4,167 flops,       One tie cell for each load, placed beside it                 Run C1; sign-off electrical (not yet run)
                past the fanout limit of 8
F3    Serious   The tie-low net kept the name ``scan_out[0]`` after          Nets named after a port that they no longer connect to are   Run V1: chain 0 failed on the written netlist
                stitching, and a written netlist shorted it to chain 0's     renamed in the clock-tree stage                              and passed once the net was renamed
                output
F4    Minor     The interface promised ``scan_out`` at zero in functional    The interface states that ``scan_out`` shows the last        Run V1: ``scan_out`` reported, unknown after
                mode, but each port shows the last flop of its chain,        register of its chain and has no meaning in functional       reset
                which may have no reset                                      mode
F5    Serious   Scan stitching sorted each chain's west half by x before     The west half is sorted by band first and by x within a      Placed scan wiring 908,881 um to 116,356 um,
                band, so neighbors in a chain lay in different bands: 790    band, as the east half already was                           band-crossing hops 790 to 8 (commit 4f9dd8e);
                scan hops crossed the islands, and the clock-tree database                                                                global route: run R2
                did not route (run R1)
F6    Serious   The macro clock stage takes any clock buffer whose output    Taps only from the ungated tree: each candidate buffer is    Sign-off equivalence on run R4: A_CLK and
                the clock reaches as a tap, including buffers behind clock   traced back to its root and left out behind a clock gate;    A_BIST_CLK of banks 0, 1 and 6 differ from the
                gates: banks 0, 1 and 6 are clocked from the gated clocks    the tree and both routes are still to be rebuilt with it     synthesized netlist; clock-tree run C3: all ten
                of configuration registers (``u_cfg.g_cx[8]``,                                                                            macros on ungated taps
                ``g_log[47]``, ``g_log[28]``)
F7    Minor     The macro clock stage names its branch nets and buffers      The clock stage maps the escapes away; the final stage       Run R4: STA-1670 in the final stage, then
                from the macros with the brackets' escapes left in, which    takes stray backslashes out of net and instance names, for   extraction and timing read; run C3: names
                the SPEF reader rejects                                      databases built before                                       without backslashes
F8    Serious   The tree builder fed the test clock input of the fabric      The ECO stage moves the input to the ungated tree net whose  Sign-off on run R4: shift-mode port skew 2.393
                clock multiplexer through 21 delay buffers (4.52 ns against  arrival, plus the multiplexer and the fabric tree, meets the ns, shift hold -2.296 ns and removal -2.333 ns;
                a mean core arrival of 2.70 ns), so that in shift mode the   mean core arrival, and removes the chain; the clock stage    ECO stage on R4's routes: input moved from
                fabric registers were clocked about 2.4 ns after the core    itself still builds the chain                                4.524 ns to a 2.069 ns target
                registers
===== ========= ============================================================ ============================================================ ===============================================

6. Findings of the closure review
=================================

The routed base of run R5 was read against sign-off. The findings below set
the order of the closure work; each row names the run that shows it and the
run or trial that closes it, or says that it is open.

===== ========= ============================================================ ============================================================ ===============================================
No.   Severity  Failing case                                                 Fix                                                          Test or run
===== ========= ============================================================ ============================================================ ===============================================
C1    Serious   Placement, global route and sign-off disagreed by 3 ns on    Route abstracts made in the database open Metal5 over the    Run R7: setup at global route
                the worst path: -0.068 ns after the tree (run C3), -1.935    banks during global routing (abstracts stage); the ECO and   WNS -0.795 ns, TNS -68.1 ns (run R6:
                ns at global route, -3.015 ns in sign-off (R5). The router   final stages read the extraction scaled as sign-off reads    WNS -1.934 ns, TNS -864.9 ns); trial E3:
                closed Metal5 over every SRAM (trial T1), and the flow       it at each corner; wire RC fitted to the design's own        WNS -3.024 ns on R5's route, sign-off
                timed the nominal extraction where sign-off scales the       extraction (``make wire-rc``), read by the placement,        read -3.015 ns; path report: R7 record
                capacitance by 1.12 at the slow corner; the platform's       tree and global-route stages
                Metal5 capacitance is 2.6 times below the extraction's
C2    Serious   The logarithm lookups (a 64:1 multiplexer of 10 bits for     Open: judged on run R7's extraction after C1 and C3, no      Open
                each lane and scale) hold the worst setup paths              RTL change so far
                                                                                                                                          E12 in sign-off's groups: setup +0.123 ns,
                                                                                                                                          met by the two last passes without an RTL
                                                                                                                                          change; E12's full run: SIGNOFF PASS
                                                                                                                                          (runs/signoff-e12.rst)
                                                                                                                                          M2 at 8.333 ns: -0.217 ns after five
                                                                                                                                          sizing rounds; relocation rounds 6 and 7
                                                                                                                                          (3cd0a10): sign-off setup +0.0124 ns,
                                                                                                                                          SIGNOFF PASS (runs/signoff-m2.rst)
C3    Serious   No timing repair reached the routed database: the ECO        The ECO stage routes its changed nets with Metal5 open over  Trial E3 on R5's route: 6,185 nets routed again,
                stage's route of the changed nets stalled on guides across   the banks, reads the scaled extraction, and joins the chain  29,152 to 0 violations in six passes (E2
                the macros (trial E2)                                        to the final stage                                           stalled at 360); trial E4 on R7's first route:
                                                                                                                                          0 violations, antennas in their own session
C4    Serious   Clock tree: registers on trunk nets (clock slew 921 ps),     Test clock input moved to the tap nearest the mean register  Run R7 global route: test clock input 4.625 ns
                gated branches not balanced, port skew 0.874 ns in func,     arrival and buffers beside far registers in the              to a 2.364 ns tap, 11 buffers; leaf-only
                the test clock input on a 21-buffer chain (F8), hclk         global-route stage; leaf-only registers, gated-branch        registers; E4 in sign-off: shift port skew met,
                without a buffer of its own                                  balance, hclk buffer and a project clock report are open     func 0.550 ns, clock slew 195 ps; tree open
                                                                                                                                          E7 in sign-off: port skew 0.684 ns (an
                                                                                                                                          output leaf that useful skew delayed, fixed in
                                                                                                                                          384da83), clock slew 308 ps on a gated branch;
                                                                                                                                          open
                                                                                                                                          E9 in sign-off's groups: port skew 0.266 ns,
                                                                                                                                          clock slew 145.58 ps; met (clock repairs
                                                                                                                                          routed and extracted before the data repairs,
                                                                                                                                          every far register of a slow net buffered)
C5    Minor     Hold at bank 0's address inputs (slow), the bist_dout scan   Hold repair in the ECO stage on the scaled extraction,       Trial E4 in sign-off: func hold met at every
                hops (fast) and shift-mode removal from hresetn              margin 0.05 ns; shift mode through the F8 fix                corner, shift hold -0.049 ns, removal -0.077
                                                                                                                                          E7 in sign-off: shift AHB hold and removal met
                                                                                                                                          (test clock tap on the extraction); func hold
                                                                                                                                          -0.092 ns fast, shift -0.462 ns on a scan hop
                                                                                                                                          E9 in sign-off's groups: func hold -0.027 ns
                                                                                                                                          fast (2 scan hops), shift -0.106 ns on the
                                                                                                                                          request synchronizer's data input; scan hops
                                                                                                                                          between clocks found and delayed (953dead),
                                                                                                                                          data inputs in cdeda6e, not yet routed
                                                                                                                                          E12 in sign-off's groups: func and shift hold
                                                                                                                                          met (+0.050 and +0.006 ns at fast)
C6    Minor     94 slew and 9 capacitance misses at slow on long nets        repair_design in the ECO stage on the scaled extraction      Trial E4 in sign-off: 196 slew, 26 capacitance
                between the islands and at bank 7's BIST address pins                                                                     misses at slow, the worst on the ECO's buffers
                                                                                                                                          E7 in sign-off: 2 slew misses (bank 6
                                                                                                                                          address), no capacitance miss
                                                                                                                                          E9 in sign-off's groups: no slew, capacitance
                                                                                                                                          or fanout miss; met
C7    Minor     CI took 40 to 72 minutes against 20                          CI stops at global placement with the early sign-off and     Clean clone of 9ebe6b2: 10 min 35 s, 5 passed
                                                                             the target check there; the bench's AHB transfers run in     (964c7ff, before the bench change: 32 min)
                                                                             driver processes, so a bench build takes 3.5 minutes
C8    Minor     The gap to 8.333 ns was not recorded after closure runs      The final stage reports setup at 8.333 ns on the same        Trial E4: -3.639 ns at 8.333 ns, 274 endpoints
                                                                             database
                                                                                                                                          R8 final -0.982 ns, E6 -0.686 ns, E7 -0.572
                                                                                                                                          ns at 8.333 ns; round 1 trial RT2: -0.284 ns
===== ========= ============================================================ ============================================================ ===============================================

6. Changes after the RTL freeze
===============================

The case below was found after the freeze and changed the RTL. Both steppings
are laid out again from the changed RTL.

===== ========= ============================================================ ============================================================ ===============================================
No.   Severity  Failing case                                                 Fix                                                          Test or run
===== ========= ============================================================ ============================================================ ===============================================
A1    Serious   The fabric side's core-reset flag, set at any moment by      One ``hclk`` register samples the flag before any decision   ``make split-sim``: 20 of 96 checks fail on
                ``rst_core_n``, was read by several registers in one cycle.  and the ``HSTATUS`` read; the request is low outside a data  the RTL before 2f0e9bf, where the write
                A fall inside an edge's capture window could leave the       phase; the holding registers load on enables from            answered ERROR sets ``ENABLE`` and a write
                request high with the access ended, so a write answered      registers without reset (commit 2f0e9bf)                     takes data driven after its request; 96 of 96
                with ERROR was executed after the reset and the next access                                                               pass on 2f0e9bf; ``core_reset`` passes;
                took its response. The skew of ``hresetn`` between two                                                                    run M2's base, laid out from 2f0e9bf,
                registers could open the write holding register's enable                                                                  passes sign-off (``runs/signoff-m2.rst``)
===== ========= ============================================================ ============================================================ ===============================================
