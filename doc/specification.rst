.. ----------------------------------------------------------------------------
.. specification.rst: Chowan-DNR block specification
.. ----------------------------------------------------------------------------

=========================
Chowan-DNR specification
=========================

Chowan-DNR denoises the photon counts of one quadrant of a stacked SPAD
quanta-image sensor. The quadrant is 64 pixels wide and 128 rows tall. Every
core cycle the block takes one pixel pair, tests each pixel's new count against
the rates stored for its adaptive time window, updates the window, averages the
admitted 3 x 3 neighbors weighted by window length, and presents the
variance-stabilized pair exactly 52 core cycles after it was sampled. The block
is one flat level in IHP SG13G2 with ten SRAM macros. Ports and registers are
given in the interface specification (Chowan-DNR interface, all sections).

1. Operation
============

1.1 Data flow
-------------

A subframe is 4,096 pixel pairs, sent row by row on consecutive core cycles.
Pair ``p`` (0 to 4095) is row ``p div 32`` and pair column ``p mod 32``, and
holds pixel columns ``2 (p mod 32)`` (even pixel) and ``2 (p mod 32) + 1`` (odd
pixel). Each count is 0 to 15 (15 binary gates a subframe).

The block keeps one 32-bit state word for every pixel in eight single-port
SRAM banks. The two pixels of a pair are handled by two identical lanes of the
temporal test. The updated window sums and lengths are held for one row in two
two-port line buffers, so that every pixel can be averaged with its eight
neighbors once the row below it has been updated.

1.2 Pipeline
------------

Edge E0 is the clock edge at which the input register samples a pair. The
output register presents the pair's results from edge E52. Every stage advances
on every core cycle, whether or not it holds a valid pair, so the latency is
fixed. The table below gives the edges at which each unit's registers sample.

=============== ================ ===========================================================
Unit            Edges            Registers
=============== ================ ===========================================================
``dnr_seq``     E0, E1           Input register (E0), sequencer register (E1)
``dnr_wss``     E2 to E5         Bank input register (E2), SRAM (E3), capture (E4), merge (E5)
``dnr_ttest``   E6 to E9         Four stages per lane
Hand-off        E10              Write-back register (``dnr_wss``), neighborhood input register (``dnr_nbr``)
``dnr_wss``     E11, E12         Bank input register for the write (E11), SRAM write (E12)
``dnr_nbr``     E11 to E49       Row wait (E11 to E43), admission and average (E44 to E49)
``dnr_ans``     E50 to E52       Square root (E50, E51), output register (E52)
=============== ================ ===========================================================

The architecture placed the hand-off at E12 and gave the neighborhood four
stages after the row wait. The eight admission tests, the masked sums and the
12-bit division of the weighted average do not fit in four stages at 120 MHz,
so the hand-off is at E10 and the neighborhood has six. The row wait stays at
33 cycles and the output edge at E52. Section 3.4 shows that the read and the
write-back of one cycle still fall in different banks.

2. Sequencer
============

2.1 Acceptance
--------------

The sequencer decides at E1 whether the pair in the input register is
accepted. Only accepted pairs enter the pipeline. A pair that is not accepted
leaves a bubble, and its output slot 52 cycles later has ``pix_out_valid``
low. The sequencer has three states, with the transitions below. ``v``,
``sof`` and ``sol`` are the input register's ``pix_in_valid``, ``pix_in_sof``
and ``pix_in_sol``, and ``i`` is the index that the next pair must have.

=========== =================================================== ======================================== ========
State       Condition                                           Action                                   Error
=========== =================================================== ======================================== ========
any         block disabled                                      go to WAIT, accept nothing               no
WAIT        ``v`` and ``sof`` and ``sol``                       accept as pair 0, go to RUN, ``i`` = 1   no
WAIT        ``v`` and ``sof`` and not ``sol``                   stay                                     yes
WAIT        other                                               stay                                     no
RUN         ``v`` and ``sof`` and ``sol``                       accept as pair 0, ``i`` = 1              yes
RUN         ``v`` and ``sof`` and not ``sol``                   go to WAIT                               yes
RUN         ``v``, not ``sof``, ``sol`` = (``i`` mod 32 = 0)    accept as pair ``i``; at 4095 go to DONE no
RUN         ``v``, not ``sof``, ``sol`` wrong                   go to WAIT                               yes
RUN         not ``v``                                           go to WAIT                               yes
DONE        ``v`` and ``sof`` and ``sol``                       accept as pair 0, go to RUN, ``i`` = 1   no
DONE        ``v`` and not (``sof`` and ``sol``)                 go to WAIT                               yes
DONE        not ``v``                                           stay                                     no
=========== =================================================== ======================================== ========

