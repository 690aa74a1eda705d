=======================
Caribou-MTB interface
=======================

This is what the block shows at its ports and registers, written so that a testbench can be
built from it alone. The hashing rules, the row order and the test data function are in
the *Caribou-MTB specification*. The block has two clock domains: the core on ``clk`` (1.0 GHz, or 1.1 GHz in the speed grade of release 1.4) with
both streams, and the APB side on ``pclk`` (100 MHz, asynchronous to ``clk``). In functional
mode the pclk period must be at least six clk periods. Within that limit the two clocks need
no relation.


Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 28 6 7 9 50

   * - Port
     - Dir
     - Width
     - Domain
     - Notes
   * - ``clk``
     - in
     - 1
     -
     - core clock
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low, synchronized into ``clk`` by two flops
   * - ``pclk``
     - in
     - 1
     -
     - APB clock
   * - ``presetn``
     - in
     - 1
     - async
     - APB reset, active low, synchronized into ``pclk`` by two flops
   * - ``row_tvalid``
     - in
     - 1
     - clk
     -
   * - ``row_tready``
     - out
     - 1
     - clk
     -
   * - ``row_tdata``
     - in
     - 256
     - clk
     - word *k* in bits [32 *k* + 31 : 32 *k*], bytes little-endian
   * - ``row_tkeep``
     - in
     - 32
     - clk
     - byte enables
   * - ``row_tlast``
     - in
     - 1
     - clk
     - last beat of one matrix row
   * - ``row_tuser``
     - in
     - 27
     - clk
     - {matrix[2:0], row[23:0]}, matrix in bits 26:24
   * - ``dig_tvalid``
     - out
     - 1
     - clk
     -
   * - ``dig_tready``
     - in
     - 1
     - clk
     -
   * - ``dig_tdata``
     - out
     - 256
     - clk
     - the 32-byte digest, byte 0 in bits [7:0]
   * - ``dig_tuser``
     - out
     - 29
     - clk
     - {level[4:0], index[23:0]}, level in bits 28:24
   * - ``dig_tlast``
     - out
     - 1
     - clk
     - 1 only with the root digest
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - pclk
     -
   * - ``apb_paddr``
     - in
     - 12
     - pclk
     - byte address, bits 1:0 must be 0
   * - ``apb_pwdata``
     - in
     - 32
     - pclk
     -
   * - ``apb_prdata``
     - out
     - 32
     - pclk
     -
   * - ``apb_pready``
     - out
     - 1
     - pclk
     -
   * - ``apb_pslverr``
     - out
     - 1
     - pclk
     -
   * - ``scan_en``
     - in
     - 1
     -
     - 0 in functional mode
   * - ``scan_in``
     - in
     - 16
     -
     - scan chain inputs, chain 15 is the pclk chain
   * - ``scan_out``
     - out
     - 16
     -
     - scan chain outputs, 0 in the RTL

The block has one parameter, CTX_ENTRIES (default 8). Every output except ``scan_out``
comes straight from a flop. Both streams follow the AXI4-Stream rules: once ``tvalid`` is
1 it stays 1, with ``tdata``, ``tkeep``, ``tlast`` and ``tuser`` unchanged, until the cycle
in which ``tready`` is also 1. The only exception is a core reset, which drops
``dig_tvalid`` at once.


Registers
=========

All registers are 32 bits wide at word addresses. Bits not listed read 0 and are ignored on
write.

=================== ============== ======== ===========================================================
Address             Name           Access   Fields
=================== ============== ======== ===========================================================
0x000               CTRL           W        bit 0 START, bit 1 ABORT (reads 0)
0x004               STATUS         R        bit 0 BUSY, bit 1 DONE, bit 2 ERROR, bit 3 CORE_RESET,
                                            bit 4 LOST, bits 9:8 ERROR_CODE, bit 16 CYCLES_SAT
                                            (release 1.6)
0x008               NUM_MATRICES   RW       bits 3:0, legal 1 to 8
0x00C               CYCLES         R        length of the rate window of the last batch, clk cycles
0x010               COMPRESSIONS   R        compressions issued in that window
0x020 + 4 *m*       MATRIX_m       RW       bits 4:0 LOG2_HEIGHT (legal 4 to 24),
(*m* = 0 to 7)                              bits 24:16 COLUMNS (legal 1 to 256)
0x040 + 4 *k*       ROOT_k         R        word *k* of the root, bytes 4 *k* to 4 *k* + 3
(*k* = 0 to 7)                              little-endian
=================== ============== ======== ===========================================================

