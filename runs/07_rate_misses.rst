Run 07: rate misses on the widest-row shapes
============================================

Run 03 lists 16 widest-row shapes outside the bench, of which 9 meet 10.0 cycles per
compression at CTX_ENTRIES 7. We rebuilt that set as a test of a copy of the testbench,
traced the scheduler's issue decision in every cycle of the rate window and sorted every
empty pass by its cause. All runs are RTL simulations of commit f52f87d with ``make sim``
at seed 1. The design is unchanged, and every candidate below was measured on scratch
copies of the RTL.

Shapes and rates
----------------

Every shape has eight matrices and data seed 1, written as log2 height and columns.
Either all eight are tall (``6:256 x 8``), or matrices 0 to 6 are tall and matrix 7 is a
shorter group injected at level *L* (``6:256 x 7, 4:128``). The figure is CYCLES over
COMPRESSIONS to four places (the bench prints three). An empty pass is one pass of a slot
position through stage 1 without a job, so ten of them cost one compression.

================  ====  ====  ====  =======  ======  =======  ======  =======  =========
Shape             *L*   Leaf  Row   CYCLES   COMPR.  Figure   Empty   At 8     Candidate
                        blks  blks                            passes  entries  (scratch)
================  ====  ====  ====  =======  ======  =======  ======  =======  =========
6:256 x 8         none  128   none  77,241   7,725   9.9988   0       9.9988   9.9988
6:248 x 7, 4:40   2     109   3     66,145   6,615   9.9992   6       9.9986   9.9986
6:255 x 7, 4:40   2     112   3     67,845   6,785   9.9993   1       9.9987   9.9987
6:256 x 7, 4:40   2     112   3     67,845   6,785   9.9993   1       9.9987   9.9987
6:256 x 7, 4:128  2     112   8     68,805   6,852   10.0416  288     9.9999   10.0016
6:256 x 7, 4:200  2     112   13    69,925   6,974   10.0265  184     9.9999   10.0037
6:250 x 7, 4:255  2     110   16    68,925   6,861   10.0459  320     9.9987   10.0145
6:256 x 7, 5:3    1     112   1     68,831   6,878   10.0074  61      10.0075  9.9987
6:256 x 7, 5:256  1     112   16    73,729   7,373   9.9999   4       10.0083  9.9999
7:256 x 8         none  128   none  159,761  15,977  9.9994   0       10.0019  9.9994
7:256 x 7, 4:40   3     112   3     140,241  14,025  9.9994   1       10.0001  10.0012
7:256 x 7, 4:100  3     112   7     141,045  14,081  10.0167  237     9.9994   9.9994
7:256 x 7, 5:9    2     112   1     140,321  14,033  9.9994   0       10.0001  9.9994
7:256 x 7, 6:64   1     112   4     143,611  14,358  10.0022  35      10.0016  9.9996
8:256 x 8         none  128   none  324,841  32,485  9.9997   0       10.0010  9.9997
8:256 x 7, 4:40   4     112   3     284,681  28,468  10.0000  2       10.0000  10.0035
================  ====  ====  ====  =======  ======  =======  ======  =======  =========

The set reproduces Run 03: 9 of 16 meet 10.0 at 7 entries (worst 10.046), and 8 of 16 at 8
entries (worst 10.008, a copy of the top level with the other default). A figure of
10.0000 in the table is a miss by less than 0.0001 (10.00004 for the last shape at 7 and
at 8 entries), and 10.0001 at 8 entries is 10.00007. The last shape misses with two empty
passes. Without empty passes the ratio is 10.0 less a boundary term of about one
compression, so on a window of 285,000 cycles two empty passes (a fifth of a compression)
are enough to miss. The last column is the candidate fix (A, B and C below), run on
scratch copies of the RTL.

Empty passes by cause and phase
-------------------------------

A tracer in the copy of the testbench samples the scheduler at each falling edge. Each
decision with a free slot position and no pick is one empty pass, counted at the cycle it
reaches stage 1 and only inside the window that CYCLES measures. For each pass it records
the first reason why no leaf or chain block could go, why no parent could go, and the
phase of the batch. The phase is start while the fourth leaf has not been issued, tail
once every row has been received, and steady in between. A steady pass is bunched when
two running leaf chains are within 16 blocks (one chunk) of each other.

Totals over the 16 shapes at 7 entries (1,127 of the 1,140 passes are in the seven misses):

==============================================  =====  ===============  =============  ====
Why no leaf could go                            Start  Steady, bunched  Steady, other  Tail
==============================================  =====  ===============  =============  ====
buffer full, no free chunk                      77     337              0              0
buffer full, free chunks kept by the name rule  0      680              0              0
next leaf not yet written                       15     9                0              0
next leaf written, arming under way             0      12               0              0
arming waits for a context entry                0      1                2              0
arming waits for a level-queue entry            0      1                0              0
one-cycle gap of the pick                       0      4                2              0
own chain's next block or chunk link            0      0                0              0
total                                           92     1,044            4              0
==============================================  =====  ===============  =============  ====