Each error increments the saturating ``SEQ_ERRORS`` counter by one and sets the
restart flag (section 2.2). Reaching DONE increments ``SUBFRAMES``. The pairs
that follow an error are dropped until the next pair with ``sof`` and ``sol``,
so every pair in the pipeline belongs to an unbroken run of consecutive pairs
that starts at its subframe's pair 0.

2.2 Restart flag
----------------

While the restart flag is set, every accepted pair restarts both of its windows
and the state read from the banks is ignored. The flag is set by the core
reset, when the block is enabled (``ENABLE`` written from 0 to 1) and by every
sequence error. A pair accepted in the cycle of an error (an early ``sof``)
restarts too. The flag is cleared when the sequencer goes to DONE, so the pairs of that complete subframe
still restart and the next subframe is the first to use stored history. This
keeps BIST backgrounds, power-up contents and the words of a broken subframe
out of the arithmetic, and it removes the read-after-write hazard of an early
``sof``, whose pair 0 can be read before the write-back of the previous pair 0.

2.3 Tags
--------

Each accepted pair carries these tags along the pipeline: valid, its pair index
(7-bit row, 5-bit pair column), ``sof`` (index 0), ``sol`` (index mod 32 = 0),
restart, and switch (section 7.2). Bubbles carry valid low.

3. Window-state store
=====================

3.1 State word
--------------

Each pixel's state is one 32-bit word, laid out as the table shows.

========== ======= =================================================================
Bits       Field   Content
========== ======= =================================================================
9:0        S       Window sum, 0 to 960
15:10      LM      Window length minus one, so L = LM + 1 is 1 to 64 subframes
21:16      P4      Sum of the newest n4 = (LM mod 4) + 1 subframes, 0 to 60
29:22      P16     Sum of the newest n16 = (LM mod 16) + 1 subframes, 0 to 240
31:30      --      Reserved, written as zero
========== ======= =================================================================

A read word is invalid, and its windows restart, when its reserved bits are not
zero, S > 15 L, P4 > 15 n4 or P16 > 15 n16.

3.2 Banks
---------

Pair ``p`` lives in bank ``p mod 8`` at word ``p div 8``. Bits 31:0 of the word
are the even pixel's state and bits 63:32 the odd pixel's. Every write covers
the whole word, so the mask pins are tied high. The sequencer register (E1)
selects the bank and word. At E2 the bank's input register is loaded with the
read, the macro samples it at E3, and its output goes straight into the bank's
capture register at E4 with no logic between. At E5 a one-hot AND-OR tree
selects the capture register of the pair's bank into the merge register, which
sits next to the lanes.

3.3 Write-back
--------------

The write-back register (E10) holds the new 64-bit word of the pair. It is
loaded into the bank input register at E11, and the macro writes it at E12.
In each cycle one read (of the pair accepted at E1, if any), one new
write-back (from E10) and one entry
of the write-back buffer compete for the bank input registers, with these
rules:

1. The read always takes its bank.
2. A buffered write whose bank is not being read is written, and the buffer
   empties.
3. A new write-back whose bank is neither being read nor taken by the buffered
   write is written. Otherwise it enters the buffer. If the buffer is still
   full at that moment, the older entry is dropped.

3.4 Bank distance
-----------------

In a continuous subframe, the pair written at a macro edge was read nine edges
earlier (read at E3, written at E12), so the pair read and the pair written
differ by D = 9 and D mod 8 = 1: they never share a bank. After a gap of ``g``
cycles between subframes, the distance is 9 - ``g`` for up to nine cycles. When
that is a multiple of 8, each write-back conflicts with the read of its cycle,
waits one cycle in the buffer and is written while the read has moved to the
next bank, so one entry is enough and no write is lost. A buffered entry can be
dropped only when the reads are not consecutive, which needs a sequence error,
and then the restart flag covers the lost word. Rule 3 keeps the writes of
one bank in order, so a newer write of a word is never overtaken by an older
one.