All other addresses are unmapped. Only matrices 0 to NUM_MATRICES - 1 are used, and the
other MATRIX registers are not checked.

STATUS fields:

============= ==================================================================================
Field         Meaning
============= ==================================================================================
BUSY          set by an accepted START, cleared when the batch's done is seen or the core is seen
              in reset
DONE          the core's done level, synchronized into pclk, held by the core until the next START
              or a core reset
ERROR         ERROR_CODE is not 0
CORE_RESET    the core is in reset, as seen in pclk
LOST          a batch was lost because the core entered reset while BUSY was 1
ERROR_CODE    0 none, 1 tag error, 2 length error, 3 aborted
CYCLES_SAT    release 1.6: the window of the batch that CYCLES describes went past 2^32 - 1 cycles,
              so CYCLES reads 0xFFFFFFFF and is a lower bound. Releases up to 1.5 read 0
============= ==================================================================================

ROOT_k, CYCLES, COMPRESSIONS and ERROR_CODE are captured together on the pclk edge at which
the synchronized done rises. ROOT_k, CYCLES and COMPRESSIONS hold until the next such edge,
so a read while BUSY returns the previous batch's values. ERROR and ERROR_CODE read 0 from
an accepted START until the next capture. A core reset changes none of them. After a
batch that ended with an error the root and the two counters have no defined value. When
the four slots of the loop are never busy together in a batch (a very small tree), CYCLES
and COMPRESSIONS read 0.

A window can be longer than 2^32 cycles (eight matrices of height 2^24 and 256 columns take
about 2^34). Up to release 1.5 CYCLES counts modulo 2^32 and gives no sign of the wrap. From
release 1.6 CYCLES stops at 2^32 - 1, and CYCLES_SAT tells an exact 0xFFFFFFFF from a held
one:

============== ============ ====================================================================
CYCLES         CYCLES_SAT   Meaning
============== ============ ====================================================================
below FFFFFFFF 0            the exact length of the window
FFFFFFFF       0            exactly 2^32 - 1 cycles (the last leaf was issued on the cycle
                            that reached the top)
FFFFFFFF       1            more than 2^32 - 1 cycles, the count held at the top
============== ============ ====================================================================

COMPRESSIONS cannot wrap: a legal batch issues at most 2,164,260,863 compressions (2^24
leaves of 128 blocks and their parents), below 2^32.

CYCLES_SAT is captured with CYCLES and follows it in every case, so the two always describe
the same batch. It is 0 after ``presetn`` until the next capture, keeps its value through a
core reset, and, like CYCLES, keeps the previous batch's value from an accepted START until
that batch's done is captured. It does not clear at START as ERROR does, because it
qualifies the CYCLES value that a read returns then. The section Requests that meet gives
each case.


APB transfers
=============

The block is an APB slave without ``pprot`` or ``pstrb``. A transfer has a setup cycle
(``apb_psel`` = 1, ``apb_penable`` = 0) followed by access cycles (``apb_penable`` = 1)
until ``apb_pready`` = 1. ``apb_prdata`` and ``apb_pslverr`` are valid in the cycle in which
``apb_pready`` is 1. Every transfer completes in its first access cycle, with these
exceptions:

* an accepted START waits until the core acknowledges it, and inserts 4 wait states
  (access cycles with ``apb_pready`` = 0), or 5 when a synchronizer resolves late, at any
  clocks that keep the pclk period at least six clk periods,
* any transfer in the first 3 pclk cycles after ``presetn`` rises waits (see the section on
  resets).

=============================================================== ========== ==================================
Transfer                                                        Response   Effect
=============================================================== ========== ==================================
read of a mapped register                                       OKAY       value as in the tables above
read of CTRL                                                    OKAY       0
read of an unmapped address                                     PSLVERR    returns 0
write to an unmapped address                                    PSLVERR    none
write to STATUS, CYCLES, COMPRESSIONS or ROOT_k                 PSLVERR    none
write to NUM_MATRICES or MATRIX_m while BUSY is 0               OKAY       stored, legal or not
write to NUM_MATRICES or MATRIX_m while BUSY is 1               PSLVERR    register unchanged
CTRL write with START and ABORT both 1                          PSLVERR    none
CTRL write with START while BUSY or CORE_RESET is 1             PSLVERR    none
CTRL write with START and an illegal descriptor                 PSLVERR    none
CTRL write with START, accepted                                 OKAY       see below
CTRL write with START, core enters reset before acknowledging   PSLVERR    BUSY clears, LOST stays 0
CTRL write with ABORT while BUSY is 1                           OKAY       the batch ends with ERROR_CODE 3
CTRL write with ABORT while BUSY is 0                           OKAY       none
CTRL write with neither bit                                     OKAY       none
=============================================================== ========== ==================================

