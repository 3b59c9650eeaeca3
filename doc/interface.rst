.. ----------------------------------------------------------------------------
.. interface.rst: ports, registers and observable behavior
.. ----------------------------------------------------------------------------

=============================
Chowan-DNR interface
=============================

This document gives everything that is seen at the ports and registers of
``chowan_dnr``, fully enough to verify the block from. The arithmetic behind
the pixel results is in the Chowan-DNR specification.

1. Ports
========

All ports are listed in the table, by edge. Inputs are sampled and outputs
driven by registers, except the scan chain ends.

================ =============================== ===== ======= ============================================================================
Edge             Port                            Dir   Width   Function
================ =============================== ===== ======= ============================================================================
West             ``clk_core``                    in    1       Core clock
West             ``rst_core_n``                  in    1       Core reset, active low
West             ``pix_in_valid``                in    1       Pair valid
West             ``pix_in_sof``                  in    1       First pair of a subframe
West             ``pix_in_sol``                  in    1       First pair of a row
West             ``pix_in_data``                 in    8       Odd count (7:4), even count (3:0)
East             ``pix_out_valid``               out   1       Result valid
East             ``pix_out_sof``                 out   1       Copy of the pair's ``sof``
East             ``pix_out_sol``                 out   1       Copy of the pair's ``sol``
East             ``pix_out_data``                out   20      Odd result (19:10), even result (9:0)
North            ``hclk``                        in    1       Fabric clock
North            ``hresetn``                     in    1       Fabric reset, active low
North            ``ahb_hsel``                    in    1       AHB-Lite select
North            ``ahb_haddr``                   in    12      Byte address
North            ``ahb_htrans``                  in    2       Transfer type
North            ``ahb_hwrite``                  in    1       Write
North            ``ahb_hsize``                   in    3       Size, only 2 (word) is supported
North            ``ahb_hwdata``                  in    32      Write data
North            ``ahb_hready``                  in    1       Bus ready
North            ``ahb_hrdata``                  out   32      Read data
North            ``ahb_hreadyout``               out   1       Slave ready
North            ``ahb_hresp``                   out   1       Error response
North            ``bist_en``                     in    1       BIST request
North            ``bist_sel``                    in    4       Macro: 0 to 7 banks, 8 LB0, 9 LB1, 10 to 15 none, ``bist_dout`` zero
North            ``bist_port``                   in    1       Line-buffer port, 0 for A, 1 for B
North            ``bist_men``                    in    1       Macro enable
North            ``bist_wen``                    in    1       Write enable
North            ``bist_ren``                    in    1       Read enable
North            ``bist_addr``                   in    9       Word address (8:0 banks, 7:0 line buffers, bit 8 ignored for line buffers)
North            ``bist_din``                    in    2       Data background, odd and even bits
North            ``bist_bm``                     in    2       Mask background, odd and even bits
North            ``bist_dout``                   out   64      Read data of the selected macro and port
South            ``test_mode``                   in    1       Test mode
South            ``scan_en``                     in    1       Scan shift enable
South            ``scan_in``                     in    8       Scan chain inputs
South            ``scan_out``                    out   8       Scan chain outputs
================ =============================== ===== ======= ============================================================================

2. Pixel streams
================

2.1 Input
---------

The input register samples ``pix_in_*`` at every rising edge of ``clk_core``.
There is no backpressure. A subframe is 4,096 pairs on consecutive cycles,
row by row, with ``pix_in_sof`` and ``pix_in_sol`` on its first pair and
``pix_in_sol`` on the first pair of every row. Gaps fall between subframes.
Pairs are accepted as the specification's sequencer table gives (Chowan-DNR
specification, section 2.1), only while ``ENABLE`` is set.

2.2 Output
----------

A pair sampled at edge ``t`` is presented from edge ``t + 52``, with
``pix_out_valid`` high and its own ``sof`` and ``sol``. A pair that was not
accepted leaves an output slot with every ``pix_out_*`` bit zero. The output
rate is therefore two pixels per cycle during a subframe.

3. AHB-Lite slave
=================

3.1 Transfers
-------------

A transfer starts when ``ahb_hsel``, ``ahb_htrans[1]`` and ``ahb_hready`` are
high at an ``hclk`` edge. ``ahb_haddr[1:0]`` are ignored. Transfers are
answered as the table gives.

=========================================== ============================================================
Transfer                                    Response
=========================================== ============================================================
``ahb_hsize`` not 2                         ERROR with no wait state, no effect
Address 0x000 to 0x0FF, 0x400 to 0xFFF      OKAY with no wait state (fabric registers, or read as zero)
Address 0x100 to 0x3FF, core in reset       ERROR with no wait state, no effect
Address 0x100 to 0x3FF, otherwise           Wait states, then OKAY or ERROR as the core register decides
=========================================== ============================================================

The core counts as in reset for a transfer when the fabric side's core-reset
flag is set at the edge that ends its address phase (section 8).