4. Temporal test
================

4.1 Scales
----------

Each lane tests its pixel's new count ``x`` against each stored scale. A scale
is a sum ``A`` over ``m`` subframes, as the table gives. ``NSCALES`` is a
parameter of the RTL package.

========= ========================== ========================= ==================================
Scale     A                          m                         Tested
========= ========================== ========================= ==================================
Short     P4                         n4                        always
Medium    P16                        n16                       ``NSCALES`` >= 3
Whole     S                          L                         always
Older     max(S - P16, 0)            L - n16                   ``NSCALES`` = 4 and L - n16 >= 4
========= ========================== ========================= ==================================

4.2 Log-likelihood ratio
------------------------

The test statistic is the binomial log-likelihood ratio of ``x`` out of 15
gates against the rate of the scale, with half a count of prior on each side,
so a scale with no counts never gives an infinite ratio. The rate is
p0 = (A + 1/2) / (15 m + 1), and the ratio is::

    LLR = x ln(x / (15 p0)) + (15 - x) ln((15 - x) / (15 (1 - p0)))
        = C(x) + 15 ln(30 m + 2) - x ln(2 A + 1) - (15 - x) ln(30 m - 2 A + 1)

with C(x) = x ln x + (15 - x) ln(15 - x) - 15 ln 15 and 0 ln 0 = 0. Before the
logarithms, ``A`` is clamped to the range 0 to 15 m, which only the older scale
can leave. All arguments are then 1 to 1922.

The block computes the ratio in units of 2^-10 nat as::

    LLR = CX[x] + 15 Ln(30 m + 2) - x Ln(2 A + 1) - (15 - x) Ln(30 m - 2 A + 1)

``CX`` is a 16-entry table of signed 15-bit values, and Ln is the table
logarithm of an 11-bit argument ``v`` (1 to 2047). With ``e`` the position of
the leading one of ``v`` (0 to 10) and ``w`` = ``v`` shifted left by 10 - ``e``
bits, ``j`` = w[9:4] are the six bits below the leading one and::

    Ln(v) = 710 e + LOG[j]

``LOG`` is a 64-entry table of unsigned 10-bit values. 710 is 1024 ln 2
rounded. Both tables are writable registers whose reset values are
LOG[j] = round(1024 ln(1 + j / 64)) and
CX[x] = round(1024 C(x)), listed in the interface specification (Chowan-DNR
interface, section 4.5). With any table contents Ln is at most 8,123 and LLR
lies within -84,979 and 138,228, so the block uses 19-bit signed arithmetic and
never wraps.

4.3 Decision
------------

A scale fails when its LLR is greater than its threshold (``THR_SHORT``,
``THR_MEDIUM``, ``THR_WHOLE``, ``THR_OLDER``, unsigned 16 bits in the same
units). A scale that is not tested does not fail. The lane takes the first
action of the list that applies:

1. Restart, when the restart flag is set, the read word is invalid, or the
   short scale fails.
2. Shorten to the short scale, when the medium scale fails, or when
   ``NSCALES`` = 2 and the whole scale fails.
3. Shorten to the medium scale, when the whole or the older scale fails.
4. Grow.

4.4 Update
----------

The new state (S', L', P4', P16') follows from the action. The partial-sum
rule common to grow and to shortening is P4' = ``x`` when n4 = 4, else
P4 + ``x``, and P16' = ``x`` when n16 = 16, else P16 + ``x``.

=========== ======================== ============ =================== =====================
Action      S'                       L'           P4'                 P16'
=========== ======================== ============ =================== =====================
Restart     x                        1            x                   x
Short       P4 + x                   n4 + 1       common rule         P4 + x
Medium      P16 + x                  n16 + 1      common rule         common rule
Grow        S + x                    L + 1        common rule         common rule
Grow, L=64  H(S) + x                 33           x                   x
=========== ======================== ============ =================== =====================

H(S) halves S with rounding to even: with q = S div 2, H(S) = q + (S mod 2 AND
q mod 2). A window at 64 subframes is halved before it grows, and at L = 64 the
partial sums have lengths 4 and 16, the same as at L = 32, so both restart at
``x`` exactly as the common rule gives. Every new state is valid, and its
reserved bits are zero.