A descriptor is illegal when NUM_MATRICES is outside 1 to 8, or a used MATRIX_m has
LOG2_HEIGHT outside 4 to 24 or COLUMNS outside 1 to 256. The checks are made in the order
of the table, so a START with both bits set reads as PSLVERR whatever else holds.

An accepted START sets BUSY at once and clears DONE, ERROR, ERROR_CODE and LOST. A STATUS
read in the next transfer already sees BUSY = 1, and a second START then ends with PSLVERR.
Behind the write runs a four-phase handshake: pclk raises a request, the core samples the
descriptors, clears its done, raises busy and acknowledges, pclk completes the write and
drops the request, and the core drops the acknowledge. The descriptors stay unchanged in
the pclk registers while the request is high.


Row stream
==========

The rows of a batch arrive in the order given in the *Caribou-MTB specification*,
section Row stream order. Each matrix row is one packet of *B* = ceil(*C* / 8) beats, where *C* is the
matrix's COLUMNS. Beat *b* carries words 8 *b* to 8 *b* + 7 of the row, word *k* of the beat
in ``row_tdata`` bits [32 *k* + 31 : 32 *k*].

============= =========================================================================
Signal        Value on every beat of the packet of row *j* of matrix *m*
============= =========================================================================
``row_tuser`` {*m*, *j*}
``row_tlast`` 1 on beat *B* - 1 only
``row_tkeep`` all ones, except on the last beat, where it is the low 4 *w* bits
              with *w* = *C* - 8 (*B* - 1)
============= =========================================================================

For example, a row of 40 columns is 5 full beats, and a row of 100 columns is 13 beats with
``row_tkeep`` = 0x0000FFFF on the last one. Unused words of a last beat are ignored.

``row_tready`` is 0 outside a batch, while the core is in reset, after every row of the
batch has been received, after an error and after an abort. Within a batch it is 1 whenever the block
buffer can take the data, so the stream runs at one beat per cycle until the buffer is
full. Every beat is checked against the expected sequence:

============================================================ ===========
Mismatch                                                     ERROR_CODE
============================================================ ===========
``row_tuser`` is not the expected matrix and row              1 (tag)
``row_tlast`` on a beat that is not the last, or missing on   2 (length)
the last
``row_tkeep`` differs from the rule above                     2 (length)
============================================================ ===========

A beat is checked when the packer takes it from its two-beat input buffer, which can be any
time after it was accepted while no chunk is free. Until then the batch runs on. When one
beat has both kinds of mismatch, the tag error is reported. Until the failing beat is
checked the block may accept 1 more beat, which it discards. From the check on
``row_tready`` is 0 until the end of the batch. The core raises done with the code 51 clk
cycles after the check, or 2 clk cycles after a digest already presented has been
accepted, whichever is later.
Beats left in the source after an error, an abort or a core reset belong to no batch, and
the source must restart its stream from the first row before the next START, because the
block checks the new batch from its first packet.


Digest stream
=============

Every node (*L*, *i*) of the tree, 0 <= *L* <= *T* and 0 <= *i* < 2^(*T* - *L*), leaves
exactly once on ``dig_tdata`` with ``dig_tuser`` = {*L*, *i*}. The digest's byte 0 is in
bits [7:0], so h[0] of the final chaining value is in bits [31:0]. Group row digests never
leave.

Digests leave in the order in which their compressions finished. That order depends on
the stream and on ``dig_tready``, and a testbench must not assume more than this:

* a parent leaves after both of its children,
* the root (*T*, 0) is the last digest of the batch, and it is the only beat with
  ``dig_tlast`` = 1,