ERROR takes two cycles, the first with ``ahb_hreadyout`` low and
``ahb_hresp`` high, the second with both high. ``ahb_hrdata`` is zero except in
the last cycle of an OKAY read, where it carries the register. While
``hresetn`` is low, ``ahb_hreadyout`` is high and ``ahb_hresp`` low.

3.2 Core-register accesses
--------------------------

A core-register access takes the four-phase handshake of the specification
(Chowan-DNR specification, section 8.3). Its data phase lasts a few ``hclk``
cycles, set by the synchronizers and the clock ratio, and ends when the core
has executed the access. Because the handshake completes one access before the
next can start, accesses are executed in bus order and each sees every earlier
one. A core-register access that waits while the core enters reset is answered
with ERROR after its wait states. Counted from the last ``hclk`` edge before
``rst_core_n`` falls, the second ERROR cycle ends at the fourth edge, or at the
fifth where the fall lies within the setup and hold window of the first edge.

4. Registers
============

4.1 Fabric registers
--------------------

Two registers are answered by the fabric side alone.

========= ============= ====== ====================================================
Address   Name          Access Content
========= ============= ====== ====================================================
0x000     ``ID``        RO     0x444E5201
0x004     ``HSTATUS``   RO     Bit 0: the fabric side's core-reset flag at the edge that ends the read's address phase
========= ============= ====== ====================================================

4.2 Control and status
----------------------

The core-domain registers are listed below. Unlisted addresses from 0x100 to
0x3FF read as zero and ignore writes, with OKAY. Bits outside a register's
field read as zero and are ignored on writes, except in ``CX`` reads, which are
sign-extended.

========= ================ ====== ========================================================================
Address   Name             Access Content
========= ================ ====== ========================================================================
0x100     ``CTRL``         RW     Bit 0 ``ENABLE``, reset 0. Written while BIST is active: ERROR, no change
0x104     ``COMMIT``       RW     Write bit 0 = 1: commit. Read bit 0: commit pending. Commit while pending: ERROR
0x108     ``STATUS``       RO     Bit 0 idle, bit 1 restart flag (reset 1), bit 2 BIST active, bit 3 commit pending
0x10C     ``SEQ_ERRORS``   RW     Bits 15:0, sequence errors, saturating at 65,535. Any write clears
0x110     ``SUBFRAMES``    RW     Bits 15:0, complete subframes, wrapping. Any write clears
========= ================ ====== ========================================================================

A write to ``STATUS``, or to ``COMMIT`` with bit 0 = 0, is answered with OKAY
and changes nothing.

4.3 Thresholds
--------------

The threshold registers are the shadow set (Chowan-DNR specification, section
7.2). They can be written at any time and read back as written.

========= ================ ======= ============ ============================================
Address   Name             Bits    Reset        Unit
========= ================ ======= ============ ============================================
0x120     ``THR_SHORT``    15:0    8192         2^-10 nat
0x124     ``THR_MEDIUM``   15:0    6144         2^-10 nat
0x128     ``THR_WHOLE``    15:0    5120         2^-10 nat
0x12C     ``THR_OLDER``    15:0    5120         2^-10 nat
0x130     ``NBR_THR``      3:0     4            1/16
========= ================ ======= ============ ============================================

4.4 Tables
----------

The tables can be read at any time. A write while the core is not idle is
answered with ERROR and changes nothing.

=============== ================ ======= ===============================================
Address         Name             Bits    Content
=============== ================ ======= ===============================================
0x200 + 4 j     ``LOG[j]``       9:0     j = 0 to 63
0x300 + 4 x     ``CX[x]``        14:0    x = 0 to 15, signed; reads are sign-extended
=============== ================ ======= ===============================================

4.5 Table reset values
----------------------

The reset values are LOG[j] = round(1024 ln(1 + j/64)) and
CX[x] = round(1024 (x ln x + (15 - x) ln(15 - x) - 15 ln 15)), which give the
values below.

======== ===================================================================
Table    Values, in index order
======== ===================================================================
LOG      0, 16, 32, 47, 62, 77, 92, 106, 121, 135, 149, 162, 176, 189, 203,
         216, 228, 241, 254, 266, 278, 291, 303, 314, 326, 338, 349, 360,
         372, 383, 394, 404, 415, 426, 436, 447, 457, 467, 477, 487, 497,
         507, 517, 526, 536, 545, 555, 564, 573, 582, 591, 600, 609, 618,
         626, 635, 644, 652, 661, 669, 677, 685, 694, 702
CX       0, -3762, -6031, -7686, -8907, -9777, -10337, -10613, -10613,
         -10337, -9777, -8907, -7686, -6031, -3762, 0
======== ===================================================================

5. BIST interface
=================

5.1 Entry and exit
------------------