4.5 Stage plan
--------------

The four lane registers (E6 to E9) and the hand-off register (E10) give five
logic stages: the arguments and their leading-one normalization, the table
lookups, the products and sums of the LLR, the threshold compare and action,
and the new state. The compare stage uses the active thresholds (section 7.2).

5. Neighborhood
===============

5.1 Line buffers
----------------

Each line-buffer word holds the new (S, LM) of a pair's two pixels, the even
pixel in bits 15:0 (S in 9:0, LM in 15:10) and the odd pixel in bits 31:16.
Port A writes and port B reads on every cycle. A 5-bit address counter ``a``
runs freely. At each macro edge, port A writes word ``a`` and port B reads word
``a + 2`` (mod 32), so the two ports never meet on one word. LB0 writes the
neighborhood input register, LB1 writes LB0's capture register, and the upper
three address bits are tied low. The capture register of LB0 then holds, at
every edge, the word that the neighborhood input register held 32 edges
earlier, and that of LB1 the word it held 64 edges earlier.

5.2 Window
----------

Three shift registers follow the neighborhood input register (N0) and the two
capture registers (M0 for LB0, U0 for LB1): N1 and N2 after N0, M1 and M2 after
M0, U1 and U2 after U0. A center pair ``p`` (row ``r``, pair column ``c``) is
in M1 at its edge E43, when N0 holds pair p + 33. The table gives the pixel
held for each window position at that edge.

=========== =============== =============== =============== ===============
Row         column 2c - 1   column 2c       column 2c + 1   column 2c + 2
=========== =============== =============== =============== ===============
r - 1       U2 odd (p-33)   U1 even (p-32)  U1 odd (p-32)   U0 even (p-31)
r           M2 odd (p-1)    M1 even (p)     M1 odd (p)      M0 even (p+1)
r + 1       N2 odd (p+31)   N1 even (p+32)  N1 odd (p+32)   N0 even (p+33)
=========== =============== =============== =============== ===============

The center's tags reach E43 through a 33-stage tag delay line. The tags of
pairs p + 1, p + 31, p + 32 and p + 33 are in that line (or in N0) at the same
edge.

5.3 Admission
-------------

Each center pixel (row ``r``, column ``i``) has eight neighbors. A neighbor is
admitted when all three of these hold:

1. It lies inside the quadrant (rows 0 to 127, columns 0 to 63).
2. Its pair was accepted in the same subframe as the center. For a pair that
   precedes the center this follows from the center being valid (section 2.1).
   For a later pair (p + 1, p + 31, p + 32, p + 33) that pair must be valid and
   carry the expected index.
3. Its rate passes the test against the center's rate.

With L = LM + 1 for both pixels, A = S_n L_c, B = S_c L_n and C = L_n L_c, the
test passes when::

    16 |A - B| <= T (A + B + C)

where T is the active ``NBR_THR`` (0 to 15). Divided by L_n L_c this is
``16 |r_n - r_c| <= T (r_n + r_c + 1)``, a tolerance that is proportional to the
rates with a floor of T/16 counts at low light. Any exact integer form of the
test is allowed, for example two signed sums
(16 - T) A - (16 + T) B - T C <= 0 and (16 - T) B - (16 + T) A - T C <= 0
with per-center coefficients computed one stage ahead.

5.4 Weighted average
--------------------

The center and its admitted neighbors give SS = S_c + sum of S_n (at most
8,640) and SL = L_c + sum of L_n (1 to 576). The rate passed to the output unit
is the 12-bit quotient Q = floor(256 SS / SL), at most 3,840, computed exactly
by a restoring division that is spread over the stages E46 to E49.

6. Anscombe output
==================

The output of each pixel is the 10-bit value::

    Y = floor(sqrt(256 Q + 24576))

which is 128 times 2 sqrt(r + 3/8) for the rate r = Q / 256, rounded down. Y
lies within 156 to 1,003. The integer square root is exact, computed digit by
digit over E50 to E52. ``pix_out_data`` carries the even pixel's Y in bits 9:0
and the odd pixel's in bits 19:10. When the output slot holds no valid pair,
``pix_out_valid``, ``pix_out_sof``, ``pix_out_sol`` and ``pix_out_data`` are
all zero.