No parent was ready in 1,101 of the passes, the parent preparation was busy in 33, and
6 found too few free context entries. No pass waited for a group row digest. The 92 start
passes are the whole miss of ``6:256 x 7, 5:3`` and 31 of the 35 of ``7:256 x 7, 6:64``.
Of the other 1,048, all but 4 have bunched chains, and 1,017 find the block buffer full.

A passing and a failing shape differ only in the row size. ``6:256 x 7, 4:40`` and
``6:256 x 7, 4:128`` both have a group row after every fourth leaf. The 3-block rows stay
in stream order. An 8-block row is passed by the leaf behind it when that leaf is ready,
and otherwise runs in order, so one position carries 320 cycles of row either way. Both
shapes bunch (leaf starts 42 cycles apart in the first), but only the second stalls,
mainly in three runs of 123, 55 and 73 passes.

Trace excerpt
-------------

From ``6:256 x 7, 4:128``, cycles counted from the accepted START. L and R lines give the
cycle a leaf or group row enters stage 1, its index and blocks, and what its slot position
ran before. E lines are empty passes with the cause, the parent state, the four slot
positions (leaf, blocks issued of blocks), free chunks over free chunks usable as a first
chunk, and whether the packer waits for a chunk::

    RT L 28512 24 112 prev P
    RT L 28830 25 112 prev G2
    RT L 29315 26 112 prev P
    RT L 30557 27 112 prev P
    RT R 33032 6 8 prev P
    RT L 33350 28 112 prev P
    RT L 33432 29 112 prev G2
    RT E 33875 buffer_full none_ready parent_ends slots P L29:12/112 L27:83/112 L28:14/112 next none chunks 0/0 pkwait 1
    RT E 33951 buffer_full none_ready idle slots - L29:13/112 L27:85/112 L28:16/112 next none chunks 0/0 pkwait 1
    RT E 33955 buffer_name_held none_ready idle slots - L29:14/112 L27:85/112 L28:16/112 next none chunks 1/0 pkwait 1
    RT E 34359 buffer_name_held none_ready idle slots - L29:24/112 L27:96/112 L28:26/112 next none chunks 2/0 pkwait 1
    RT E 34363 arm_latency none_ready idle slots - L29:24/112 L27:96/112 L28:26/112 next L30 chunks 2/0 pkwait 0
    RT L 34367 30 112 prev -

Leaves 24 and 25 start 318 cycles apart. Leaf 24 ends before leaf 28 is in the buffer, so
its position takes a parent and then row 6 for 320 cycles. Row 6 ends 42 cycles after leaf
25, and after a parent in each position leaves 28 and 29 start 82 cycles apart. When leaf
26 ends, leaves 28 and 29 still hold 98 and 100 blocks and leaf 27 holds 29, which is all
16 chunks. From 33,955 on, one and then two chunks are free, but both carry the names of
running messages, so leaf 30 waits until 34,367. The position is empty for 123 passes.

Cause
-----

Every steady-state miss is the same event. A leaf chain ends, the next leaf's first block
is not in the block buffer, and no parent or row is ready. The buffer is full because two
of the three running chains started within a few blocks of each other. The sizing in the
*Caribou-MTB specification*, section Block buffer, needs 13 of 16 chunks for chains a
quarter of a leaf apart, but two chains that start together hold about 14 chunks on their
own.

The stagger is set while the loop fills and is not kept afterwards. In the window a leaf
longer than one chunk is always due, so a leaf takes the first slot position that ends.
Each group row of more than 3 blocks (160 to 640 cycles) and each group-level parent (80
cycles) holds one position, and that position's later leaves move by the same amount. Rows
come every 2 to 16 leaves, so after a few of them two positions end their chains together.
The shapes that miss therefore change with any change of timing. At 8 entries the schedule
shifts, the shapes with long rows pass, and the pure-leaf shapes at heights 128 and 256
miss through the same event instead (34 passes each, nearly all with a full buffer and no
parent ready).

Two details make the stalls longer or earlier. The block buffer gives a chunk out as a
first chunk only while no held chunk carries its name, and the name of a message stays
held until its last chunk is freed. A running chain frees its chunks one by one, but these
can then only continue the message being written, so the next leaf waits for a whole chain
to finish. This accounts for 680 of the 1,127 passes in the misses. The rule no longer
protects anything, because the scheduler's message table is indexed by table entry, the
name only gives the first read address, and the packer's block tag is not read. The
specification, section Scheduler (Message table and arming), even expects a freed first
chunk to be given to a later message while the first one goes on. Separately, a level-1
group of short rows makes all four slot positions busy one leaf early. The window then
opens before the fourth leaf can be buffered, and that position stays empty until it can
(61 and 31 passes).

Candidate fix
-------------

Three changes were measured on scratch copies of the RTL:

A. The block buffer allocates any free chunk as a first chunk and drops the names
   (``mtb_block_buffer`` only, and the packer's ``alloc_owner`` and ``writing_id`` go
   unused). The unit synthesized alone for area goes from 952 cells with 160 flops to
   404 cells with 80 flops. The allocation path loses its name mask, so timing can only
   improve.