The BIST interface registers its inputs at every ``clk_core`` edge. BIST is
entered in the first cycle in which the registered ``bist_en`` is high, the
core is idle and no ``CTRL`` write is executed. When ``bist_en`` is sampled
high at edge r and both conditions hold in the cycle after r, Entry 1 starts
at edge r + 1, Entry 2 at r + 2 and Active at r + 3. The sequence then runs
Entry 1, Entry 2 and at least one Active cycle, stays Active while the registered
``bist_en`` is high, and ends with Exit 1 and Exit 2. BIST counts as active, for
``STATUS`` and for refusing ``CTRL`` writes, in every state but Off.
The macro pins follow the sequence in the table, one row a cycle, so that
``MEN`` and ``BIST_MEN`` are low for a cycle on each side of every change of
``BIST_EN``.

=========== ========== ========================== ================================
State       BIST_EN    BIST_MEN                   Functional MEN
=========== ========== ========================== ================================
Off         0          0                          as the pipeline drives it
Entry 1     0          0                          0
Entry 2     1          0                          0
Active      1          ``bist_men`` if selected   0
Exit 1      1          0                          0
Exit 2      0          0                          0
=========== ========== ========================== ================================

5.2 Commands
------------

While BIST is active, the registered command drives the BIST pins of every
macro. Only the selected macro and port gets ``BIST_MEN``. Data bit ``k`` is
``bist_din[k mod 2]`` and mask bit ``k`` is ``bist_bm[k mod 2]``. The
selected macro and port's read data appears on ``bist_dout`` three cycles
after the command is sampled, with bits 63:32 zero for a line buffer. Outside
the active state ``bist_dout`` is zero. After a command without a read,
``bist_dout`` shows the macro's data output as the macro's datasheet gives it.
The content of line-buffer words 0 to 31 after functional operation is not
specified.

6. Test and scan
================

In shift mode (``test_mode`` and ``scan_en`` high) every register of the block
is on one of eight chains from ``scan_in[k]`` to ``scan_out[k]``, clocked by
``clk_core`` at up to 25 MHz. While ``test_mode`` is high the fabric-domain
registers are clocked from ``clk_core``, the core reset synchronizer is
bypassed, and the macros' ``MEN``, ``BIST_MEN`` and ``BIST_EN`` are held low.
In functional mode ``test_mode`` and ``scan_en`` must be low. Each
``scan_out[k]`` then shows the last register of its chain, which carries no
reset for some chains, so its value has no meaning and may be unknown after
reset.

7. Shared resources
===================

The table gives the outcome wherever two requests can meet on one address or
resource.

======================================= ==================================================================
Requests                                Outcome
======================================= ==================================================================
Bank read and write-back in one bank    The read is served, the write waits one cycle in the write-back
                                        buffer (Chowan-DNR specification, section 3.3)
Line-buffer port A and port B           Never on one word: port B reads two words ahead of port A
AHB access and the running pipeline     Thresholds reach the pipeline only through a commit, at the next
                                        subframe; tables can be written only while idle; ``CTRL`` and the
                                        counters take effect in the core cycle of the access
Counter write and a counted event       In one core cycle the write wins and the counter reads zero after
BIST and functional access              Never together: BIST is entered only while idle, and ``CTRL``
                                        writes are refused while BIST is active
Enable write and BIST entry             In one core cycle the write is executed and BIST is not entered
Commit and a start of subframe          A commit executed before the sequencer accepts a pair 0 applies
                                        to that subframe; otherwise to the next. Either way every pixel
                                        of a subframe sees one set
Commit while a commit is pending        ERROR, the pending set is kept, also in the cycle it clears
Shadow write after a commit             Changes only the shadow set, never the pending or active set
AHB access and a core reset             ERROR, including a waiting access, unless the fabric saw the
                                        acknowledge first (then OKAY); nothing is executed twice
AHB access and a fabric reset           An access already seen by the core completes there with its own
                                        address and data; an unseen one is never executed
======================================= ==================================================================

8. Resets at the ports
======================

``rst_core_n`` must be held low for at least four ``hclk`` periods and three
``clk_core`` periods, and ``hresetn`` for at least two ``hclk`` periods. A
pair offered before the core reset synchronizer has released is not accepted,
and after a core reset ``ENABLE`` is 0, so no pair is accepted until it is
written.

The fabric side keeps a core-reset flag, which decides every core-register
access at the ``hclk`` edge that ends its address phase and which ``HSTATUS``
bit 0 shows. The flag is set for an address phase that ends at the second
``hclk`` edge after ``rst_core_n`` falls or later, or at the third where the
fall lies within the setup and hold window of the first edge. It is clear
again for one that ends at the fourth ``hclk`` edge after the core's reset
synchronizer has released or later. A core-register access for which the flag
is set gets ERROR, and one for which it is clear is executed. An AHB transfer
in the first ``hclk`` cycle after ``hresetn`` rises is executed, after wait
states if it addresses a core register and the core is out of reset.