7. Configuration
================

7.1 Access
----------

All settings, tables and status live in the core domain (``dnr_cfg``) and are
reached from the AHB-Lite slave through the request and acknowledge handshake
of section 8.3. Each access is executed in one core cycle, so two accesses can
never meet. The register map is in the interface specification (Chowan-DNR
interface, section 4).

7.2 Threshold sets
------------------

The thresholds exist as three copies: shadow, pending and active. The host
writes the shadow registers at any time. A write of 1 to ``COMMIT`` copies
every shadow register into the pending set and sets commit-pending. The next
pair that the sequencer accepts as pair 0 carries the switch tag. The active
temporal-test thresholds load the pending set when the tagged pair reaches the
compare stage, and the active neighborhood threshold loads it when the tagged
pair reaches the admission stage as a center. Commit-pending clears at the
tagged pair's edge E44.
While it is set, the pending set does not change and another commit is answered
with ERROR, including one executed in the cycle in which it clears, so every pixel of a subframe is processed with one set even when
the host writes the shadow registers again straight after a commit.

7.3 Idle and table writes
-------------------------

The core is idle when the block is disabled, BIST is off, no pipeline stage
from E1 to E52 holds a valid pair and the write-back buffer is empty. Idle is
evaluated from the registers of the cycle in which an access is executed, so a
table write in the cycle in which the last pair is in the output register is
refused. A write to a ``LOG`` or
``CX`` entry while the core is not idle is answered with ERROR and changes
nothing. Reads of the tables are allowed at any time.

7.4 Enable and BIST
-------------------

BIST counts as active in every state of its sequence other than Off, from the
first entry state to the last exit state (Chowan-DNR interface, section 5.1).
A write to ``CTRL`` while BIST is active is answered with ERROR and changes
nothing. BIST is entered only in a core cycle in which the core is idle and no
``CTRL`` write is executed, and an entry always runs through the whole
sequence, however short the request. When a write that enables the block and a BIST
request meet in one core cycle, the write is executed and BIST is not entered.
So the macros are never shared between BIST and the pipeline, and the restart
after enable is never consumed by a subframe whose write-backs BIST could
overwrite.

8. Clocks and resets
====================

8.1 Clock domains
-----------------

The table lists the clocks.

=============== ======= ================================== =============================================
Clock           Mode    Period                             Reaches
=============== ======= ================================== =============================================
``clk_core``    func    8.695 ns (base), 8.333 ns (ECO)    all logic but the AHB slave, all macro clocks
``hclk``        func    20 ns, asynchronous                ``dnr_ahb`` and the fabric side of the handshake
``clk_core``    shift   40 ns                              every register
=============== ======= ================================== =============================================

While ``test_mode`` is high, the clock multiplexer ``dnr_clock_mux`` feeds the
fabric-domain registers from ``clk_core``, so shift mode has one clock and no
chain needs a lockup latch. Clock gates are ``sg13g2_slgcp_1`` behind the
wrapper ``dnr_clock_gate``, with the test enable driven by ``scan_en``. The
macro clock pins hang on an early branch of the tree, about 0.4 to 0.6 ns ahead
of the mean register arrival at the slow corner, which gives the read path
time and cuts the hold repair at the macro inputs.

8.2 Resets
----------

Both resets assert asynchronously. ``rst_core_n`` passes the two-stage
synchronizer ``dnr_reset_sync``, which ``test_mode`` bypasses. ``hresetn`` is
released synchronously to ``hclk`` by the fabric, as AHB requires, so it has no
synchronizer in the block and is timed for recovery and removal against
``hclk``. The effect of each reset alone is given in the table.

=============== ============================================================= ========================================
Reset           Clears                                                        Other domain
=============== ============================================================= ========================================
``rst_core_n``  pipeline valid bits, sequencer, write-back buffer, settings,   AHB accesses to core registers get ERROR
                tables and counters (to reset values), BIST state and          until the core leaves reset
                registered ``bist_en``, handshake ack. A bank write loaded
                into a bank input register when ``rst_core_n`` falls may or
                may not be made, and the restart covers the word
``hresetn``     AHB slave state, request, held response                       core settings and pipeline run on
=============== ============================================================= ========================================