* the batch's DONE rises only after the root beat has been accepted. The core raises done
  51 clk cycles after that, and STATUS reads DONE = 1 at most 4 pclk edges later (5 when
  the synchronizer's first stage resolves late).

``dig_tvalid`` is 0 outside a batch and while the core is in reset. The DMA may hold
``dig_tready`` low for any time. The block then stops issuing once its queues are full,
which in turn stops the row stream, and nothing is lost.


Rate
====

CYCLES and COMPRESSIONS describe the rate window of a batch, which the *Caribou-MTB
specification* defines in section Rate counters. Each of the four slots of the loop starts
at most one compression every 40 cycles. When the block is fed well enough, every slot
starts one in every 40 cycles of the window, and the two registers then satisfy::

    COMPRESSIONS >= 4 x floor(CYCLES / 40)

The bound holds with a deduction *D* for every batch that meets all of these conditions:

* ``row_tvalid`` is 1 in every cycle from the START until the last beat of the batch has
  been accepted,
* ``dig_tready`` is 1 in every cycle from the START until the root has been accepted,
* the window is shorter than 2^32 cycles.

Such a batch gives::

    COMPRESSIONS >= 4 x floor(CYCLES / 40) - D,    D = ceil(P / 10) + 3

with *D* = 0 where *P* is 0. *P* counts empty passes of the loop's slot positions and is the
sum of the terms in the table below. There *T* is the largest LOG2_HEIGHT, *B* the leaf
length in blocks (the tallest matrices' bytes over 64, rounded up), *c* = ceil(*B* / 16)
its chunks and *W*\ :sub:`l` its beats, the sum of ceil(COLUMNS / 8) over the tallest
matrices. A group is a set of shorter matrices of one height. It sits at level
*L* = *T* - LOG2_HEIGHT, has 2^LOG2_HEIGHT rows, its row *R* is the group's bytes over 64,
rounded up, in blocks, and its beats *W*\ :sub:`r` are the sum of ceil(COLUMNS / 8) over its
matrices. Each group is one of these:

* held, when *B* > 16, *R* <= 16, and *L* >= 2 or *B* > 80,
* spread, when *B* > 16, *R* > 16 and *L* >= 2,
* whole, otherwise. When more than two groups are held or spread, their rows count as whole
  too.

Let *r* be the chunks of the longest row of the held and spread groups, ceil(*R* / 16), or 0
without such a group, and *h* = 2 *r* (two held rows). Let *c*\ :sub:`s` be the largest of
*c* and the chunks of the spread rows, *k* = 3 *c*\ :sub:`s` - 15 + *h*, and *k*\ :sub:`w`
the same with *c*\ :sub:`s` replaced by the largest of *c*\ :sub:`s` and the chunks of the
whole rows. The spare is *S* = 15 - *h* - *H*, where *H* is the sum over *j* = 1, 2, 3 of
*c* - floor(floor(*j* *B* / 4) / 16).

====  ================================  =================================  ==================================
Term  Applies when                      Events                             Passes per event
====  ================================  =================================  ==================================
P_l   no group, *B* > 16 and *S* < 3    2\ :sup:`T` leaves                 160 ceil((3 *c* - 15) / 3) + 4
P_s   a group is held and *S* < 6       rows of the held groups            160 ceil((6 - *S*) / 3) + 4
P_r   a group is spread                 rows of the spread groups          4 (160 ceil(*k* / 3) + 4) + 8 if
                                                                           *k* > 0, else 8
P_w   *k*\ :sub:`w` > 0                 whole rows                         160 ceil(*k*\ :sub:`w` / 3) + 4
P_q   a group, or *B* <= 16             2^(*T* - 1) - 4, if positive       11 or 28 (see below)
P_c   a group, or *B* <= 16             2^(*T* - 1) - 1                    4 or 12 (see below)
P_e   a group                           rows of every group                20
P_rq  a group with *L* >= 2             its rows from the ninth on         12
P_g   a held or spread group with       rows of those groups               3 ceil((40 (*R* + *R*\ :sub:`o`) +
      *L* >= 2                                                             34) / 4)
P_h   the level-1 group is held         2^(*T* - 1) - 4, if positive       3 ceil((40 (*R*\ :sub:`1` +
                                                                           *R*\ :sub:`o`) + 34) / 4)
P_u   *B* <= 16 and a group             rows of every group                3 ceil((1.1 *W*\ :sub:`r` + 8) / 4)
                                                                           + 6 ceil((1.1 *W*\ :sub:`l` + 8)
                                                                           / 4)
P_a   a group, or *B* <= 16             2\ :sup:`T` leaves, every group    3 for a message of one block,
                                        row, 3 per spread row              else 6, and 1 more for a row of
                                                                           a held or spread group
====  ================================  =================================  ==================================

P_q and P_c take the smaller figure when there is no level-1 group, or when the level-1 group
is whole and its row is no longer than a leaf (*R* <= *B*). In P_g, *R*\ :sub:`o` is the
longest row of the other held or spread groups, or 0. In P_h, *R*\ :sub:`1` is the level-1 row
and *R*\ :sub:`o` the longest row of the other held groups, or 0.

*D* is 0 for a batch of one height with leaves longer than 16 blocks, except for leaves of 97
to 106 and of 113 to 127 blocks, where *S* is below 3. Elsewhere the deduction is loose. With a
group that is held or spread its median is a tenth to four fifths of the plain bound for the
searched shapes, and with leaves of 16 blocks or fewer a quarter to two thirds. For some shape
classes it exceeds the whole batch's work at any size, so the bound says nothing there. For
example, 20:256, 20:16, 18:256 x 2, 17:256 x 2 (LOG2_HEIGHT:COLUMNS) has *D* = 80.5 million
against 31.9 million compressions in the batch, and 20:1, 18:1 has 1.04 times its
compressions. The *Caribou-MTB specification* (section Rate bound) derives every term and
gives the measured figures against them.

At the default CTX_ENTRIES of 8, four matrices of 256 columns with LOG2_HEIGHT 7 give CYCLES = 80,561 and
COMPRESSIONS = 8,057, one above the bound of 8,056 (*D* = 0). Six matrices of 256 columns and
one of 128 at LOG2_HEIGHT 8 with one of 256 at 6 have 104-block leaves (*S* = 0) and a held
group of 64 rows of 16 blocks, so P_s = 20,736, P_g = 32,448 and *D* = 5,903 with the other
terms. They give 275,101 and 27,507, one under the plain bound of 27,508 and 5,902 over the
deducted one. Seven matrices of 256 columns and one of 4 at LOG2_HEIGHT 6 have 113-block
leaves (*S* = 0, *c* = 8) and no group, so P_l = 64 x 484 = 30,976 and *D* = 3,101. They give
68,361 and 6,837, one above the plain bound of 6,836. The bound does not depend on the data or
on the phase of ``pclk``. It does not make the ratio 10.0 or less: with CYCLES just below a
multiple of 40 a batch can meet it at about 10.005.

Batches with gaps in the row stream or with a stalled digest stream are not covered, because
the loop can then wait for a row or for a queue entry for a time that is not bounded here.

Release 1.1 covered only leaves longer than 16 blocks, with *D* = D_g + D_r + D_s, where D_g
was taken from measured stalls on a pool of six context entries. Release 1.0 guaranteed the
bound only for batches of one height.


Requests that meet
==================

Where two requests can meet on one register or resource, the outcome is as follows. Where
the outcome is marked free, either result is correct, and a testbench must accept both.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - START while BUSY is 1, including the transfer right after an accepted START
     - PSLVERR, the running batch is not disturbed
   * - STATUS read in the transfer right after an accepted START
     - BUSY = 1, DONE = 0. CYCLES_SAT keeps the previous batch's value, as CYCLES does,
       until this batch's done is captured
   * - START while CORE_RESET is 1
     - PSLVERR, nothing starts
   * - core reset while a START waits for its acknowledge
     - the START ends with PSLVERR and BUSY clears. LOST stays 0, because the failed
       write already reports that nothing ran. DONE, ERROR and ERROR_CODE stay 0, as the
       START cleared them when it was taken. Free: if the acknowledge crossed first, the
       START ends OKAY, and BUSY then clears with LOST set as in the next row
   * - core reset while BUSY is 1
     - when pclk sees the reset, BUSY clears, LOST is set and DONE reads 0. ROOT_k,
       CYCLES, COMPRESSIONS, ERROR_CODE and CYCLES_SAT keep their last values, also in the
       first STATUS read after the reset. ``row_tready`` and
       ``dig_tvalid`` are 0 from the first clk edge of the reset
   * - core reset while the core is idle, DONE = 1
     - DONE reads 0 from the first STATUS read with CORE_RESET = 1, since the core's done
       is reset. ERROR, ERROR_CODE, ROOT_k, CYCLES, COMPRESSIONS and CYCLES_SAT keep their
       values, and LOST stays 0
   * - core reset after the core raised done but before pclk captured it
     - free: either pclk captures the batch's results (BUSY clears, LOST stays 0, and
       ROOT_k, CYCLES, COMPRESSIONS and ERROR_CODE are the batch's), or it sees the reset
       first (LOST is set and the previous values stay). When pclk sees both on the same
       edge, the reset wins. The core keeps its results through its reset, so a capture
       never reads values cleared by the reset. DONE reads 0 after the reset in both
       cases
   * - START and ABORT in one write
     - PSLVERR, nothing happens
   * - ABORT while BUSY is 1
     - OKAY at once. No row beat is accepted after the ABORT transfer has completed. The
       batch ends with ERROR, code 3 (but see the row of an ABORT and a stream error), and
       DONE rises within about 100 clk cycles plus the time the DMA takes to accept a
       digest already presented
   * - ABORT while ``dig_tready`` is held low
     - the beat presented when the ABORT transfer completes stays valid and unchanged until
       it is accepted, no new digest beat is presented after it, and DONE rises only after
       that
   * - ABORT while BUSY is 0
     - OKAY, ignored
   * - an ABORT and a stream error in one batch, the ABORT before DONE
     - free: the batch ends with code 3 or with the error's code, never both
   * - ABORT after the root beat was accepted, before DONE is seen
     - free: the batch ends with code 0 (the abort is ignored) or with code 3
   * - write to NUM_MATRICES or MATRIX_m while BUSY is 1
     - PSLVERR, register unchanged, the running batch uses the sampled descriptors
   * - ``presetn`` alone while a batch runs
     - the batch runs on. After the refill, BUSY reads the core's busy level, and the
       batch's DONE, ROOT_k and counters are seen after the reset as usual. A done that the
       core raised before the refill is captured on its last edge, so the first answered
       read shows BUSY = 0 and DONE = 1, and one raised later is seen as at any other
       time. Until the capture CYCLES, COMPRESSIONS and CYCLES_SAT read 0
   * - ``presetn`` alone while the core is idle with DONE = 1
     - after the refill DONE reads 1 again, BUSY 0, and ROOT_k, CYCLES, COMPRESSIONS,
       ERROR_CODE and CYCLES_SAT are captured again from the core, which still holds them.
       The capture falls on the refill's last edge, so the first answered STATUS read
       already returns them
   * - ``presetn`` while a START waits
     - the transfer is lost. Free, while the pclk period is at least six clk periods: the
       batch starts and runs (BUSY = 1 after the refill) or nothing starts (BUSY = 0)
   * - both resets together (the core's reset takes effect before the refill's first edge)
     - everything is idle afterwards. STATUS reads CORE_RESET = 1 until the core's release
       has crossed, then 0, and LOST, DONE, BUSY and CYCLES_SAT are 0
   * - row beats presented outside a batch or during a core reset
     - not accepted (``row_tready`` = 0), they stay with the source
   * - reading ROOT_k one word at a time while DONE is 1
     - all eight words belong to the same batch

After an error, an abort or a core reset, some node digests of the batch may already have
left. They are correct digests of that batch, but the set is incomplete and no beat has
``dig_tlast`` = 1.


Resets
======

=========== ================================================== ==============================
Reset       Minimum length                                     Clocks
=========== ================================================== ==============================
``rst_n``   64 clk cycles and 4 pclk cycles                    clk running
``presetn`` 4 pclk cycles                                      pclk running
=========== ================================================== ==============================

Shorter pulses are not supported. They are derived in the *Caribou-MTB specification*,
section Minimum reset lengths.

``rst_n`` alone resets the core. Its two-flop synchronizer makes the reset take effect at
the third clk edge after ``rst_n`` falls. ``row_tready`` and ``dig_tvalid`` are 0 after that
edge (a beat may still be transferred at the first three edges), and they stay 0 until the
next batch runs. The APB side keeps
running: CORE_RESET reads 1 from at most 3 pclk edges after the core's reset took effect
until at most 3 pclk edges after it ends, START ends with PSLVERR in that time, and STATUS
reads are always answered. A batch that was running is lost and reported by LOST. The first
START after CORE_RESET reads 0 is accepted as usual.

``presetn`` alone resets the APB side. The descriptor registers read 0, LOST 0, and the
captured values 0 until the core's done is seen again. The reset takes effect at the third pclk
edge after ``presetn`` falls, so ``apb_pready`` is 0 after that edge (it is sampled 0 from
the fourth edge on), and in each of the first 3 pclk cycles after the synchronized reset
ends. A
transfer started then completes by the 8th pclk cycle after ``presetn`` rises, and its
STATUS already shows the core's busy, done and reset state. A transfer in progress when
``presetn`` falls may complete in the first three pclk cycles or not at all, and the master
must repeat it. The core is not disturbed.