B. The window opens at the first cycle with all four positions busy and at least four
   leaves issued. This changes the definition of CYCLES and COMPRESSIONS in the
   specification, section Rate counters. The scheduler gains 3 flops and about 120 cells
   (area-only synthesis of the unit, within its noise). The extra gate sits in the enable
   of the window counters, whose increment was the worst path in Run 02 (+34.7 ps), so
   the condition should be one registered bit.
C. In the window a long leaf that would start less than 10 cycles per block after the
   previous long leaf lets a held row or a prepared parent go first. It still goes when
   nothing else is ready. This is one more level in the pick, which stays a choice among
   registered flags, and synthesis of the unit showed no cell change beyond noise.

=====================================  =========  =======  ======  ===============
Variant (scratch copies)               Meet 10.0  Worst    Empty   Bench runs
                                                           passes
=====================================  =========  =======  ======  ===============
design, CTX_ENTRIES 7                  9 of 16    10.0459  1,140   12 of 12 pass
CTX_ENTRIES 8                          8 of 16    10.0083  230     not run
A                                      8 of 16    10.0346  711     12 of 12 pass
B                                      10 of 16   10.0459  1,045   12 of 12 pass
C                                      8 of 16    10.0191  629     12 of 12 pass
A, B and C                             11 of 16   10.0145  246     12 of 12 pass
A, B and C with 32 chunks of 8 blocks  11 of 16   10.0085  103     fail, see below
group rows never passed                9 of 16    10.1829  2,872   not run
rows give way to a leaf at each block  8 of 16    10.0141  352     not run
=====================================  =========  =======  ======  ===============

With A, B and C together the bench's workload figure stays 9.999 and the one-block figure
9.981. We expect this candidate to bring the worst of the 16 shapes from 10.046 to about
10.015, with 11 of 16 at or below 10.0 and a net saving of about 440 cells and 77 flops.
It is not a complete fix. The five shapes left (``6:250 x 7, 4:255``,
``6:256 x 7, 4:200``, ``6:256 x 7, 4:128``, ``7:256 x 7, 4:40`` and ``8:256 x 7, 4:40``)
still lose the stagger, and rule C alone moves misses onto shapes with 3-block rows. A complete fix has
to keep the four positions a quarter of a leaf apart for the whole window, for example by
spreading a held row's blocks over several positions, and that was not tried. Finer chunks
on top of A, B and C lower the empty passes from 246 to 103 and still leave five misses.

Not checked, or failed:

* The 8-block chunk variant is a sensitivity run only. With short messages more than 16
  messages fit in the buffer, so the 16-entry message table overflows and the bench's
  one-block, mixed and other runs hang or give wrong digests. The 16 shapes never
  announced a message with the table full, which the tracer checks.
* Rows that give way at each block combined with rule C hung 5 of the 16 shapes, and that
  pair was dropped.
* Cell counts come from area-only syntheses of single units, not from the flow. No timing,
  equivalence or layout was run on any candidate.
* Only seed 1 and these 16 shapes were run.

Reproduction
------------

The test below was added to a copy of the testbench (``SHAPE_BENCH``), with ``"shape"``
in the list of tests and a watchdog of 10 ms. The tracer is an include of that copy in
``TRACE_DIR`` and prints only with ``+rate_trace``, or every pick with
``+rate_trace_all``. It also fails the run when a message is announced while the message
table is full::

    task automatic test_shape();
      batch_t b;
      int tall_log2;
      int tall_columns;
      int short_log2;
      int short_columns;
      if (!$value$plusargs("tall_log2=%d", tall_log2)) fail("no +tall_log2");
      if (!$value$plusargs("tall_columns=%d", tall_columns)) tall_columns = 256;
      if (!$value$plusargs("short_log2=%d", short_log2)) short_log2 = 0;
      if (!$value$plusargs("short_columns=%d", short_columns)) short_columns = 40;
      b = uniform_batch(8, tall_log2, tall_columns, seed);
      if (short_log2 > 0) begin
        b.log2_height[7] = short_log2;
        b.columns[7] = short_columns;
      end
      run_batch(b);
      rate_figure("cycles_per_compression");
    endtask

One shape, here ``6:256 x 7, 4:128``, from the top of the repository::

    make sim BENCH_FILES="$SHAPE_BENCH tb/models/*.v" BENCH_INCLUDES="tb $TRACE_DIR" \
        TEST="+test=shape +seed=1 +tall_log2=6 +tall_columns=256 +short_log2=4 +short_columns=128 +rate_trace"

The other shapes take their four values from the first column of the table above, with
``+short_log2=0`` for the ``x 8`` shapes. A scratch copy of an RTL file replaces the
original in ``RTL_FILES`` on the same command line. A shape over 10.0 ends with
``BENCH FAIL`` after its ``FIGURE`` line, and so does a hung batch, without one.