The minimum length of ``rst_core_n`` is four ``hclk`` periods (80 ns) and three
``clk_core`` periods, with both clocks running. In that time the fabric side
sees the core reset through its synchronizer and withdraws its request
before the core's request synchronizer is released. The minimum length
of ``hresetn`` is two ``hclk`` periods, which the core sees as a request low
for at least four core cycles. Pairs offered before the reset synchronizer has
released, including the two cycles of its release, are not accepted.

8.3 Handshake
-------------

Core-register accesses cross from ``hclk`` by a four-phase level handshake with
two-stage synchronizers (``dnr_sync2``) on the request and the acknowledge.

1. The fabric side loads the address and write flag into holding registers
   without reset at the end of the address phase, and the write data at the
   end of the first data-phase cycle. It raises the request at that edge, or
   later while it still sees the acknowledge high.
2. The core side sees the synchronized request high with its acknowledge low,
   executes the access in that cycle, holds the read data and the error flag,
   and raises the acknowledge.
3. The fabric side sees the synchronized acknowledge high, ends the AHB
   transfer with the held response, and lowers the request.
4. The core side sees the request low and lowers the acknowledge. The fabric
   side starts no new request until it sees the acknowledge low.

The fabric side also receives the core's reset state through a two-stage
synchronizer that ``rst_core_n`` sets asynchronously and ``hresetn`` does not
clear. Because the set can come at any moment, the synchronizer's output is
taken once more by one ``hclk`` register, the core-reset flag, and every
decision of the fabric side and the ``HSTATUS`` read take that register alone.
The flag is set at the first ``hclk`` edge after ``rst_core_n`` falls (the
second where the fall lies within that edge's setup and hold window) and
cleared at the third ``hclk`` edge after the core's reset synchronizer has
released (Chowan-DNR interface, section 8). While it is set, every
core-register access is answered with ERROR, a waiting one too, and the
request is low. The request is also low whenever no core-register access is in
its data phase. The enables of the holding registers are decided from
registers without reset and from the bus inputs, and the transfer state that
``hresetn`` sets has a copy without reset for that purpose, so that neither
reset can open them while the core executes from them. An access whose
acknowledge the fabric side saw before the reset ends with OKAY and the held
response, which the core reset does not clear. A core
reset clears the acknowledge, so no completed access can be repeated, and the
minimum reset length makes sure the core never sees a request from before its
reset. A fabric reset lowers the request. An access whose request was already
seen by the core is then completed in the core with its own address and data,
and one not yet seen is never executed. After either reset the fabric side
waits for the acknowledge to be low before its first request, so an access in
the first cycle after a reset is delayed by wait states and is then executed.

9. BIST
=======

The BIST ports of all ten macros are driven from one interface on the north
edge, synchronous to ``clk_core`` and registered at its input. While BIST is
active, the interface selects one macro (``bist_sel``, 0 to 7 for the banks,
8 for LB0 and 9 for LB1) and port (``bist_port`` for the line buffers), and
applies the address, the enables and the data and mask backgrounds (bit ``k``
of the word takes bit ``k mod 2`` of ``bist_din`` and of ``bist_bm``). The
selected macro's read data returns on ``bist_dout`` three cycles after the
command is sampled. BIST is entered and left by ``bist_en`` as section 7.4 and
the interface specification (Chowan-DNR interface, section 5) give. ``MEN`` and
``BIST_MEN`` are held low for one cycle before and after ``A_BIST_EN`` changes,
as the macro datasheet requires, and the macro wrappers hold ``MEN``,
``BIST_MEN`` and ``BIST_EN`` low while ``test_mode`` is high.

10. Sizing
==========

The number of temporal scales moves the size most. ``NSCALES`` is set within 2
to 4 after the first synthesis to come nearest 32,000 logic cells, buffers and
ties aside. The choice and each count tried are recorded in the run table.

11. Floorplan
=============

The core area is the synthesized standard-cell area plus the macro area,
divided by the starting utilization of 53%, at a height of half the width.
With 622,403 um2 of cells after ABC's buffers are removed and 1,393,352 um2 of
macros, that gives a core of 2,756.64 x 1,379.70 um and, with a 10 um margin,
a die of 2,776.80 x 1,402.38 um. The macros form a frame of two rows against
the north and south core edges and two islands of back-to-back banks at
mid-height, as the table gives (lower-left corners in um).

=========== ======== =========== =========== ============================
Macro       Orient   x           y           Pins face
=========== ======== =========== =========== ============================
B0          R0       102.72      1,199.70    south, the north band
B1          R0       1,036.80    1,199.70    south, the north band
LB0         R0       1,971.36    1,254.07    south, the neighborhood
B4          MX       454.08      706.19      north, the north band
B6          MX       1,538.40    706.19      north, the north band
B5          R0       454.08      504.85      south, the south band
B7          R0       1,538.40    504.85      south, the south band
B2          MX       102.72      11.34       north, the south band
B3          MX       1,036.80    11.34       north, the south band
LB1         MX       1,971.36    11.34       north, the neighborhood
=========== ======== =========== =========== ============================

The gaps of 150 um between the macros of each row carry the north and south
pins into the core. A 20 um halo round every macro and a hard blockage over
the 10 um seam of each island keep cells out. Routing tracks are laid at
0.48 um in x and 0.42 um in y on Metal1 to Metal5, on the cells' own grid.

Each bank's address, enable and write-data registers and its 64 read capture
registers are placed before the rest of the design, in the four rows nearest
its pin edge outside the halo, each register as near the macro pin that it
drives or samples as the previous one allows. Left to the placer, some of them
land on the far side of an island, and their nets then cross the island,
where Metal2 and Metal4 are blocked (runs G1 to G3). Global placement then runs
at a target density of 45%, since the standard cells fill about 38% of the
area that the macros and halos leave free and a higher target packs the logic
into the west half of the core. Every constant gets a tie cell beside its
load, and every switching port a buffer beside its pin.

12. Power grid
==============

The grid has Metal1 rails under every cell row and TopMetal1 straps of 5 um
running north-south at a pitch of 75.6 um, joined to the rails by via stacks.
The TopMetal1 straps are the block's supply pins. Each SRAM gets a grid of
its own: Metal5 straps of 2.2 um every 20 um east-west across the macro, on
its upright Metal4 supply pins (``VDD``, ``VDDARRAY`` and ``VSS``), and
TopMetal1 straps on the core grid's pitch and phase. ``VDDARRAY`` is joined to
``VDD``. Because the core grid stops at each macro halo and the SRAM grids end
at their last via, the flow joins each TopMetal1 strap across the gap where it
is at most 80 um, so that every SRAM grid is fed from the core grid. No shape
uses TopMetal2. The feed model for the static IR drop is given in the
integration notes (Chowan-DNR integration notes, section 2).

13. Clock tree
==============

The trees of ``clk_core`` and ``hclk`` are built after detailed placement with
buffers of drive 4, 8 and 16, leaf clusters of at most 8 sinks within 60 um
and trunk buffers every 100 um, because the kit's fanout limit of 8 binds
clock nets too. The fabric registers hang below the test clock multiplexer,
which the tree passes through on its ``hclk`` leg. The tree builder does not
balance the branches behind the clock gates with the main tree; the first
tree (run C1) has register arrivals up to 1.06 ns apart between them, which
hold repair covers and which is still to be closed.

The SRAM clock pins are taken off the clock net before the tree is built, so
that the tree balances the registers alone. Each macro then gets a branch
buffer beside its clock pins, fed from the tree net whose arrival at the slow
corner lies closest to 0.5 ns ahead of the mean register arrival. A second
pass corrects each choice by the branch delay that it measured. The lead that
results for each macro is recorded with the run.

After the tree, the constraints are read again with the tree built, so that
the port budgets count from the propagated mean register arrival, and setup
and hold are repaired at both corners.

14. Design freeze
=================

The RTL was frozen at commit aa36270. The layout runs after the freeze
called for no RTL change, since every fault that they found lay in the flow.
One change followed a failing case in the AHB slave's handling of the core
reset (review table, row A1, commit 2f0e9bf), and both steppings are laid out
again from that RTL. At the freeze the bench covered 99.3% of the lines and
98.0% of the branches and caught every mutant but one. An RTL change needs a
reason from a report, a review finding or a failing test, and is recorded in
the review table with the commit that makes it.
