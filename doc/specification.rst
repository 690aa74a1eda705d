=========================
Caribou-MTB specification
=========================

Caribou-MTB builds the Blake2s-256 Merkle tree of one batch of trace matrices and hands
every node digest of that tree to the cluster's DMA. Rows arrive on a 256-bit AXI4-Stream,
descriptors and the root are exchanged over APB, and digests leave on a second 256-bit
AXI4-Stream tagged with level and index. The block is one hard macro on ASAP7 at 1.0 GHz,
about 48,000 standard cells and eight SRAM macros, and it sustains one compression every
10 core cycles.

The design is flat. The only level is ``caribou_mtb``, with no hardened partition, because
at this size a flat layout times the loop and its clock tree best and sign-off is one run.
There is therefore no timing across a hierarchy to check and no flat-timing script.

What is seen at the ports and registers, with every case where requests meet, is
specified in the *Caribou-MTB interface*.


Batches and the tree
====================

A batch has 1 to 8 matrices. Matrix *m* has 2^LOG2_HEIGHT rows (16 to 2^24) of COLUMNS
32-bit words (1 to 256). Matrices of equal height form a group. The tallest height *H*
gives the leaves, and the top level is *T* = log2(*H*), so a tree has 5 to 25 levels and
2 *H* - 1 nodes. A shorter group of height *h* is injected at level *L* = log2(*H* / *h*),
which lies between 1 and *T* - 4 because every height is at least 16. The shorter groups
are numbered *g* = 0 to 6 in ascending *L*.

Every node (*L*, *i*) with 0 <= *L* <= *T* and 0 <= *i* < 2^(*T* - *L*) leaves the block
exactly once. The root (*T*, 0) leaves last, with ``dig_tlast`` set. Group row digests are
internal and never leave.


Hashing
=======

Blake2s is used unkeyed with a 32-byte digest and no salt or personalization, so the
parameter block reduces to one word, 0x01010020 (digest length 32, key length 0, fanout 1,
depth 1). The first chaining value is the IV with that word XORed into word 0, which makes
h0[0] = 0x6A09E667 ^ 0x01010020 = 0x6B08E647. The other seven words are the IV.

Messages are built from little-endian 32-bit words. A message of *n* bytes is zero-padded
to a multiple of 64 bytes. Block *k* (counting from 0) is compressed with the byte counter
t = min(64 (*k* + 1), *n*), so the padding is never counted, and the final flag is set on
the last block only. The high word of t is always 0, because the longest message is
8,192 bytes.

.. list-table::
   :header-rows: 1
   :widths: 22 50 28

   * - Node
     - Message
     - Compressions
   * - leaf (0, *r*)
     - row *r* of every tallest matrix, in ascending matrix number, *C* words each
     - ceil(*n* / 64), chained
   * - group row digest (*g*, *j*)
     - row *j* of every matrix of group *g*, concatenated the same way
     - ceil(*n* / 64), chained
   * - parent (*L*, *i*)
     - digest (*L* - 1, 2 *i*), then digest (*L* - 1, 2 *i* + 1)
     - 1 (t = 64, final)
   * - parent at group *g*'s level
     - the same two children, then row digest (*g*, *i*)
     - 2 chained (t = 64, then t = 96 and final)

Every node is therefore the plain Blake2s-256 digest of a byte string: a leaf of its row
bytes, a parent of 64 bytes, and a group-level parent of 96 bytes. With leaf messages of
*n*\ :sub:`0` bytes and group *g* row messages of *n*\ :sub:`g` bytes, a batch costs
*H* ceil(*n*\ :sub:`0` / 64) + (*H* - 1) compressions, plus *h* (ceil(*n*\ :sub:`g` / 64) + 1)
for each shorter group of height *h*. The review's batch (heights 4,096, 4,096 and 512 with
40, 8 and 100 columns) needs 4,096 x 3 + 4,095 + 512 x (7 + 1) = 20,479 compressions.

Worked examples
---------------

The values below come from the reference model (``model/mtb_model.py``) with the test data
of the section on verification. Words are written h[0] first, and v[12] and v[14] are the
two working words that carry t and the final flag.

A one-block leaf. One matrix of 16 columns and height 16 (seed 1) has 64-byte leaves. Leaf
(0, 0) is a single compression with t = 64 and the final flag, so v[12] = 0x510E527F ^ 64
= 0x510E523F and v[14] = ~0x1F83D9AB = 0xE07C2654. The chaining value in is h0, and the
result is::

    h out  e7ff0d01 073faffa 896ba18b 94aab841 6462f5c7 48a0dad7 6553b74b 4cf8e2aa

A group row of 400 bytes. In the batch 7:40, 7:8, 4:100 (log2 height and columns, seed 3)
the group of matrix 2 is injected at level 3 and its row is 100 words, so 400 bytes in
seven blocks. Blocks 0 to 5 have t = 64 to 384 and no final flag. The seventh block holds
16 message bytes and 48 bytes of padding, and it is compressed with t = 400 (v[12] =
0x510E53EF) and the final flag::

    block 6  t = 400  final = 1
    h in   face7ca1 b7196c6a eb5714f2 3aea12e6 12ece26a b8bdd6fe 394257ba da090970
    h out  61950ef1 39bbffeb dec2a997 20f2f92a 6eff510c 032882ac 3daab283 d62a134b

Reading the last block as t = 448 gives a different digest that no software prover would
reproduce.

A group-level parent. In the same batch node (3, 0) hashes nodes (2, 0) and (2, 1) and then
row digest (0, 0). The first compression takes the two children with t = 64 and no final
flag (v[14] = 0x1F83D9AB). The second takes the row digest and 32 zero bytes with t = 96
(v[12] = 0x510E521F) and the final flag::

    block 0  t = 64  final = 0
    h in   6b08e647 bb67ae85 3c6ef372 a54ff53a 510e527f 9b05688c 1f83d9ab 5be0cd19
    h out  69b9228f b90afec2 3349305d 55c4f55b 66f6f7c8 45f4e347 c1a22c4a 29f3f4a3
    block 1  t = 96  final = 1
    h in   69b9228f b90afec2 3349305d 55c4f55b 66f6f7c8 45f4e347 c1a22c4a 29f3f4a3
    h out  a6db1a0b 9934b92c d273ef0c 149a5791 e62f8978 a066f1fe 619b9ebc c59075ae

The digest leaves with byte 0 at ``dig_tdata[7:0]``, so h out word 0 (0xA6DB1A0B) sits in
``dig_tdata[31:0]``.


Row stream order
================

Rows arrive in tree order, so that a parent's inputs are complete as early as possible and
the block checks every tag against one expected sequence. For each leaf row *r* = 0 to
*H* - 1 the stream carries:

1. row *r* of every tallest matrix, in ascending matrix number,
2. then, for each shorter group in ascending *L* with (*r* + 1) mod 2^\ *L* = 0, row
   *r* >> *L* of every matrix of that group, in ascending matrix number.

Each matrix row is one packet of ceil(*C* / 8) beats. For example, with matrices 0 and 3
of height 64, matrix 1 of height 32 (level 1) and matrix 2 of height 16 (level 2), the
stream begins:

===== ==========================================================================
*r*   Packets (matrix, row)
===== ==========================================================================
0     (0, 0) (3, 0)
1     (0, 1) (3, 1) (1, 0)
2     (0, 2) (3, 2)
3     (0, 3) (3, 3) (1, 1) (2, 0)
4     (0, 4) (3, 4)
===== ==========================================================================

Group row *j* of level *L* thus arrives right after the last leaf of the subtree under
node (*L*, *j*). The beat format, the checks and the errors are specified in
the *Caribou-MTB interface*, section Row stream.


Units
=====

.. list-table::
   :header-rows: 1
   :widths: 30 8 62

   * - Module
     - Clock
     - Role
   * - ``caribou_mtb``
     - both
     - top level, wiring only
   * - ``mtb_apb_regs``
     - pclk
     - APB slave: descriptors, control, status, root
   * - ``mtb_cdc``
     - both
     - every synchronizer, start and abort into clk, status and root back into pclk
   * - ``mtb_row_packer``
     - clk
     - descriptor decode, tag and length checks, packing of rows into 64-byte blocks,
       chunk allocation
   * - ``mtb_block_buffer``
     - clk
     - 256 blocks in four 256x128 macros, chunk free list and chunk links
   * - ``mtb_scheduler``
     - clk
     - batch state machine, message and slot tables, issue decisions, context entries,
       queue reservations, rate counters
   * - ``mtb_ctx_file``
     - clk
     - CTX_ENTRIES x 256 bits of flops, 2 write and 4 read ports, bypass, one clock gate
       per entry
   * - ``mtb_compress_loop``
     - clk
     - issue register, staging register and the four-stage round loop with finalization
   * - ``mtb_level_queue``
     - clk
     - 32 digest queues in four 64x256 macros
   * - ``mtb_digest_out``
     - clk
     - digest stream register, order of completion
   * - ``mtb_sram_256x128``, ``mtb_sram_64x256``
     - clk
     - macro wrappers (instance ``u_macro``)
   * - ``mtb_clock_gate``, ``mtb_sync``, ``mtb_reset_sync``
     - any
     - ICG, two-flop synchronizer and reset synchronizer wrappers

Data flows from west to east. The packer turns rows into blocks in the block buffer and
announces each message to the scheduler. The scheduler feeds the loop from the block
buffer and the context file, finished digests go back into the context file and into the
level queues, and the digest output sends node digests from the level queues. The only
sizing parameter is CTX_ENTRIES (8, legal 6 to 12). It was set to 7 after the first
synthesis and raised to 8 in release 1.2, and no testbench sets it.


The compression loop
====================

A Blake2s round is two layers of four G functions, and each G splits into two halves of
two additions and two XOR-rotates. The loop has four stages, one half-layer each:

===== ============================= =========================
Stage Half-layer                    Message words
===== ============================= =========================
S1    column G, first halves        m[0], m[2], m[4], m[6]
S2    column G, second halves       m[1], m[3], m[5], m[7]
S3    diagonal G, first halves      m[8], m[10], m[12], m[14]
S4    diagonal G, second halves     m[9], m[11], m[13], m[15]
===== ============================= =========================

Four slots circulate. Each slot does one round per pass and ten passes per compression,
so a compression takes 40 cycles and a full loop completes one every 10 cycles. That is the
required rate and also the ceiling, so the scheduler must refill a slot in the cycle that
it empties. Running independent blocks interleaved in a round pipeline is the approach of
the pipelined designs in the thesis on DES architectures on FPGAs (section 5.3) and in
VLSI Implementations of the Triple-DES Block Cipher (section 3). The same thesis notes that
a chained mode cannot fill such a pipeline alone (section 5.5), which is our case too: the
blocks of one leaf are a chain, so we need four independent jobs in flight.

The message is kept in the stage registers in the order sigma of the round in progress,
and S4 permutes it to the next round's order beside its G logic. The re-entry mux at the
S1 input is then a plain 2:1 select between the returning slot and the issue register.
Its select is known a cycle early (round counter and grant are both registered), so it is
a register replicated once per 64 bits rather than one flop driving more than 1,000 mux
inputs.

Finalization h' = h ^ v[0..7] ^ v[8..15] is done in S4 during round 10. The h it needs is
read on context port R3 a cycle earlier (address from S2's tag) and held in a 256-bit
register beside S3, or it is the constant h0 when the tag says first block. A first block
therefore writes no context entry at issue and reads none at finalization.

Cycle timing
------------

A compression that enters S1 in cycle *c* has h' in the S4 register in cycle *c* + 40.
Three things use it in that cycle:

* the next block of the same chain re-enters its own slot in cycle *c* + 40, with v[0..7]
  taken straight from S4,
* write port W0 stores it in the job's context entry at the end of the cycle,
* any other issue can read it through the context file's bypass in cycle *c* + 40 and
  enter S1 in cycle *c* + 41.

A chain thus costs exactly 40 cycles a block, and four chains keep the loop full. A digest
is back in the context file 41 cycles after issue, inside the 64 cycles allowed, and W0
belongs to the loop alone, so no contention can delay it.

The scheduler decides four cycles ahead. In cycle *D* it sees what enters S1 (valid and
round). That slot position comes back to the S1 input in cycle *D* + 4, and it is free
then if it is empty now or in round 10. The decision made in *D* is carried out as
follows:

========= =================================================================
Cycle     Step
========= =================================================================
*D*       decision, a short pick among ready flags registered a cycle before
*D* + 1   block buffer read address and request from a register
*D* + 2   block on the macro outputs, staging register loads at the end
*D* + 3   issue register inputs presented, context reads R0 to R2
*D* + 4   the job enters S1
========= =================================================================

The block buffer data therefore passes two registers before S1, because the macro's
clock-to-output alone is 218 ps (kit macro model, an estimate). A two-bit phase counter
running from reset names the slot position, and a slot that enters S1 in a cycle of
phase *p* finishes in a cycle of the same phase, so the loop carries no slot id.

Stage budget
------------

At SS with 5% OCV the 1,000 ps period loses 30 ps of setup uncertainty, 50 ps of derate
and about 125 ps of scan-flop clock-to-output and setup, which leaves about 795 ps per
stage. A half-layer (a three-input 32-bit addition, an XOR-rotate, a two-input addition and
an XOR-rotate) is estimated at 600 to 680 ps in LVT, and S1 adds the 2:1 mux. Finalization
adds about 50 ps to S4, so the worst stage is near 730 ps and the margin about 65 ps. The
loop adders may use SLVT within the 28% share. These figures are estimates until the first
placed timing confirms or corrects them.

At 909 ps (release 1.4) the same terms leave about 710 ps. In the routed layouts the
worst loop path carries 904 ps of cell delay, clock-to-output included, in release 1.3's
netlist and 796 to 815 ps in release 1.4's, which synthesis builds against 909 ps. Wire
delay is under 15 ps on these paths, and the clock derates and skew take 15 to 40 ps.


Context file
============

The context file is CTX_ENTRIES entries of 256 bits built from standard-cell flops, with
one clock gate per entry enabled by a write to that entry. Reads are combinational, and a
read of an entry written in the same cycle returns the new value (W0 first, then W1). The
two write ports never name the same entry in one cycle.

==== =================================================================================
Port Use
==== =================================================================================
W0   every h' leaving the loop, into the job's own entry
W1   refill from the level queues: a parked child digest or a group row digest
R0   chaining value of a resumed chain
R1   left child, or the group row digest of a group-level parent's second block
R2   right child
R3   chaining value for finalization
==== =================================================================================

Each compression owns one entry from issue until its result is consumed. Four slots need
four entries, chains keep theirs across blocks, and the rest hold digests that wait for a
sibling or a node. The last entry is a scratch entry (see Message table and arming), so at
the design's CTX_ENTRIES of 8 seven entries are owned: four running chains, one armed
message and the two children of the next parent. Releases 1.0 and 1.1 had 7 entries.
With a shorter group, release 1.1's pool often lacked the two free entries that a parent
needs, the level-1 parents fell behind and the next leaf waited for a queue-0 entry (run
record 11).


Memories
========

Both memories are single-port macros with a registered read (data in the next cycle).

Block buffer
------------

Four ``fakeram_256x128`` share one address and hold 256 blocks of 512 bits (16 KiB),
block = {m3, m2, m1, m0}. The blocks are grouped into 16 chunks of 16, and the block
address is {chunk, offset}. A message takes chunks from a free list and links them, so its
blocks need not be contiguous, and a chunk returns to the list as soon as its last block
has been read. Any free chunk can start a message or continue one, the lowest free number
first. Chunks carry no owner, since the scheduler keeps each message's first chunk in its
own message table entry. (Release 1.0 let a chunk start a message only while no held chunk
carried its number as a message name. That rule kept freed chunks idle until a whole chain
had ended, and it protected nothing.) The packer writes at most one block every 2 cycles (32 bytes a beat) and the
loop reads at most one every 10 cycles, so the single port is at most 60% busy. A read
always wins the port, and the packer holds its block for a cycle when it loses.

The widest rows set the size. Eight matrices of 256 columns make 8,192-byte leaves of 128
blocks, each hashed in 128 x 40 = 5,120 cycles. Four such leaves must be in flight, one
per slot, staggered by a quarter of a leaf. Because the stream delivers leaves in order,
the youngest leaf can start only when the three older ones are in the buffer, which then
holds 128 x (1/4 + 1/2 + 3/4) = 192 blocks plus the first block of the youngest, 193 in
all. The older leaves sit at chunk boundaries at that moment, so the chunks in use are
2 + 4 + 6 + 1 = 13 of 16. A fifth staggered chain would need 128 x (1/5 + 2/5 + 3/5 + 4/5)
+ 1 = 257 blocks, so the rate relies on each chain keeping its own slot. Freeing in
arrival order instead of by chunk would hold every leaf whole and stall the stream. The
packer holds ``row_tready`` low whenever it cannot get a chunk.

With a shorter group, the scheduler holds up to two group rows aside while the chains run,
and on batches with leaves longer than a chunk it spreads a row longer than a chunk over
several visits (see Filler balance and Long group rows). A held row is written in full
while it waits, so it takes ceil(*R* / 16) chunks for *R* blocks, one for a row of up to 16
blocks and two for a row of 32. Leaves and groups share the eight matrices of at most 256
columns, so leaves of more than 16 *m* blocks leave at most 7 - *m* matrices to the groups.
A long row is therefore possible only with leaves of up to 96 blocks, and with leaves of more
than 80 blocks it is at most 32 blocks. We count the chunks in use when a leaf starts, that is
when the oldest chain has just ended. The three chains still running have issued at least a quarter, a half and
three quarters of their blocks, and the spare is what is left of the 16 chunks after those
chains, the next leaf's first chunk and the held rows:

==============  ===============  =============  =============  ==============  ==============
Leaf blocks     Three chains at  Spare, one     Spare, two     Spare, one      Spare, two
                quarter stagger  row of up to   rows of up to  longest row     longest rows
                                 one chunk      one chunk      (chunks)
==============  ===============  =============  =============  ==============  ==============
64              6                8              7              5 (4)           1
81              12               2              1              1 (2)           -1
96              10               4              3              3 (2)           1
112             12               2              1              no long row     no long row
128             12               no group       no group       no group        no group
==============  ===============  =============  =============  ==============  ==============

A leaf of 128 blocks takes eight matrices of 256 columns, so that batch has no group and
holds no row. With held rows of up to one chunk the chains, two held rows and the next
leaf's first chunk fit at the exact stagger, with 0 to 9 chunks to spare (0 for leaves of
97 to 106 blocks). The spare is the stagger error that the scheduler may make: for leaves
of 112 blocks and one held row the gap between two leaf starts may shrink from 1,120 to 854
cycles before the next leaf waits for a chunk.
Two held long rows can leave no spare at all, even at the exact stagger. The review's case
of 81-block leaves with a level-2 group of 32-block rows fills all 16 chunks with the chains
and two held rows of two chunks, so the next leaf waits for the chains to free one.

A spread row that parks between its visits keeps the chunks of its blocks not yet run. It
has run at least its first quarter, so a parked row of *R* blocks holds
ceil(*R* / 16) - floor(ceil(*R* / 4) / 16) chunks. It also keeps its context entry, and the
pool of 7 has three entries left beside the three running chains and the starting leaf, so
up to three parked rows can add to the held ones. We leave them out of the spare, because a
leaf that waits for its first chunk is not written, and the position whose chain has ended
then resumes a parked row (rules 3 and 6 of section Scheduler). The rows run and free their
chunks on that position while the leaf waits, so they add no empty pass beyond the one in
which the row is taken (see Rate bound).

Level queues
------------

Four ``fakeram7_64x256`` banks hold 32 queues of 8 entries, 256 words in all. Queue *L*
(0 to 24) holds node digests of level *L*, and queue 25 + *g* holds the row digests of
group *g*. Queue *q* lives in bank *q* mod 4 at word 8 (*q* div 4) + (index mod 8), so the
last queue ends exactly at word 63 of bank 3. Spreading neighbouring levels over the four
banks keeps a parent's refill, the output read and a write of a new digest mostly in
different banks. A write has priority in its bank.

A node digest keeps its entry until it has been sent and, except for the root, read by
the preparation of its parent, which copies it into a context entry. A row digest keeps its
entry until it is refilled into the right entry of its parent, one to four cycles after the
parent's first block has been issued (the refill loses its cycle to a write in the same
bank). Because entries are indexed by index mod 8, both children of a parent
always fall into one window of 8, so a level can never fill with digests that wait for a
sibling that has no room. Row digests have queues of their own for the same reason: a
row digest can finish long before its node, and parked in the node queue of its level it
could take the entries that the node's own children need.


Scheduler
=========

The scheduler owns the batch state machine, a message table of 16 entries, a slot table of
4 entries (indexed by phase), the context entries, the queue reservations and the output
credits. It picks at most one job per cycle for the slot position that will be free four
cycles later, in this order:

1. the second block of a group-level parent that just finished its first block in that slot,
2. the next block of the chain that just finished in that slot, if that block is written
   and the chain is not a long group row that yields (see Long group rows),
3. at a leaf end, a parked chain whose next block is written, if it is a group row,
4. at a leaf end, the oldest held group row that may go (see rule 8), if it is longer than
   a chunk,
5. a prepared parent, if the next new message is not due yet, waits for a level-queue
   entry that the parent's children still hold, or, once the window is open, while
   another parent is ready to be prepared,
6. a parked chain whose next block is now written, except a parked group row while the
   next new message is armed with its first block written,
7. the first block of the oldest armed message, once that block is written and the message
   is due,
8. the first block of the oldest held group row that may go: its first block is written,
   and it has a context entry (a row of one block needs none), or this slot position may
   claim one and no held row was picked in the cycle before (see Filler balance),
9. a prepared parent,
10. once the window is open, the first block of the oldest armed message even if it is not
    due, once that block is written,
11. nothing.

A leaf end is the cycle in which the last block of a leaf finishes in the deciding slot.
Rules 3 and 4 act only once the window is open on a batch with leaves longer than a chunk,
and so does the exception of rule 6.

A chain keeps its slot whenever it can, which is what makes 40 cycles a block and the
buffer argument above hold. A chain whose next block is not yet written gives its slot up
and parks with its chaining value in its context entry. Parked chains come before new
messages because they hold buffer chunks. A parked long group row is the exception. It
gives way to a new message that is ready and otherwise waits for a leaf end. Parents at a
level issue in index order, and a parent (*L*, *i*) is ready when (*L* - 1, 2 *i*),
(*L* - 1, 2 *i* + 1) and, at group *g*'s level, row digest (*g*, *i*) are finished, and its
own level-queue entry is free, that is (*L*, *i* - 8) has been read by its parent and sent.
A parent is therefore never prepared while its result would have nowhere to go, and the one
preparation engine is never held by a parent that waits for another one's progress. One
parent at a time is prepared: its two children are read from the level queues into context
entries through W1.

Every job reserves at issue what its result will need: a context entry, a level-queue
entry and, for a node digest, an output credit. A slot that leaves the loop therefore
always has somewhere to write, and a full queue stops issue rather than the loop.

Context entries are taken by arming a message of more than one block, by preparing a
parent (two), and by claiming a held row. Each holder needs only a slot to go on: an armed
message or a claimed row is picked as soon as its first block is written, a chain gives its
entry back at its finalization, a prepared parent at its issue, and a parked chain resumes
when its next block is written. A parked long row keeps its entry, and it resumes under
rule 6 whenever no new message is armed with its first block written, which is the case
when the pool is too short to arm one. Every message ahead of the packer's current one is
written in full, so no holder waits for the stream, and the pool cannot block every issue.
This is an argument, not a proof. The RTL ran without a hang at CTX_ENTRIES 6 and 12 on a
long-row batch at levels 2 and 3 and on a short-leaf batch with a level-1 group of 60-block
rows, and on 60 stress batches at each size (run record 13).

New messages and parents
------------------------

While the loop fills, a new message is due 10 cycles per block after the longest message
started before it, so 1,120 cycles after a leaf of 112 blocks. Four long chains started
this way end a quarter of a chain apart. Chains that end together stall, because the buffer
cannot hold the next message of each (see Block buffer).

A group row that comes while the loop fills still goes at once, before its pace, if it ends
before the next message is due (40 cycles a block, less than what is left of the pace).
Otherwise it is due at the pace like any message. The four slots then fill with four leaves, and the rate window opens with the
fourth leaf. Without this rule the first row of a level-1 group takes the fourth slot
position, the window opens a leaf early and that position waits for the buffer.

A shorter message (a one-block leaf or a group row) is due 10 cycles per block after the
previous message started. A prepared parent goes first while the message is not due, so
on one-block trees parents and leaves alternate and the parents keep up with the leaves.
After the loop has filled such a message never waits for a slot that nothing else takes.

Only one parent is prepared at a time, and a prepared parent keeps the preparation engine
and its two entries until it is issued. Waiting for a position with no message due, it
held them for 695 cycles in one batch of run record 11 while the level-1 parents behind
it could not be prepared and queue 0 filled. Once the window is open, a prepared parent
therefore goes ahead of a due message whenever another parent is ready to be prepared
(rule 5), whatever the length of the leaves.

Filler balance
--------------

Once the window is open, each slot position runs a long leaf, some filler and its next
leaf. Filler is every compression that is not part of a chain of more than 16 blocks:
parents, the second block of a group-level parent, group rows and leaves of up to one
chunk. The leaf that a position starts in its *n*-th turn starts at

    *s*\ (*n*) = *s*\ (0) + 40 *n* *B* + 40 *F*\ (*n*)

where *B* is the leaf length in blocks and *F*\ (*n*) the filler compressions that the
position took before. Consecutive leaves go to consecutive positions, so the gap between
two leaf starts is the gap they had when the loop filled (10 *B* cycles, a quarter of a
chain) plus 40 times the difference of the two positions' filler counts. The stagger holds
when every position takes the same share of filler. Release 1.0 let the filler fall where
it came. Parents are ready right after the second leaf of a pair ends, and a group row and
its parent come every 2\ :sup:`L` leaves, so with four positions and a period of 2, 4 or 8
leaves the same positions took the filler in every period. The gaps drifted until two
chains ran together, and with the buffer full a position then stood empty until a chain
freed a chunk (run 07).

The scheduler therefore counts the filler compressions of each slot position from the
start of the window, in four 6-bit counters. A count rises two cycles after its position's
pick of a parent, a group-level parent's second block, or any block of a message of up to
16 blocks. When all four counts are above 1 they drop by one together, and a count stops at
63. A position is behind when four times its count is less than the sum of the four, and
for a behind position a message of more than 16 blocks is not due. It takes a prepared
parent, a parked chain or a held row first, and the leaf only when none is there
(rule 10). A position that is not behind takes the leaf whenever it is ready. The flag is
registered one cycle ahead for the position that decides next, so the pick stays a choice
among flags.

Parents go only where they are ready, so most of the balance comes from the rows. Once the
window is open on a batch with leaves longer than a chunk, a group row that reaches the
head of the stream order, armed and with its first block written, is held aside at once
while fewer than two rows are held, and the message behind it goes on. Every row of a
group at level 2 or more may be held, including one longer than a chunk (see Long group
rows). A row of a level-1 group may be held only when it fits in one chunk and the leaves
are longer than 80 blocks. If the message behind the row is a leaf longer than a chunk,
armed, written and due, it passes the row in the same pick. A group row behind it never
passes it. Otherwise the row is set aside
in a cycle whose deciding position is not open, and the next cycle picks no new message.
Held rows keep their order of arrival. A behind position takes the oldest held row that
may go, and a row of up to one chunk runs to its end there. With two shorter groups a row
of each can wait, so neither group's rows fall on whichever position ends next. Left in
stream order, a row would go there, 40 to 640 cycles in one piece. Rows of a third group
are held when a place is free and run in stream order otherwise.

A held row of more than one block gives its context entry back while it waits (see Message
table and arming). A position may claim an entry for any held row when the position is
behind or when a pass of an open slot found nothing to do while the row waited (a flag
per row that stays set until the row goes), and at a leaf end for a held row longer than
a chunk. While the next message to arm waits for a level-queue entry that only a parent
can free, only the oldest held row is claimed, because that parent needs two free
entries. A claim needs a free pool entry as the pick sees it, and a chain in its last
block still owns its entry until its finalization. The free flags are registers that
every allocation clears in the cycle it is made. In a claim cycle and in the cycle after
the pick, parent preparation and arming stand aside, and the row takes the lowest free
pool entry in the cycle after its pick, which is why no second held row without an entry
is picked in that cycle. Claiming only the oldest row while the next message waits keeps
the second row from taking an entry then, but a parent can still wait until both rows
have gone, as no new row is held while the next message waits. A one-block row needs no
entry of its own, as it finishes into the scratch entry. Arming counts one held row
against its limit of two messages ahead of the picks.

A table clear (abort, a packer error, a core reset and the end of every batch) empties
the held rows with their claim flags, frees every context entry of the pool, those of
parked and claimed rows included, and the four filler counts stay at zero while the window
is closed.

The filler counts and the behind flag run in every window, whatever the length of the
leaves. On a batch whose leaves fit in one chunk only a group row can be longer than 16
blocks, and such a row at the head of the stream order is not due for a behind position.
That position takes a prepared parent or a parked chain first, and the row only when
neither is there (rule 10). Rows are held and spread only on batches with a leaf longer
than a chunk, so this is the only effect of the balance on batches of short leaves.

Long group rows
---------------

A group row longer than a chunk takes 40 *R* cycles for *R* blocks, 1,280 for a row of 32.
Run whole on the position that ends next, it moves that position's next leaf by as much,
the leaves after it start closer than a quarter of a chain, and they wait for chunks
(run record 11). Once the window is open on a batch with leaves longer than a chunk,
the scheduler therefore spreads such a row of a group at level 2 or more over the
positions, a quarter at a time.

The row is held aside like a short one. At a leaf end the deciding position claims a
context entry for it and takes it ahead of the next leaf (rule 4). Each position counts
the blocks of the group row that it runs in the current visit: the row's first block in
the visit sets the count to 1, each next block in the same slot adds 1, and an open slot
that takes no row clears it. Once four times the count reaches the row's length, the visit
has run its quarter, that is ceil(*R* / 4) blocks (8 of a 32-block row, 7 of a 25-block
row). From then on the row yields its slot as soon as the next message in stream order is
a leaf longer than a chunk that is armed, written and due for this position. The row
parks with its chaining value in its context entry, and the slot goes to the next rule
that has a job, which is usually that leaf. A parked row resumes at a later leaf end ahead
of any other job (rule 3), or under rule 6 while no new message is armed with its first
block written. Of the parked chains whose next block is written, the one in the lowest
message-table entry is the resume candidate, which need not be the oldest, and rule 3
takes it only when it is a group row. A row whose next block is not written parks as any
chain does.

A row does not yield on a position that is behind on filler, because a long leaf is never
due there, and the blocks of a long row do not count as filler. A position that runs a
long row falls behind while the others take parents, so the row often runs on to its end
there after all. We tried two changes in the model (run record 13): yielding to the leaf on
a behind position too (switch ``yieldbehind``) and counting the row's blocks as filler
(``countlong``). Each brought the two worst long-row batches of the search and one long-row
shape back to the plain bound, but parked rows then ran later, their parents held
level-queue entries, and the next leaves waited to be armed. Of the 515 searched batches
where spreading acts, 94, 14 and 13 (with both changes) fell below the plain bound
against 2, and two more shapes of run record 11's long-row class did, so the rule stays as
it is. A row that the held places had no room for is spread the same way once it runs.

The quarter flag is registered one cycle ahead for the position that decides next, whose
count cannot change in that cycle, so the pick stays a choice among flags. A leaf end is
taken from the slot's own record, which marks a leaf chain. The message table would not
do, because a chain's table entry is free from the pick of its last block and can hold a
later message by the time the chain ends.

Rows of a level-1 group longer than a chunk are neither held nor spread, and they run
whole as in release 1.1. A level-1 row's parent needs the digests of two leaves, and while
the row waits those digests stay in queue 0. Spread over quarter visits, a long level-1
row held up its parent until queue 0 filled and the next leaf waited for an entry, about
seven leaf periods after the row arrived (run record 12). For the same reason a level-1
row of up to one chunk is held only when the leaves are longer than 80 blocks, which take
long enough to hash that the held row goes before queue 0 fills.

The rules of release 1.2 keep the registers below in the scheduler. Every table clear
(abort, a packer error, a core reset and the end of every batch) clears them.

.. list-table::
   :header-rows: 1
   :widths: 22 10 48 20

   * - Register
     - Width
     - Meaning
     - Cleared by
   * - ``held_long``
     - 2
     - the row in each held place is longer than a chunk
     - table clear
   * - ``row_visit``
     - 4 x 6
     - blocks of a group row run by each slot position in its current visit, stopping
       at 63
     - table clear, an open slot that takes no row
   * - ``row_quarter_done``
     - 1
     - the row in the slot that decides next is longer than a chunk, of a group at level 2
       or more, and has run its quarter
     - table clear
   * - ``resume_row``
     - 1
     - the parked chain that resumes next is a group row
     - table clear
   * - ``slot_leaf_now``
     - 1
     - the slot that decides next runs a leaf chain
     - table clear
   * - ``group_level1``
     - 7
     - group *g* joins the tree at level 1, from the descriptors
     - table clear
   * - ``new0_level1``
     - 1
     - the next message in stream order is armed and its group (0 for a leaf) joins the
       tree at level 1, which is used only for a group row
     - table clear
   * - ``new1_row``
     - 1
     - the message after it is armed and a group row
     - table clear
   * - ``leaf_over80``
     - 1
     - a leaf of more than 80 blocks has been announced in this batch
     - table clear

Message table and arming
------------------------

A message enters the table when the packer announces it, in any free entry. The table is
not indexed by the message's first chunk, because that chunk is freed once it has been
read while the message goes on, and the packer can then give the same number to a later
message. An order list keeps the stream order with four pointers: announced, receiving
blocks, armed and picked. The packer writes messages in order, so written blocks are
counted for the message at the receiving pointer.

Up to two messages ahead of the picks are armed, a held row included. Arming takes a
level-queue entry (queue 0 for a leaf, the group's row queue for a group row), an output
credit for a leaf and a context entry for a message of more than one block. A ready parent
that lacks context entries holds back the arming of chains, except of the next message
while none is armed, so that the next slot a chain leaves does not wait for the parent.

The last context entry is a scratch entry that no job owns. One-block messages and plain
parents finish into it, because their results go to the level queues and are never read
back from the context file. The other CTX_ENTRIES - 1 entries form the pool. A chain of
more than one block owns an entry from arming to the end of its last block, and a prepared
parent holds two (its children) until its issue. A group-level parent keeps its left entry
as its chaining value. Its row digest is refilled into the right child's entry once the
first compression has read that child, ahead of any other refill, so a group-level parent
never holds more than two entries.

At CTX_ENTRIES of 8 the pool has 7 entries. Four long chains, one armed message and one
prepared parent hold 4 + 1 + 2 = 7, so the next leaf is armed while a prepared parent
waits for its slot. In release 1.1 the pool had 6 entries, and a prepared parent held back
the arming of the next leaf until it was issued. That spaced the leaf starts. With the
larger pool alone, leaf starts bunch on batches with long rows and the buffer fills (run
record 11), which is why the pool came together with the spreading of long rows and the
parent rule of section New messages and parents.

A held row that kept its entry while it waits would leave no room for a parent with four
chains and an armed leaf running (4 + 1 + 1 = 6, one entry free), so it gives the entry back
when it is set aside and claims one again when it is picked (see Filler balance). A long
row that parks between its visits keeps its entry, which holds its chaining value. With
four leaf chains and an armed leaf beside it one entry is free, so a ready parent then
waits for the next chain to end.

Batch control
-------------

The scheduler samples the descriptors on the synchronized start request, clears its done,
raises busy and acknowledges. A batch ends when the root has been accepted on the digest
stream, or at once on a packer error or an abort. From the clk edge after the synchronized
abort arrives, and while the scheduler is not running a batch, its ``batch_stop`` holds the
packer's ``row_tready`` at 0, so a source that restarts its stream before DONE keeps its
beats for the next batch. On an error or abort the scheduler stops
issuing, lets the slots in flight finish (at most 40 cycles), lets the digest output
complete a beat that it has presented, sends nothing more, clears the packer, the block
buffer and its tables, and raises done with the error code. Done is raised only after the
start request and acknowledge are both low, so the APB side always sees done low between
two batches.

Rate counters
-------------

CYCLES counts from the first cycle in which all four slots are busy to the cycle in which
the last leaf is issued, and COMPRESSIONS counts the compressions issued in that window,
both ends included. A leaf is issued once, with its first block, and its later blocks are
continuations in its own slot, so the window ends when the first block of the last leaf
enters stage 1. A slot counts as busy when its last pass through the stage-1 input carried
a job, and a compression counts in the cycle it enters stage 1. The ratio is the sustained
rate, which must be at most 10.0 cycles per compression. The window leaves out the start,
when the loop fills, and the narrow top of the tree, which no scheduler can keep busy.

A slot position starts at most one compression every 40 cycles, so a window of *N* cycles
holds at most 4 ceil(*N* / 40) compressions. With no slot position ever empty each position
also starts one in every 40 cycles of the window, so the window holds at least
4 floor(*N* / 40). The ratio is then 10.0 give or take a boundary term of a few
compressions: for the workload run (about 68,000 cycles and 6,800 compressions) it lies
between 9.994 and 10.006, in practice it is 9.999, and each pass of a slot position that
carries no job adds about 0.00015.

Rate bound
----------

The *Caribou-MTB interface* (section Rate) guarantees COMPRESSIONS >= 4 floor(CYCLES / 40)
less a deduction *D* for every batch fed without gaps and drained at once, whatever its
leaves, heights and groups. Here we derive *D* by counting empty passes. Each term below names
an event that the scheduler's rules allow, how often the batch's shape allows it, and how many
passes one event can cost at most, taken from the latencies of the scheduler's registers. In
such a batch the stream moves one beat a cycle, and each matrix row is a packet of its own
of ceil(*C* / 8) beats, so a block takes 2 beats of full-width rows and more of narrow ones. A
row of *R* blocks from at most eight matrices has at most 2 *R* + 7 beats, 9 for one block (a
matrix of 9 columns and seven of one). A write that loses the buffer port to a read costs the
stream at most one cycle in ten, so such a row is written within 1.1 (2 *R* + 7) cycles, less
than the 10 *R* cycles in which the loop reads *R* blocks. A position therefore stands empty
only while its next job waits for a chunk, a level-queue entry, a context entry or the arming
of the next message, or, with short leaves, for the stream itself.

*Passes and compressions.* A position has at least floor(CYCLES / 4) passes in the window. Up
to 9 of them can belong to a compression that started before the window, and the rest are
compressions of 10 passes and empty passes. A position with *E* empty passes therefore starts
at least floor(CYCLES / 40) - ceil(*E* / 10) compressions in the window, and *P* empty passes
over the four positions cost at most ceil(*P* / 10) + 3 compressions. So

    *D* = ceil(*P* / 10) + 3,

where *P* is the sum of the terms below, and *D* = 0 where every term is 0.

*Latencies.* A job that finishes in cycle *f* is in its level queue at the end of *f*. The
parent's ready flag follows in *f* + 1 and the next-parent register in *f* + 2, preparation
starts in *f* + 3, and the two refills read the children in *f* + 4 and *f* + 5. The freed
queue entry lets the waiting leaf arm in *f* + 6, its candidate flag is set at the end of
*f* + 7, and the first open position that decides from *f* + 8 on picks it. The second leaf
of the pair arms two cycles later, because an arming blocks the next cycle, and with the
phase of a position's decisions every waiting position is served by *f* + 17. A refill loses
its cycle to a finished job writing the same bank, which each other position does at most
once in 40 cycles, the engine may be busy with another preparation for 2 cycles, and a parent
prepared earlier goes first, which adds up to 9 cycles. The other paths are counted the same
way:

==================================================================  =======  =================
Path                                                                Cycles   Passes a position
==================================================================  =======  =================
last input of a level-1 parent done to every open position served   17 + 9   7
chunk freed to the waiting leaf's pick                              15       4
a new-message pick to the next one's pick                           4 + 4    2
upper-level preparation inside a stall                              9        3
parent (*L*, *j*) picked to row *j* + 8 pickable                    12       3
a group-level parent's two blocks                                   80       20
==================================================================  =======  =================

In the third row the second term is the wait for a pool entry. A finishing chain gives its
entry back at its finalization, four cycles after its position has decided, and a picked parent
at its issue, three cycles after the pick, so an arming that needs an entry can lag the pick by
four cycles. In a trace of ``6:59, 4:90, 6:10, 6:7, 6:10, 6:30`` a leaf is picked in cycle
1,388, the pool has no free entry until cycle 1,393, and the position deciding in 1,393 passes
empty.

The fifth row follows a group-level parent picked in cycle *d*. It is issued in *d* + 3, and
its row digest is refilled in *d* + 4, or up to three cycles later when finishing jobs of the
other three positions write the same bank first. The row digest's entry is free from then on
(see Level queues), so row *j* + 8 arms two cycles after the refill, as a leaf does, unless a
preparation starting in that cycle holds the arming back for one cycle, and it can be picked
from two cycles later, by *d* + 12.

*One height with long leaves.* The four chains start at the quarter stagger of the loop fill,
and parents are the only filler, 1 / (*B* + 1) of the work (5.6% at 17 blocks). At the exact
stagger the buffer holds the three chains and the next leaf's first chunk with *S* = 15 - *H*
chunks to spare, where *H* is the three chains' chunks (see Block buffer). *S* is 3 to 11 for
leaves of 17 to 96 and of 107 to 112 blocks, 2 for 97 to 106, 0 for 113 to 127 and 3 for
128. For 113 blocks (seven matrices of 256 columns and one of 4) the chains have issued 28,
56 and 84 blocks and hold 7 + 5 + 3 = 15 chunks, so the next leaf's first chunk is the
sixteenth. The oldest chain five compressions late (79 blocks issued instead of 84) then holds
a fourth chunk, and the leaf waits.

A parent that goes first moves its position by one compression, which the filler counts see,
but we have not bounded how far the counts of the four positions drift apart when parents
are the only filler. Where *S* is 3 or more we take it that they stay close enough for no leaf
to wait, and this is listed among the argued steps below. With the stagger, leaf 2 *i* + 8
starts about 70 *B* cycles after leaf 2 *i* + 1, long after the parent of leaves 2 *i* and
2 *i* + 1 has been prepared, and no two leaf ends come within the few cycles of the arming
pipeline, so *D* is 0 there, the 128-block leaves of eight matrices of 256 columns included.
Where *S* is below 3 we count a chunk wait for every leaf, with the length that the chains
allow whatever their stagger (see Chunk waits, with *c*\ :sub:`s` = *c* and *h* = 0):
P_l = 160 ceil((3 *c* - 15) / 3) + 4 passes per leaf, that is 324 for leaves of 97 to 106
blocks and 484 for 113 to 127.

*Chunk waits.* The next leaf can start only when its first chunk is free. With *a*\ :sub:`i`
the blocks that the other three positions have issued of the chain or row that each runs,
*c*\ :sub:`s` the chunks that one of them can hold and *h* the chunks of the held rows, it
waits while

    floor(*a*\ :sub:`1` / 16) + floor(*a*\ :sub:`2` / 16) + floor(*a*\ :sub:`3` / 16) < 3 *c*\ :sub:`s` - 15 + *h*.

A position runs a leaf chain of *c* chunks or the visit of a spread row, so *c*\ :sub:`s` is
the larger of *c* and the spread rows' ceil(*R* / 16). Two rows can be held and each is
written in full (see Block buffer), so *h* = 2 *r*, where *r* is the chunks of the longest
row of the held and spread groups (1 for rows of up to one chunk) and 0 without such a
group. A held row stays in the buffer through the wait, because claiming it needs a free
pool entry, and three chains, the waiting leaf, an armed message and parked rows can hold
them all.

Parked rows are not in *h*. A leaf that waits for its first chunk is not written, so the
exception of rule 6 does not hold, and the position whose chain has ended resumes a parked
row at its leaf end (rule 3) or one pass later, when the resume candidate is registered
(rule 6). Its blocks are all written, because every message ahead of the packer's current
one is. The resumed row does not yield either, as no long leaf is written, so it runs until
its end or until the leaf starts. The waiting position therefore stands empty only once no
parked row is left, and from then on the buffer holds the chains, the held rows and nothing
parked. No row parks during the wait, since a row yields only to a written leaf.

The left side grows by 3 every 640 cycles, so the empty stretch lasts at most
640 ceil(*k* / 3) cycles with *k* = 3 *c*\ :sub:`s` - 15 + *h*, and the leaf is picked 15
cycles after its chunk frees. One wait costs 160 ceil(*k* / 3) + 4 passes on the position
whose chain ended, counted over all its stretches, since a waiting position takes any parent
that becomes ready meanwhile. Resuming a parked row costs that position at most two more
passes before the stretch, once per visit of the row. A second chain that ends frees a chunk
and so shortens the wait. A chain never waits for its own next block, because the packer
writes it into chunks that the other chains free at least as fast as the chain reads. Three
kinds of row cause waits.

* A held row of up to one chunk (groups at level 2 or more, and the level-1 group with leaves
  of more than 80 blocks) moves one position by at most 16 blocks, because the filler balance
  keeps every position within one held row of the mean. Two positions can then be 32 blocks
  apart, one on each side of the mean, so against the quarter stagger each of the three chains
  lags the waiting position by at most 32 blocks. A lag of *l* blocks keeps at most
  ceil(*l* / 16) more chunks, so the chains hold at most 6 chunks more than at the stagger
  (lags of 21, 21 and 22 blocks can do it, and 32, 16 and 16 keep 4). With the
  spare *S* = 15 - *h* - *H*, where *H* is the chunks of the three chains at the quarter
  stagger (see Block buffer), the wait lacks at most 6 - *S* chunks, which the three chains
  free within 640 ceil((6 - *S*) / 3) cycles. One wait per held row gives
  P_s = 160 ceil((6 - *S*) / 3) + 4 passes per row of the held groups where *S* < 6, which is
  164 for *S* of 3 to 5 and 324 for 0 to 2. With rows of up to one chunk alone, *S* is 4 or
  more for leaves of 17 to 80 blocks (4 for 49 to 63 and 65 to 80), 1 for 81 to 85, 2 for 86 to
  95, 3 for 96, 0 for 97 to 106 and 1 for 107 to 112. A spread group beside them makes *h*
  larger, and *S* is -1 for leaves of 81 blocks with rows of 32.
* A spread row (longer than a chunk, at level 2 or more) runs ceil(*R* / 4) blocks at each
  leaf end and parks while a long leaf is due, so it has at most four visits. With one wait a
  visit and the two passes of resuming the row in each, P_r = 4 (160 ceil(*k* / 3) + 4) + 8
  passes per row where *k* > 0. Where *k* <= 0 the three positions' chunks, both held rows and
  the next leaf's first chunk fit in 16 chunks whatever the positions have issued. The leaf
  then waits only for chunks of parked rows, which the waiting position runs meanwhile, and a
  visit costs at most the two passes in which the waiting position takes the held or parked
  row, 8 passes per row.
* A row that runs where it comes (level-1 rows that are not held, every row with leaves of 16
  blocks or fewer, and the rows of a third held group while two rows are held) moves its
  position by its whole length. With *c*\ :sub:`s` taken as the largest of *c*\ :sub:`s` and
  these rows' chunks, P_w = 160 ceil(*k* / 3) + 4 passes per row where *k* > 0.

*Queue stalls.* Leaf 2 *i* + 8 takes the queue-0 entry of leaf 2 *i*, which the preparation of
parent (1, *i*) frees. A pass that waits for it has nothing armed, so every message ahead of
the leaf has been picked: leaves 2 *i* + 2 to 2 *i* + 7 and, with a level-1 group, rows
*i* + 1 to *i* + 3. At most three of them run on the other positions. A later leaf or row that
has finished started after leaf 2 *i* + 1 or row *i* and has the same length, so the parent's
inputs have finished too, or the last of them is the job finishing on the deciding position.
Every pass of the stall therefore lies between 4 cycles before the last input's finish and
17 + 9 cycles after it, at most 7 passes a position, and a leaf eight later exists for
2\ :sup:`T-1` - 4 parents. When the inputs are at most a leaf long and were picked before
leaf 2 *i* + 2, they finish less than 40 *B* cycles after it starts. A later leaf that has
finished by the stall then started within 26 cycles of leaf 2 *i* + 2, so a position holds at
most one finished and one running later leaf, and the position of the last input none that has
finished. Six later leaves leave room for only one waiting position at a time, and the waiting
stretches of the four positions add up to at most 31 / 4 + 4 passes. This holds without a
level-1 group and with one whose rows run in stream order and are no longer than a leaf. P_q
is 11 passes per stall there and 28 elsewhere, where a level-1 row is held (leaves of more
than 80 blocks) or longer than a leaf.

The parent (1, *i*) also needs its own queue-1 entry, which the preparation of
(2, floor((*i* - 8) / 2)) frees. That parent and the ones above it may still wait to be
prepared when the stall begins. Each is prepared once in the batch and costs at most 9 cycles inside a stall, so P_c is
4 passes per parent at level 2 or more with one waiting position and 12 with four. The same
count as above shows that a row of a group at level 2 or more that runs where it comes has
finished by then, because four later rows of its group have been picked. A held or spread row
need not have run. In ``5:202, 5:256, 7:228, 7:69`` (19-block leaves, a spread group of
29-block rows at level 2) leaf 68 waits in cycle 18,296 for (1, 30), whose leaves finished
1,600 cycles earlier. Its queue-1 entry waits for (2, 11), and that for row 11, which ends on
the waiting position itself while rows 12, 15 and 16 run on the other three. One visit per leaf
end cannot keep up with four visits per row every four leaves, so spread rows fall behind their
leaves until no leaf is ready. Such a row is claimed or resumed at once when the stall begins
(the oldest held row on the flag of a waiting arming, another after one empty pass, a parked
one because no new message is ready) and runs to its end, after an older held row of another
group at most. Up to three positions wait meanwhile, so P_g is
3 ceil((40 (*R* + *R*\ :sub:`o`) + 34) / 4) passes per row of the held and spread groups at level 2 or more, with *R*\ :sub:`o`
the longest row of the other held or spread groups, a held level-1 group included, because the
older row that goes first can be of any held group. This term makes the deduction weak for
every batch with such a group. A cascade reaches a group at level 2 only after 21 more leaves
have started, and a held row of up to one chunk would be picked in time if it waited no longer
than 60 *B* + 1,280 cycles. That follows if a position behind on filler reaches a leaf end
without a prepared parent within 16 parents, but we have not shown this, so P_g keeps the held
groups. Without them the median of the deduction for groups at level 2 or more with rows of up
to 16 blocks would be 0.08 of the plain bound instead of 0.24.

A row has queues of its own. Row *j* + 8 of a group at level *L* arrives after leaf
(*j* + 9) 2\ :sup:`L` - 1. A leaf *n* that has been armed implies that (1, floor((*n* - 8) / 2))
was prepared, and a prepared (*l*, *m*) implies that (*l* + 1, floor((*m* - 8) / 2)) was, for
the parent's own queue entry. Following these from leaf (*j* + 9) 2\ :sup:`L` - 1 reaches
(*L*, *j* + 4) for *L* = 1, (*L*, *j* + 2) for *L* = 2 and (*L*, *j* + 1) above, so (*L*, *j*)
was picked earlier and only its row refill can be pending. P_rq is 12 passes per row from the
ninth on, for groups at level 2 or more. At level 1 the refill is long done.

*Context entries.* A preparation needs two free pool entries and an arming one. At a pass
that waits, at most three jobs run on the other positions. Chains hold one entry each and a
group-level parent two, nothing is armed and a prepared parent is taken by the open position,
so the pool runs out only while three group-level parents run, and the first of them to end
frees two entries within 80 cycles. With one position empty meanwhile, P_e is 20 passes per
group row, each group-level parent ending at most one such wait.

*Arming.* After a pick of a new message the next message can be picked four cycles later, so
each other position loses at most one pass. A message of more than one block also needs a pool
entry to arm, which a finishing chain or a picked parent may give back up to four cycles late,
and the loss is then two passes. A row that is set aside in a cycle whose deciding position is
not open makes the next cycle pick no new message (see Filler balance), and if that cycle is a
leaf end with the next leaf armed, written and due and no parent ready, its position passes
empty once. P_a is 3 or 6 passes per leaf and group row, by their length, 6 per extra visit of
a spread row, and 1 more per row of the held and spread groups.

*Held level-1 rows.* With leaves of more than 80 blocks the rows of a level-1 group are held,
and a row is then itself an input of its parent. We have not derived how long a held row can
wait. It goes to a position that is behind on filler unless a prepared parent comes first, or
after an empty pass, but while the filler counts are equal it can wait until leaf 2 *i* + 8
waits for its parent. Then the oldest held row is claimed at the next open pass, and the stall
lasts until that row, an older held row of another group before it and the parent have gone.
That is at most 40 (*R*\ :sub:`1` + *R*\ :sub:`o`) + 34 cycles, during which each of the three
other positions ends at most one leaf, since a leaf of more than 80 blocks runs for more than
3,240 cycles. P_h is 3 ceil((40 (*R*\ :sub:`1` + *R*\ :sub:`o`) + 34) / 4) passes per stall.
It never occurred in the search.

*Short leaves and the stream.* With leaves of more than one chunk the packer is ahead of the
loop by a written message, or it waits for a chunk and the chunk terms count the wait. With
leaves of 16 blocks or fewer and a group, the loop can catch up with the stream while the
stream writes a row. A message of *W* beats, the sum of ceil(*C* / 8) over its matrices, is
written within 1.1 *W* cycles (a write loses the port to a read at most once in ten cycles),
and 8 more cycles announce and arm the next message. Three positions wait for the row and
then for the next three leaves, one leaf's stream time each for three, two and one positions,
so P_u is 3 ceil((1.1 *W*\ :sub:`r` + 8) / 4) + 6 ceil((1.1 *W*\ :sub:`l` + 8) / 4) passes
per row, with *W*\ :sub:`r` the beats of the group's row and *W*\ :sub:`l` those of a leaf.
For leaves of seven matrices of one column and a level-1 group of one matrix of one column
that is 3 x 3 + 6 x 4 = 33 passes per row. Without a group the stream writes a leaf of *B*
blocks within 1.1 (2 *B* + 7) cycles, and the four positions use one every 10 *B* cycles, so
after the window opens it stays ahead.

*Figures.* The model search of run record 12 (4,286 gap-free batches) was run again under
release 1.2's rules, that is ``model/mtb_schedule.py`` with the switches
``names,rel11,spread11,parentfirst,ctx8,spread2,passleaf,hold6,slotleaf``, and the deduction was
computed from each batch's shape alone:

=======================================  =======  =================  ============  ================  =================  =======
Class                                    Batches  Below plain bound  Worst margin  Least margin + D  D / plain, median  Largest
=======================================  =======  =================  ============  ================  =================  =======
one height, leaves over 16 blocks        182      0                  +1            1                 0.00               0.44
groups at level 2 or more, rows <= 16    554      15                 -27           225               0.24               1.53
groups at level 2 or more, a row > 16    445      2                  -61           1,041             0.82               4.21
a level-1 group, rows <= 16              1,006    18                 -18           80                0.26               3.22
a level-1 group, rows > 16               237      0                  +1            84                0.09               1.94
leaves <= 16, one height                 321      0                  +1            19                0.27               0.94
leaves <= 16, groups at level 2 or more  570      2                  -1            158               0.39               1.11
leaves <= 16, a level-1 group            971      18                 -25           116               0.63               1.75
all                                      4,286    55                 -61           1
=======================================  =======  =================  ============  ================  =================  =======

Every batch meets the bound with its deduction. With every term left out the check fails on the
55 batches below the plain bound, and with the chunk terms alone (P_l, P_s, P_r and P_w) it
fails on 18, all with short leaves and a level-1 group. No single term is needed on its own,
because the terms overlap. Against the previous form of the deduction, the wait per leaf at one
height, the held rows' wait of up to 6 - *S* chunks and the pass per held row raised *D* on
1,951 batches, and the stream counted in beats lowered it on 372 with short leaves and matrices
narrower than 8 columns. Only two batches of one height changed, with leaves of 97 to 106
blocks, and their *D* of 522 and 1,040 is 0.44 and 0.37 of the plain bound. The deduction is
loose wherever it goes beyond the chunk waits, and the search measured far fewer passes per
event than the terms allow:

=========================================  ======================  ==================
Event                                      Passes allowed          Largest measured
=========================================  ======================  ==================
chunk wait, on one position                160 ceil(*k* / 3) + 4   110 (560 cycles)
queue stall of a leaf on a level-1 parent  11 or 28, 7 a position  3 on one position
queue stall through a held or spread row   P_g or P_h per row      3 on one position
arming after a new-message pick            3 or 6                  1
stream with short leaves, per row          P_u per row             12 in a row
pool wait                                  20                      none beyond arming
=========================================  ======================  ==================

The queue stalls measured are all stalls of a leaf on a level-1 parent, each on one position.
All but four end at most 5 cycles after the parent's last input, as in ``8:185, 8:249, 9:25,
8:256, 9:13, 9:8, 8:256, 9:43`` (6-block leaves, a level-1 group of 60-block rows, 25 under the
plain bound), where every stall is three passes on the position whose row has just ended. The
four others wait for a spread row as described above and last at most three passes. No pool
wait lasted longer than the arming term allows, and no leaf chain parked.

*What is argued.* Each term rests on a count and a length. The lengths come from the
registers. These steps of the counts are argued rather than proved:

* one chunk wait per held row and per visit, and one position per chunk wait (release 1.1's
  argument),
* that the filler balance keeps every position within one held row of the mean, so that two
  positions are at most 32 blocks apart,
* that at one height the filler counts of parents stay close enough for no leaf to wait
  where the spare *S* is 3 or more,
* that chains, group rows included, never park for an unwritten block in a batch fed
  without gaps, so a parked row has run its first quarter,
* that the other three positions each read a block every 40 cycles while a leaf waits for a
  chunk, and that the waiting position resumes every parked row before it stands empty,
* that a stall waits only for the upper-level preparations counted in P_c and for the held or
  spread rows counted in P_g and P_h, each claimed or resumed as soon as the stall begins,
* that output credits never run out while the digest stream is drained at once,
* the catch-up of the loop with the stream with short leaves, at most once per row, and that
  a block write that loses the port costs the stream at most one cycle,
* the paths of the queue stalls and the row queues, which leave out the cycles in which a
  held row may be claimed and the cycle after its pick, when arming and preparation stand
  aside (see Filler balance). This happens only on batches with held rows, where P_g and P_h
  count the wait for the row but not these cycles.

Two gaps keep the deduction weak. For batches with a held or spread group, the missing piece
is a bound on how far such a row can lag behind its leaves, which P_g and P_h stand in for.
For leaves of 16 blocks or fewer the terms count every level-1 parent, upper parent and
message as an event, because nothing bounds how often the positions bunch. The deduction then
has a median of 0.27 to 0.63 of the plain bound in the search. For some shape classes it
exceeds the whole batch's work at any size, so the bound says nothing there. At *T* = 20,
``20:256, 20:16, 18:256 x 2, 17:256 x 2`` has *D* = 80.5 million against 31.9 million
compressions in the batch (2.53 times), ``20:256, 20:16, 18:256, 17:256`` 1.63 times,
``20:8, 19:8`` 1.18 times and ``20:1, 18:1`` 1.04 times, and the same shapes at *T* = 10 give
the same ratios to two places.

Release 1.1's allowance D_g, taken from measured stalls on a pool of six entries, is gone.


Clocks, resets and modes
========================

======= ====== ============================ ============
Clock   Port   Functional                   Scan shift
======= ====== ============================ ============
clk     clk    1.0 ns (0.909 ns in 1.4)     10 ns
pclk    pclk   10 ns, asynchronous to clk   10 ns
======= ====== ============================ ============

Release 1.4 is the 1.1 GHz speed grade: the same design with clk at 909 ps (section
Release 1.4). Every figure in cycles holds for both grades.

In functional mode the pclk period must be at least six clk periods, and within that limit
the two clocks need no relation. The core loads the descriptors three clk edges after its
synchronizer first samples the start request, while ``presetn`` clears the request and the
descriptors on one pclk edge, so a pclk period of at least four clk periods plus one for
the sampling phase keeps a START cut by ``presetn`` from loading cleared descriptors (a
batch of no matrices that would hold BUSY), and six leave one more for margin. At the rated
clocks the ratio is 10 or 11.

The modes are functional and scan shift. In shift, ``scan_en`` is 1 and both clocks run at
100 MHz. Every flop is a scan flop, and every reset is synchronous. Each domain's reset
input passes a two-flop reset synchronizer (``mtb_reset_sync``) that asserts and deasserts
on its own clock, so the clock must run during reset. Every clock gate is an
``ICGx2_ASAP7_75t_L`` with its test enable on ``scan_en``: the context file's and the
memories' gates stand behind ``mtb_clock_gate``, and in release 1.3 synthesis adds the
gates of the other registers (section Power). The
pclk flops have their own scan chain (chain 15), so no chain crosses a clock. Fifteen clk
chains of 1,064 or 1,065 flops and the pclk chain of 493 shift in about 10.7 us (release
1.2, run 19). In release 1.5 the spare flops join them (section Spare cells), for chains
of 1,074 or 1,075 and 535 flops.

All crossings are two-flop synchronizers (``mtb_sync``) or data held stable and qualified
by one. The start and abort requests cross into clk. The acknowledge, busy, done and the
core's reset state cross into pclk as levels. The root, CYCLES, COMPRESSIONS, CYCLES_SAT
and the error code are held by the core while its done is high and captured into pclk
registers on the rising edge of the synchronized done, so no APB read touches a clk flop.
The descriptors are pclk registers held stable while the start request is high.

The core drops busy and raises done on one clk edge, and the two cross in separate
synchronizers whose first stages can resolve either way, so pclk never combines the two
levels on one edge without an order between them. Busy passes one more pclk flop, so it
arrives at least as late as done, and no edge sees the core's busy fall without its done.
The synchronizers of busy and done have no reset and follow the core through ``presetn``.
The copies of the acknowledge and of the core's reset state reset to "not acknowledged"
and "core in reset". After its own reset the APB side holds ``apb_pready`` low for three
pclk cycles while they refill. Each edge of the refill loads BUSY as busy and not done and
not in reset. The synchronized done counts only while the core is not seen in reset, and
its edge detector is reset with the APB side, so a done that stayed high through
``presetn`` is captured on the refill's last edge, the first with a settled copy of the
core's reset state. A done that the core's reset has cleared in the meantime is not
captured. An edge that sees the done rise and the core in reset together leaves the batch
lost. After the refill BUSY clears only on the rise of the done, on a failed START or when
the core is seen in reset.

CORE_RESET is read straight from its synchronizer, so the STATUS word shows BUSY, DONE and
LOST as the answering edge writes them once the core is seen in reset: BUSY and DONE read
0, and LOST reads 1 when BUSY was 1.

Minimum reset lengths
---------------------

The minimum lengths are given in the *Caribou-MTB interface*, section Resets (64 clk cycles and 4 pclk cycles for
``rst_n``, 4 pclk cycles for ``presetn``). They are derived here.

The clk domain itself clears in three cycles: two for its reset synchronizer and one edge
in reset, since every control flop resets synchronously and no data flop needs a reset.
The length of ``rst_n`` is set by the APB side, which must see the core in reset before it
can end a waiting START with PSLVERR, clear BUSY and set LOST. The synchronized core reset
reaches pclk through a two-flop synchronizer within three pclk edges, and the APB block
acts on it at the next edge, so the core must stay in reset for 4 pclk cycles after its
own synchronizer asserts. At the nominal clocks 64 clk cycles are 6.4 pclk cycles, which
covers the two clk cycles of the synchronizer, the four pclk cycles and about two pclk
cycles for the unknown phase between the clocks and the settling of the synchronizer. The
floor of 4 pclk cycles keeps this true when pclk runs slower than nominal.

At 1.1 GHz the 64 cycles are 58.2 ns, 5.8 pclk cycles. The core is in reset at most
2.7 ns after ``rst_n`` falls, the APB side sees it within 33.6 ns (three pclk edges for
the synchronizer and the edge that acts), and a START request that it then drops reaches
the core's synchronizer within about 44.5 ns, so both happen 13.7 ns before the core can
leave reset (19.5 ns at 1.0 GHz). The lengths in the interface therefore hold for both
grades, and the testbench applies them in clk cycles.

``presetn`` passes its own two-flop synchronizer, so the pclk domain enters reset two or
three edges after ``presetn`` falls. Holding it for 4 pclk cycles gives every pclk flop at
least one edge in reset. The three cycles of ``apb_pready`` = 0 after the release cover
the refill of the copies of the core state, so no access after a reset reads a stale busy.


Floorplan
=========

The die is a 3:2 rectangle, wider than tall, at 54% starting utilization, counted as
standard-cell area after scan insertion plus macro area over the core area.

================================ ============== ========= ==========
Macro                            Size (um)      Count     Area (um2)
================================ ============== ========= ==========
``fakeram_256x128``              16.72 x 84.0   4         5,617.9
``fakeram7_64x256``              33.25 x 46.8   4         6,224.4
total                                           8         11,842.3
================================ ============== ========= ==========

The plan's estimate of 8,000 um2 of cells gave (8,000 + 11,842) / 0.54 = 36,745 um2, or
235 x 157 um at 3:2. The synthesized design is larger (about 74,700 cells), and the
floorplan script computes the outline from the measured cell area after the scan swap:
12,103.6 um2 of cells and 11,842.3 um2 of macros give (12,103.6 + 11,842.3) / 0.54 =
44,344 um2, and the rows and sites snap it to a core of 257.58 x 171.72 um (44,231.6 um2,
54.14%) inside a die of 264.06 x 176.04 um. This outline is the one fixed at RTL freeze. Hold buffers
are not in the synthesized count, and the outline leaves room for them. The plan expected
about 2,500, mostly on the 1,608 SRAM input pins. The first full pass added about 7,600,
three quarters of them on scan shift paths, and the utilization of the frozen core rose
from 54% to 58%. With the memory clocks, scan order and margins of the section Clock tree,
run 08 needs about 1,800. Two thirds of them are behind the stream input ports, because
the constraints give both streams a minimum input delay of 0 ps from the mean clock
arrival (the port budgets bound only the late side). Even a register clocked at the mean
then misses hold by the 10 ps uncertainty, the late derate and its library hold time, less
the wire from the pin.

Data flows from west to east through the middle of the die:

* The row packer sits at the west edge, next to the row stream pins.
* The four block-buffer macros stand in a row along the south edge of the west half. With
  their channels the row is about 97 x 84 um, well inside the 117.5 um half width.
* The four level-queue macros form a 2 x 2 block in the north-east corner, about 77 x 94
  um with channels. A row of four would need 153 um and cross under the clock pin into
  the APB area. The block is kept off the east edge by a strip for the digest output stage
  and its pins.
* The loop and the context file take the middle between the two macro groups, under the
  clock pin.
* The APB block sits on the north edge west of the level-queue block.

Macros keep orientation R0 or MY, because their pins lie on one vertical edge with M4
access. Each pin edge faces the logic that uses it, with a channel of at least 10 um and a
placement blockage in front of the pins. Signals route on M2 to M7. The power grid uses M1
rails, a mid-level mesh that also crosses the macros, and an M8 and M9 mesh whose M9 straps
are the block's supply pins.

============= ===================================================== ======= ======
Edge          Pins                                                  Count   Pitch
============= ===================================================== ======= ======
west          row stream                                            318     0.49 um
east          digest stream                                         288     0.55 um
north         APB (83), scan (33), clk and rst_n in the middle (2)  118
============= ===================================================== ======= ======

Even the west edge leaves about ten M4 tracks per pin.

Spare cells
-----------

From release 1.5 the block carries spare cells, so that a fix or a small feature can go in
through the metal layers once the base layers are made. The next change is planned as
such a metal-only change on release 1.5's base layers. It may only reconnect cells that
are already placed: it cannot add, move or resize a cell, change a threshold voltage or
add a clock buffer.

The spares stand in clusters of RVT cells, the threshold voltage of most of the design's
logic and flops. The kit has no 2:1 multiplexer cell, so a cluster's AO22 makes one with
one of the cluster's inverters on the select.

=====  =======================  ======  ======
Kind   Cell                     Count   Inputs
=====  =======================  ======  ======
nand2  ``NAND2x1_ASAP7_75t_R``  2       low
nor2   ``NOR2x1_ASAP7_75t_R``   2       high
inv    ``INVx1_ASAP7_75t_R``    2       low
buf    ``BUFx2_ASAP7_75t_R``    1       high
aoi21  ``AOI21x1_ASAP7_75t_R``  1       low
oai21  ``OAI21x1_ASAP7_75t_R``  1       low
aoi22  ``AOI22x1_ASAP7_75t_R``  1       low
oai22  ``OAI22x1_ASAP7_75t_R``  1       low
mux    ``AO22x1_ASAP7_75t_R``   1       high
xor2   ``XOR2x1_ASAP7_75t_R``   1       low
flop   ``SDFHx1_ASAP7_75t_R``   1       D low
pflop  ``SDFHx1_ASAP7_75t_R``   0 or 1  D low
tiehi  ``TIEHIx1_ASAP7_75t_R``  1
tielo  ``TIELOx1_ASAP7_75t_R``  1
=====  =======================  ======  ======

A cluster without its pflop is 16 cells, 6.64 um of row or 1.79 um2, laid out as four
rows of about 1.8 um. Each cluster has its own TIEHI and TIELO, and every spare data input
is on one of the two, so a change can take either constant from the cluster without a
new cell. Each kind's inputs are tied to the level at which the SS library (100 C, where
leakage is highest) gives the cell less leakage: NOR2, buffer and AO22 inputs high, all
others low. An XOR2 with one input high would leak 3% less, which the tie scheme of one
level a kind leaves aside. Every spare gate output is left open.

Size of the spare set
~~~~~~~~~~~~~~~~~~~~~

The spares must absorb a change of up to about 40 gates and 4 flops in any one unit, with
every cell within reach of the registers that it connects to. A cluster holds 13 gates
and one flop, so four clusters give 52 gates and 4 flops, with eight each of NAND2, NOR2
and inverters and four of every other kind. Complex gates with an input tied stand in
for NAND and NOR where a change needs more of those. The plan therefore asks for four
clusters within reach of every register.

The reach is 30 um, counted as Manhattan distance because the router runs that way. It
costs a spare gate about 35 ps at SS: 30 um of the kit's signal wire (0.173 fF and 32 ohm
a micrometre) adds 5.2 fF, which a ``NAND2x1_ASAP7_75t_R`` drives at about 6.4 ps a
femtofarad on its rising edge, plus 2.5 ps in the wire itself. That is 4% of the 909 ps
period, so a change can put a few spares in series on a path with some slack but not on
the loop's critical paths. The cluster's BUFx2 drives a long wire at about half the cost.

Placement
~~~~~~~~~

The spare stage (``flow/spares.tcl``) runs after the first placement, before the scan
chains are stitched. A cluster may stand only where its footprint lies inside the core,
at least 10 um (the macro channel width) from every macro and outside every placement
blockage. That keeps the clusters out of the macro halos, the pin keep-outs and the
channels at the macro edges.

The stage first lays a square grid of 18 um pitch over the core, centred, and keeps the
points that are free. In the open a register then has its nearest cluster within 18 um and
four within 27 um (a register midway along a grid line has two at 9 um and two at 27 um).
That leaves 3 um of the 30 um reach for legalization and pin offsets. Beside the macros
the grid thins out, so the stage then walks every register and, while fewer than four
clusters lie within 27 um of it, adds one at the nearest free point within that reach
that stays at least 5 um from every other cluster. The clusters are placed at their
points as blocks of four rows, and the repair stage legalizes them with everything else.

The registers between the west edge and the block buffer macros stand in a macro channel
and have no free point within reach, so they are only counted. They are row packer FIFO
registers next to the row stream pins, and their nearest cluster is about 65 um away. A
change there can still use spares through a spare buffer at about 80 ps of wire at SS,
but only on paths with that much slack.

In release 1.5 this gives 142 clusters, 71 on the grid and 71 beside it, and 2,314 cells
of 270.0 um2 (run record 16), 0.61% of the core and about 2.1% of the cell area. Release
1.4's netlist starts at 53.01% of the frozen core after the scan swap (11,604.6 um2 of
cells and 11,842.3 um2 of macros; the 54.14% above is release 1.0's), and the spares take
it to 53.62%, against 54%. The floorplan check counts them in.

Gates and tie cells are held by dont_touch from the spare stage on, so repair neither
sizes nor removes them. A flop is held from the clock-tree stage on, after the tree
builder has hung its clock pin on a leaf (it stops on a held flop) and the chains have
been reordered.

Clock and scan
~~~~~~~~~~~~~~

The spare flops are clocked. A metal-only change cannot add a clock buffer, and hanging a
new flop on an existing leaf would load that leaf and move the arrival of every register
on it, so a change that needs a register must find one already on the tree. Each
cluster's flop has its clock pin on ``clk`` ahead of every clock gate, and the tree
builder balances it with the other registers. A cluster within 30 um of a ``pclk``
register also holds a pflop on ``pclk``, because a change in the APB block or on the pclk
side of a crossing needs a register there, and 42 clusters do. The 184 flops add 1.1%
to the 16,462 registers.

The spare flops also sit in the scan chains. The stitch stage takes them like every other
scan flop, so the 15 ``clk`` chains grow by nine or ten flops each and the ``pclk`` chain
by 42.
Their QN carries the chain on, and their D is tied low, so in capture they load 0. A change
uses D and QN, and QN keeps driving the next scan input, so a used spare is scanned
without touching a chain, and the block stays full scan after the change. A spare flop
outside the chains would become an unscanned register once used, unless the change also
threaded a chain through it. A flop has no reset pin, so a change clears it through its
D logic, as every register of the design is cleared.

The spares need no timing exception. A spare gate has no timing path, since its inputs
are constants and its output is open. A spare flop's scan path is timed and repaired in
both modes like any other chain hop.

Using the spares
~~~~~~~~~~~~~~~~

A change is synthesized as usual and its new logic is mapped by hand onto spare kinds.
On the routed database, the pins of the chosen spares are taken off their tie nets and
connected to the change's nets, every net whose pins changed loses its wires, and only
those nets are routed again (incremental global routing, then detailed routing). Cells,
rows, the power grid and the clock tree stay where they are. Each spare flop that a change
uses keeps its clock leaf, scan chain and scan enable, and a ``[frozen]`` table against
release 1.5's layout holds every instance. The change's RTL is proved against the changed
netlist as any release is, with the used spares matched to the new registers.

Example change
~~~~~~~~~~~~~~

The example that sizes this plan makes the rate counters saturate and set a sticky bit,
instead of wrapping at 2^32. Release 1.6 makes this change (section Release 1.6). It was worked
through gate by gate on release 1.4's routed netlist, which has release 1.5's logic, with
release 1.5's spare clusters, and the edited gate netlist was simulated cycle by cycle on
both clocks against a model of the change (run record 16). Timing, routing and the
equivalence proof of the change were not run.

COMPRESSIONS cannot reach 2^32 in any legal batch: 2^24 leaves of at most 128 blocks and
their parents are 2,164,260,863 compressions. Its saturation could never act, so the
change leaves it out. CYCLES stops at 2^32 - 1, and STATUS bit 16 records that the
count went past it, so that CYCLES is then a lower bound.

The counting register is the scheduler's ``window_cycles``. ``last_leaf_cycles`` loads the
same next-state nets, and ``perf_cycles`` and the pclk copy ``cycles_p`` only copy it, so
only the window counter must stop. Its enable is a synthesis clock gate that it shares
with other registers, and its carry into bit 31 exists as a net but cannot stop the
count, because a detector on it closes a loop through the carry chain. The change
therefore has its own detector of bits 1 to 31 all ones, which marks 2^32 - 2 one cycle
early in a spare flop, and an AO22 that holds bit 0's carry and bit 0's own next state
once the flag is set. Three existing partial products of the incrementer (bits 8 to 11,
15 to 17 and 21 to 24) and three existing inverters feed the detector, which leaves 22
two-input gates. A second spare flop is the sticky bit, set when the last leaf's
snapshot is taken while the count is held and cleared at START. A pclk spare flop
captures it on the synchronized done, as ``cycles_p`` captures CYCLES, and STATUS bit 16
reads that flop, so no APB read touches a clk register.

=========  =====  =====  =========================================================
Unit       Gates  Flops  Cells
=========  =====  =====  =========================================================
scheduler  31     2      detector, two buffers, flag, hold of bit 0, sticky
cdc        3      1      capture of the sticky on the synchronized done (pclk)
apb_regs   3      0      STATUS bit 16 into ``prdata[16]``
=========  =====  =====  =========================================================

Each unit stays within 40 gates and 4 flops. The counter bits stand in two groups, one
west of the level queue macros and one in the digest output strip east of them, and
the change takes clusters from both, which only the clusters beside the grid reach. The
detector's east half sends its result about 93 um west through a spare buffer.

The open risk is timing at the root of the carry chain. On release 1.5's layout the
chain from bit 0 to bit 31 of ``window_cycles`` and ``last_leaf_cycles`` keeps 145.1 ps at
SS (run record 16). The AO22 adds about 50 ps with the nearest cluster 4 um from bit 0,
and about 125 ps at the 30 um reach. If it failed, a spare flop holding bit 0 and the
flag could take the gate off the chain, at one flop and three gates more.

Clock tree
==========

Every sink must see at most 350 ps of insertion delay at SS, and the registers crowd
around the loop. The clock pin sits at the middle of the north edge. Placement puts the
loop in the south-east quarter, not under the pin, so the tree's tap stands at the middle
of all clk sinks (about 129, 85 um) and a placed trunk of about 88 um on M7, with M6 jogs
and double-width, double-spaced wires, carries the clock there from the pin. The tree
builder takes over at the tap. The tree targets 300 ps, which leaves 50 ps for routing and
extraction, and skew at the port registers is held to what sign-off allows. From release
1.3 the builder may use LVT buffers alone and the tap buffer is an SLVT cell: with the
builder's own choice of RVT buffers, release 1.2's largest insertion delay was 361.1 ps at
SS with the late derate, and the same layout rebuilt this way gave 278.8 ps. From
release 1.4 the builder gets no BUFx2 or BUFx3. It used them to pad the branches behind
the gates that synthesis adds: a gate hung high in the tree and one or two levels of the
smallest buffers, with slow edges, brought its registers to the others' arrival, and
those branches held the latest sinks. Without them the gates hang lower (run record 15).
pclk drives
only the APB block and the pclk side of the crossings, a few hundred flops near the north
edge, and gets a small tree of its own.

Memory clocks
-------------

The SRAM clock pins hang on the register tree, not on a separate macro tree, which would
clock them 150 ps or more before the registers. The tree builder first gives each memory
a leaf of its own (the clock-tree stage stops with an error if a memory is clocked from
anywhere else), and a memory whose inputs need it is then moved ahead of its registers.
From release 1.3 each memory sits behind its own clock gate (section Power), and the gate
takes the memory's place: the gate's clock pin hangs on the leaf, and a lead moves that
pin. The builder puts one buffer between a gate and its memory, since the gate alone gave
the memory's clock pin about 120 ps of slew, and the stage walks through that buffer to
the gate. Hold and the lead are still read at the memory's own pins, through the gate, so
the gate's delay counts against the lead (design review Z2).

A memory input needs 50 ps of hold at every corner (typical-only model, an estimate). A
register on the same leaf launches with about 22 ps of clock-to-output at FF into a short
wire. The check adds the 10 ps hold uncertainty, and the 5% derates cost about 7 ps on the
roughly 70 ps of each clock path below the point they share. A direct register-to-memory
path therefore misses hold by 50 + 10 + 7 - 22 - 1 = 44 ps, so no memory needs more than
45 ps of lead at FF. The lead costs setup on the memory inputs: tree delays are about 1.7
times longer at SS than at FF, so 45 ps at FF is about 76 ps at SS, against at least 118 ps
of setup slack on every memory input at SS in run 05 (typical-only memory model, an
estimate). The read paths gain the same time.

Most memory inputs come through the write muxes and need far less. The clock-tree stage
reads, for each memory on its leaf, the worst hold slack of its inputs at FF on estimated
wires. If it is below 20 ps, the memory gets a buffer of its own beside its clock pin, fed
from the lowest point of the tree above its leaf that brings the clock in early enough to
reach 20 ps, but at most 45 ps early. The 20 ps allow for the long memory input wires
moving between estimate and extraction: with a target of 5 ps, the 5 ps that repair keeps
after the tree, two block buffer memories stayed on their leaves and took about 320 hold
buffers once routed (run 08, attempt D). A memory at +10 ps thus gets about 10 ps of lead, which costs about
17 ps of setup at SS. Only points whose driver stands within 50 um of the memory are used,
and when none of them is early enough the earliest is taken and repair covers the rest. A farther point would load an upper
net of the tree with the wire to the memory and slow its whole subtree: a first attempt
that hung two memories on the root net and four on a level-1 net raised the hold buffers
on other register paths from 153 to 3,421. In run 08 the four block buffer memories take
their clock from level-3 nets, 28 to 31 ps ahead at FF. The level queues need no lead.

In release 1.3 banks 0 and 1 of the block buffer found no point within 50 um and got
5.1 ps of the 19.3 ps they wanted. From release 1.4 the memory's buffer stands beside the
driver of the point it takes, so the upper net takes one input pin and the long wire
belongs to the memory's own branch, and points up to 150 um away are used. The lead is
still chosen at FF and capped at 45 ps there, and read at the memory's pins through its
gate. In release 1.4 bank 0 takes its clock from the tap's own net, 126 um away, 37.1 ps
ahead at FF with 43.4 ps of slew at its gate at SS, and the memory data hold buffers fell
from 524 to 32 (run record 15, trials c and e).

Scan order and hold repair
--------------------------

The scan chains are stitched by location after the first placement, before the tree
exists. After the tree, each chain is reordered so that it visits the registers of each
leaf in one run, keeping its registers, its falling-edge registers in front and its last
register. A shift hop within one leaf meets hold by 15 ps or more at FF, while a hop
between two leaves sees their skew. Reordering cut the hops between leaves from 7,441 to
747 in run 08.

Hold repair keeps a margin of 5 ps on estimated wires after the tree and after global
routing, and 3 ps on the extracted wires of the routed layout. From placement to the
routed layout, hold slack moved by less than 6 ps on 99% of shift paths and by less than
13 ps on 99% of other register paths, and each later stage repairs what the earlier one
left. The extracted hold of the routed layout was within 1 ps of sign-off's in run 05.


Power
=====

Power is judged on the bench's ``+test=workload +seed=1`` run, whole, at TT with the
extracted layout. Release 1.2 drew 82.4 mW there (run 19). Of that, 18.0 mW is the fixed
figure that sign-off adds for the memories (2.0 mW for each 256x128 bank and 2.5 mW for
each 64x256 bank, the figures that the specification gives for IR drop), and the design
cannot change it. The other 64.4 mW comes from Liberty. Summed by unit
(``scripts/power_by_unit.py`` on sign-off's instance table of run 19):

=====================================  ========  ==========
Unit                                   mW        Share
=====================================  ========  ==========
compression loop                       19.1      23%
block buffer banks (Liberty)           11.4      14%
level queue banks (Liberty)            11.3      14%
memory figure added by sign-off        18.0      22%
clock tree buffers                     7.2       9%
scheduler                              4.8       6%
row packer                             4.4       5%
repair buffers other than hold         4.2       5%
everything else                        2.0       2%
=====================================  ========  ==========

The memories' Liberty charges 1.345 pJ on each edge of their clock pin whether the bank
is enabled or not, so each bank costs 2.69 mW of clock power at 1 GHz. The block buffer
banks are enabled in 19% of the workload's cycles and the level queue banks in under
0.4%. Of the 16,462 flops only the context file's 2,048 sit behind clock gates. Every
other load enable is a multiplexer in front of a flop that is clocked in every cycle,
and 9,459 flops change in fewer than one cycle in ten. The 256-bit digest that the loop
finishes goes to the four level queue banks in every cycle, and 409 repair buffers on
those wires toggle at half the clock rate, while a bank takes a digest in 0.24% of cycles.

Release 1.3 makes four changes, each off in the earlier releases' builds:

* Each SRAM wrapper has its own clock gate, enabled by the bank's chip enable, with its
  test enable on ``scan_en``. A bank acts only on a rising edge with its chip enable high
  and holds its read data otherwise, so nothing changes at its pins. Predicted saving
  19.4 mW, less the gates' own few microwatts.
* The level queue write data is zero in every cycle without a write. The scheduler
  applies the zero on the queue's branch alone (``lq_wr_data``), so the context file
  still takes the loop's digest, and the wires and buffers to the banks stay still. A
  bank samples the data only on a write. Predicted saving 2.2 mW.
* Synthesis turns the load enables of registers into clock gates (``ICGx2_ASAP7_75t_L``)
  for every set of 8 bits or more that shares an enable, and drops their multiplexers: in
  a trial on release 1.2's RTL about 600 gates over 8,000 bits, and 9,400 fewer cells.
  Synthesis ties their test enable low, and the layout flow puts it on ``scan_en`` when it
  swaps in the scan flops. The timer's what-if with the gated flops' clock pins at their
  enables' duty gave 10.1 mW, less about 1 mW for the gates themselves, so about 9 mW, an
  estimate.
* The clock tree is built from LVT buffers below an SLVT tap buffer (section Clock tree).

The total predicted is about 52 mW against the 62.0 mW goal, and release 1.3's layout drew
50.4 mW (run record 14). Release 1.4 keeps the same goal at 1.1 GHz and drew 54.8 mW (run
30): the 18.0 mW of the memories' fixed figure does not scale with the clock, and the rest
rose by 14%, most of it in the loop (run record 15).

A gated bank's clock reaches the bank through its gate, which stands beside the bank's
clock pin and takes the bank's place on the register tree. The lead that a bank gets for
the hold of its inputs (section Memory clocks) moves the gate's clock pin up the tree, and
the hold is still read at the bank's inputs. The chip enable must reach the gate's enable
before the gate's clock edge, which comes up to 45 ps ahead of the registers. In release
1.2 the chip enables had at least 193 ps of setup slack at SS, and the read paths from the
banks at least 137 ps, which lose the gate's delay. The gates that synthesis adds close
on the registers' own load enables, and a synchronous reset opens a gate as it reloads the
registers behind it. In shift every gate is open.

Budgets
=======

=============================================== ========================== ===============================
Target                                          Figure                     Measured by
=============================================== ========================== ===============================
setup at SS with 5% OCV, hold at SS and FF      slack at least 0           sign-off
clock insertion delay                           at most 350 ps at SS       own script on the final layout
SLVT share                                      at most 28% of cells       own script
utilization and aspect at the floorplan         54% and 3:2                own floorplan check in CI
static IR drop                                  at most 3% per rail        sign-off (2.5 mW per 64x256,
                                                                           2.0 mW per 256x128 macro)
sustained rate                                  at most 10.0 cycles per    testbench figure
                                                compression                cycles_per_compression
digest back in the context file                 at most 64 cycles          41 cycles by construction
=============================================== ========================== ===============================

The port budgets are absolute, so they do not scale with the speed grade. At 909 ps the
row stream's inputs keep 459 ps inside the block (550 ps at 1.0 GHz), and after the 30 ps
uncertainty ``row_tready`` keeps 429 ps and the digest outputs 479 ps for the launch
register's clock arrival, its clock-to-output and the route to the pin. ``row_tready`` and
every digest output come straight from a register. The scan ports keep 30% of the period
(272.7 ps at 909 ps).

The workload run measures the sustained rate on the widest rows the loop must sustain
(seven matrices of 256 columns at height 64 with one shorter matrix injected), because long
chains are where a lost re-entry cycle shows. A second run repeats the check on one-block
leaves. The workload also gives the switching activity for power.


Functional ECO of release 1.1
=============================

Release 1.1 is release 1.0's routed database with the scheduler change carried into it,
the way a change reaches a block that the cluster has already integrated. The outline,
pins, macros, power grid and clock tree stay where they are. Release 1.0's RTL, testbench
and flow scripts are unchanged, so make still rebuilds its database. The change is a patch
(``eco/rate_fix.patch``) that make applies to a copy of ``rtl/``, ``tb/`` and ``tests/``
under the build folder.

The patched copy is synthesized with release 1.0's script and constraints, and registers
keep their names. The ECO stage (``flow/functional_eco.tcl``) starts from release 1.0's
final database and compares the two synthesized netlists endpoint by endpoint
(``scripts/eco_cones.py``). Every register input, memory pin or output port whose cone
changed gets the patched netlist's cone as new gates under new names, and the cone's leaves
are tied to the database's nets of the same registers, ports and memory outputs. Gate and
net names differ between the netlists, so only whole nets that match in structure are
reused. A new register is a scan flop on the clock leaf and scan enable of its nearest
neighbour among the registers that share its clock net in the patched netlist, the same
clock gate included, and goes into that neighbour's chain just ahead of it. A register
whose clock net changes moves the same way, and clock-gate enables are endpoints like
register inputs. The stage stops if the patch adds a memory or a clock gate, or a
register on a clock that no register of the database has. A removed register's successor
on its chain, or the chain's scan-out buffer where it was the last, takes its scan input,
so no chain changes its ends. Every register of the design is clocked on the rising edge,
so an inserted register never lands in a chain among falling-edge ones. Release 1.0 keeps
a buffer between every input port and logic, so a new gate that the edits tie to a port's
own net moves behind that port's buffer, or behind a new one (run 12 failed sign-off on
six APB inputs without this step). Cells
whose outputs then reach nothing are swept, round after round. New cells start at the mean
of their neighbours and are legalized with every old cell locked. Only nets whose pins
changed or moved are rerouted. Repair first sizes and buffers the new logic with the old
cells held, and frees old cells only where a miss is left, with the flow's margins at SS
and FF. The layout is then filled and written.

The comparison of the two netlists rests partly on random signatures, which can miss a
change that shows only on rare inputs. The equivalence proof of the ECO's netlist against
the patched synthesis therefore closes the loop: a point that it still finds different is
added to the list of changed points and the stage runs again, up to eight rounds. Release
1.1 closed in the first. Together with the proof of the patched synthesis against the
patched RTL this carries the proof from the patched RTL to the final netlist.

Release 1.1's sign-off configuration (``signoff/caribou_mtb_eco.toml``) holds the same
locked limits, and its frozen table compares the final layout with release 1.0's. It keeps
placement, pins, pin order, outline, ports and the wires of V7 to M9 (the upper power
grid). The cells that the ECO removed or moved are listed in ``eco/frozen_except.toml``,
which make writes from the stage's own list and checks before sign-off. Because that list
comes from the stage, a reader should look at what it holds: for release 1.1, 6,707
removed cells (logic of the old cones, 92 registers and four clock leaf buffers whose every
sink was a removed register) and 3 moved ones (two logic cells and a repair buffer). The
clock tree's other cells stay where they were, and the clock-tree check runs on the
result.


Release 1.2
===========

Release 1.2 is release 1.1 with CTX_ENTRIES 8 and the scheduler's new rules: the parent
rule of section New messages and parents, the held rows of section Filler balance and the
long rows of section Long group rows. The change is the patch
``eco/spread_pool.patch``, which make applies after release 1.1's patch to a copy of
``rtl/``, ``tb/`` and ``tests/`` under the build folder, so release 1.0's sources and both
earlier releases can still be rebuilt.

It is laid out anew and not carried in as a functional ECO. The eighth context entry adds
256 flops and a clock gate, and the ECO stage stops on a new clock gate (section
Functional ECO of release 1.1). Release 1.0's whole flow therefore runs on the patched
copy, from synthesis to the GDS, with release 1.0's floorplan, grid and trunk scripts. The
floorplan script takes the outline frozen at RTL freeze (636 rows of 4,770 sites) and not
the one that the cell area asks for, so release 1.2's larger cell area raises the
utilization only from 54.3% to 54.5% (run 19). The
outline, pins, macros, power grid and clock entry come out as in release 1.0, so a cluster
that placed release 1.0 takes release 1.2 in the same place, while the cells and signal
wires differ. ``scripts/same_floorplan.py`` compares the macros and the clock entry of the
two final layouts, and the frozen table of release 1.2's sign-off configuration
(``signoff/caribou_mtb_12.toml``) compares the outline, pins, pin order, ports and the
wires of V7 to M9 with release 1.0's final layout.

============ ============================ ====================
Synthesis    Release 1.1 (run record 11)  Release 1.2 (run 19)
============ ============================ ====================
cells        74,608                       75,229
registers    16,166                       16,462
clock gates  7                            8
============ ============================ ====================

Of the 296 new registers, 257 belong to the eighth context entry (256 flops and its free
flag in the pool, as measured in run record 11) and 39 to the new registers of the
scheduler (section Long group rows).


Release 1.4
===========

Release 1.4 is the 1.1 GHz speed grade of release 1.3. Its RTL, testbench and test inputs
are release 1.3's, so every cycle of every batch, the rate figures and the scheduling
model stay as they are. The changes are in the build:

* The functional constraints are ``constraints/caribou_mtb_func_909.sdc``, which sets
  ``core_period`` to 909 ps and reads the 1.0 GHz file. The port budgets stay in
  picoseconds, the scan ports keep 30% of the period, and the bounds on the crossings and
  the reset wires are one functional period. The shift constraints are unchanged.
* Synthesis runs against those constraints at the tool's high effort. Release 1.3's
  netlist missed 909 ps by 74.6 ps on its routed layout, in the loop, the scheduler's fit
  test and the packer's position compare, all from logic depth (run record 15).
* The clock tree takes no BUFx2 or BUFx3, and the memories' lead buffers stand at their
  tree points (sections Clock tree and Memory clocks).

It is laid out by release 1.0's flow at release 1.0's outline, pins, macros, power grid
and clock entry, as releases 1.2 and 1.3 are (``flow/release_1_4.mk``). Release 1.3 is
rebuilt from a copy of the same tree with clk at 1.0 ns (``flow/releases.mk``), and its
final DEF is run 23's.

Release 1.5
===========

Release 1.5 is release 1.4 with spare cells for metal-only changes and timing models of
both modes. The RTL, testbench, cycles, constraints, clk at 909 ps, outline, pins, macros,
power grid and clock entry are release 1.4's, and so is every flow setting. The flow
(``flow/release_1_5.mk``) adds the spare stage between the first placement and the
stitching of the chains (section Spare cells), and the floorplan check counts the spares
into the starting utilization. The hand-off adds Liberty for scan shift at SS and FF,
written with ``scan_en`` timed. The placed netlist is proved against the synthesized one
without its spare cells, each spare flop's chain link closed over it, because the proof
pairs registers one to one and nothing but the next scan input sees a spare flop. The
spare report checks that, and sign-off's equivalence check reads the final netlist with
its spares. Release 1.4 is rebuilt from the same tree by ``flow/release_1_4.mk`` without
the spare stage.

Release 1.6
===========

Release 1.6 makes CYCLES saturate, the change of section Example change, and carries it
into release 1.5's routed database as a metal-only ECO on the spare cells. The base layers
are release 1.5's, so a cluster that holds release 1.5's masks orders new metal masks
only. The tree stays release 1.5 (RTL, testbench, tests, model, constraints and flow), and
release 1.6's sources are ``eco/cycles_sat.patch`` applied by make to a copy of ``rtl/``,
``tb/``, ``tests/`` and ``model/`` (``flow/release_1_6.mk``).

Function
--------

The scheduler's ``cycles_at_max`` is set on the clk edge on which the window counter steps
from 2^32 - 2 to 2^32 - 1 and cleared by a core reset or START. While it is set, bit 0's
carry and bit 0's own next state are held, so ``window_cycles`` and ``last_leaf_cycles``
stay at 2^32 - 1 and the copies behind them follow. ``cycles_saturated`` is set when the
last leaf's snapshot is taken while the count is held, and is cleared by START only, as
``perf_cycles`` is, which it describes. The crossing unit loads it into the pclk register
``cycles_saturated_p`` on the synchronized done, with CYCLES, and the APB reset clears it.
STATUS bit 16 (CYCLES_SAT) reads that register. The *Caribou-MTB interface* gives the
register's rules for a host. COMPRESSIONS is unchanged.

The two clk registers have no reset pin, like every spare flop. After power-up the flag is
unknown until the first core reset and the sticky until the first START, but neither can
reach a read: the pclk register loads only on a synchronized done, which needs a batch and
so a START. The own four-state reset run passes on the patched RTL.

Mapping onto the spares
-----------------------

``scripts/metal_eco_plan.py`` maps the change onto release 1.5's final netlist and DEF and
writes the plan, ``eco/cycles_sat_plan.txt``: each gate with its spare, unit and nets, the
spare flop of each new register, and every pin to reconnect. The stage stops when the
committed plan is not the planner's output. Spare flops store the register's value, as
synthesis's flops do, so that the equivalence proof pairs them without a polarity
exception.

=========  =====  =====  ==============================================================
Unit       Gates  Flops  Cells
=========  =====  =====  ==============================================================
scheduler  39     2      22 NOR2 and 12 NAND2 functions (plain cells or complex ones with
                         an input tied), 2 AOI21, a buffer, an inverter, the AO22 as OR2;
                         11 clusters
cdc        4      1      NOR2, AOI22 as the enabled load, two inverters; cluster 51
apb_regs   2      0      AO22 as OR2 and OAI21 into ``prdata[16]``; cluster 60
=========  =====  =====  ==============================================================

The detector is a tree of NOR and NAND stages over the counter flops' QN outputs of bits 1
to 31 and the counter's run enable, so ``eco_ones_counting`` is bits 1 to 31 all ones while
counting, and a NAND2 with bit 0's QN marks 2^32 - 2. It takes the flop outputs and not the
incrementer's partial products, which the example change used, so that it adds no load
inside the carry chain, the path that sets the counter's slack. That costs 39 gates against
the example's 31, within the 40 of section Size of the spare set. The east half (bits 7 to
12, 15 and 25 to 31, in the strip east of the level queue memories) is reduced there and
one spare buffer drives its result west. Bits 13 and 14 run to the west already on M7, and
are taken at their west ends. The flag's D is an AOI21 of its own QN, the detector and the
clear; the hold is the AO22 as an OR2 of bit 0's QN and the flag, which takes over the three
pins of the chain root and of bits 0 and 1's next state that bit 0's QN drove. The sticky's
D is an AOI21 of its own QN, the set term and START. The pclk register's D is an AOI22 that
loads the sticky, masked by the APB reset, when ``cycles_p`` loads and holds otherwise.
``prdata[16]``'s D moves to an OAI21 that adds the register to its old next state when
STATUS is read. Every tapped net was traced in the netlist and has exactly the function the
plan assumes (review row C13).

The ECO stage
-------------

``flow/metal_eco.tcl`` starts from release 1.5's final, filled database. It reconnects the
plan's pins, releasing and restoring the dont_touch of each spare and tie net, and checks
that no cell was added, removed, moved or resized. A net that lost a pin loses its wires,
since they still reach that pin. A net that only gained pins keeps its wires and gets new
branches, because some of them cross the memories on M6 and M7 and would otherwise be
routed anew through the memory channels. The changed nets are held to M2 to M5, except the
two that already climb to M7, which the router would otherwise take up and route again.
Blockages on M2 to M4 over the memories, 0.5 um wider and 8 um further south, steer the
incremental global route away from the 0.48 um channels between stacked memories and from
the memories' pin edges, and are removed before detailed routing. The long east to west
net then goes around the north end of the memories on M4 and M5. ``scripts/eco_route_check.py``
compares the routed DEF with release 1.5's net by net and stops the stage when any net
outside the plan changed.

The router moves wires of other nets to make way for new pins unless it has room, and
dont_touch does not stop it. Trial routes (run record 17) found four causes and the plan
and stage answer each: a whole net routed anew when its layer range excluded its own wires
(set by the top layer of its wires in release 1.5), the channel between the memories (the
blockages), crowded clusters (at most six changed cells a cluster, and 2-input forms of the
complex gates last), and two spare pins beside a clock buffer and a scan wire, which
``eco/cycles_sat_avoid.txt`` leaves out with its reasons.

The one wire above M5 is the branch of bit 13's net (``_010820_``). The router joins it on
M6 beside the memories' west edge, where M2 to M5 are full, with one M6 segment and two V5
vias. Holding that net to M5 takes its M7 wires up and moved 87 other nets in trial 19, so
release 1.6 changes M1 to M6 and V1 to V5, and V6 to M9 are frozen. ``scripts/mask_layers.py``
derives the changed layers from a comparison of the two GDS files, layer by layer.

Sign-off
--------

``signoff/caribou_mtb_16.toml`` includes the locked limits. Its ``[frozen]`` table starts
from release 1.5's final DEF and keeps the base layers, the pins, their order, the outline,
the ports and the layers V6 to M9. Its goals are release 1.5's (clk at 909 ps, power at most
62.0 mW at 1.1 GHz, the rate goals) with ``nets_rerouted`` at most 111, the plan's count,
and no cell added, removed, moved or resized. ``files.synth`` is the copy's synthesis with
release 1.5's script and settings. The new crossing, the sticky into the pclk register, is
listed as qualified, since the sticky holds still while the core's done is high.

The ECO's netlist is proved against the copy's synthesis register by register
(``make release-1.6-equivalence``), with the unused spares left out as for release 1.5, the
used spare flops named after the registers they hold, and clock gates read as enables,
because synthesis numbers its clock gates anew for the patched RTL. The copy's synthesis is
proved against the copy's RTL as every release's is.

The sign-off testbench may not reach inside the design and has its twelve runs, so it checks
only that CYCLES_SAT reads the model's value, 0 in every run. ``make cycles-sat`` runs the
saturation test, ``+test=cycles_sat`` with ``tests/own/cycles_sat_force.sv`` from the patch,
which moves the window count near the top in each forced batch and checks CYCLES and STATUS
through APB alone, on the copy's RTL and on the ECO's netlist. It fails on release 1.5, whose
count wraps.

Release 1.7
===========

Release 1.7 is release 1.6's function with three repairs, laid out anew by release 1.5's
flow, spare stage included, at release 1.5's outline, pins, macros, power grid and clock
entry, with clk at 909 ps (``flow/release_1_7.mk``). Its sources are ``eco/cycles_sat.patch``
and then ``eco/release_1_7.patch`` applied by make to a copy of the tree, which stays
release 1.5. The repairs are those of sections Batch control and Clocks, resets and modes:
the packer's stop on an abort, the STATUS word while the core enters reset, and the refill
after ``presetn`` with synchronizers of busy and done that keep no reset. They add a few
gates and one pclk flop, and nothing changes for the cluster but the function they mend.

The testbench's abort run holds the row stream to the rule after an ABORT with a digest
held and the next batch's stream presented, and its core-reset run reads STATUS back to
back through 30 core resets on both pclk parities. The skew between busy and done cannot
be shown in a simulation of the whole block with equal delays, so ``tests/unit/refill_tb.sv``
runs the APB side and the crossings with a model of the core and 200 ps of skew either way,
and sweeps the batch's end across the refill. ``make repairs-1.6`` runs the three on release
1.6's RTL and passes only when each fails there.

Verification
============

The reference model ``model/mtb_model.py`` (Python, standard library) computes every
compression with its own Blake2s, so t and the final flag of every block are explicit, and
checks each message against ``hashlib.blake2s`` hashed in one call. It gives the row
stream order, the beats of each packet, every node and row digest, the root and the
compression count::

    python3 model/mtb_model.py --matrices 6:40,6:8,4:100 --seed 3 --root --summary

``model/gen_cases.py`` writes the known-answer cases in ``tests/cases/`` (one-block leaves,
the review's column counts at heights 128, 128 and 16, eight matrices of mixed heights, the
widest rows, row lengths that are not a multiple of 64 bytes, and one column at the
smallest height). Each file states its format in its first lines. ``gen_cases.py --check``
fails when a committed case differs from the model.

The model and the testbench use the same test data. The word at column *c* of row *r* of
matrix *m*, for a 32-bit seed *s*, is computed modulo 2^32 as::

    x = (s * 0x9E3779B9) ^ (m * 0x85EBCA6B) ^ (r * 0xC2B2AE35) ^ (c * 0x27D4EB2F)
    x ^= x >> 16
    x = x * 0x7FEB352D
    x ^= x >> 15
    x = x * 0x846CA68B
    x ^= x >> 16

For example, seed 1, matrix 0, row 0, column 0 gives 0x01FCE552.

The self-checking testbench ``tb/caribou_mtb_tb.sv`` is written from this document and
the *Caribou-MTB interface* by someone other than the RTL's authors. Its runs are workload,
oneblock, mixed, extremes, backpressure, errors, abort, core_reset, apb_reset,
both_resets, start_status and kat. The table of the *Caribou-MTB design review* names the run
that covers each finding.

The rate bound of the *Caribou-MTB interface* (section Rate) is best checked on leaves of
64 blocks, such as four matrices of 256 columns at LOG2_HEIGHT 7, a batch of about 85,000
cycles that the workload run adds after its measured batch. The bench checks the bound,
with its deduction, on every batch that meets its conditions, the workload's own batch
and the kat run's included, and the stress run (``make stress``) on every random batch
that qualifies.

In release 1.1's sign-off configuration the 16 widest-row shapes of run 07 share the
bench's twelve runs with release 1.0's tests. A shape list after a test
(``+test=kat +seed=12 +shapes=6_248x7_4_40,6_255x7_4_40,6_256x7_5_256``) runs those
batches once the test has passed, and ``eco/rate_fix_bench.json`` spreads the 16 over
eight runs so that no run grows much past the core_reset run's length. The mixed run ends
with the review's case W2 (``+shape_name=w2`` names its figure), two groups of short rows, which is the one batch that catches a
held row that is never set aside. Each shape prints its
figure (``FIGURE cycles_per_compression_6_256x7_4_128`` for seven matrices of 256 columns
at LOG2_HEIGHT 6 and one of 128 at 4), and the run fails when a figure is over 10.0 or the
bound is missed. Every one of them reaches the bound without deductions, so
``+plain_bound`` holds the shapes to it, which is stricter than the interface's guarantee
and catches a loss of the filler balance. The batches of the test before them keep their
deducted bound. Two of these runs start from random register values
(``+verilator+rand+reset+2``), as the reset runs do. The bench's runs take about 30 s of
RTL simulation, and the review's six other batches would add 13 s, past the 40 s that
sign-off allows the bench together, and double its gate-level time. They stay an extra
bench of that configuration, which counts for coverage and mutants but not at a release.
Each takes its batch from plusargs (``+tall_log2=8 +m6=8 +c6=128 +m7=6 +c7=256``: six
matrices of 256 columns and one of 128 at LOG2_HEIGHT 8, and one of 256 at 6) and is held
to its bound alone. They are the review's cases V1, V2, W1 and W3 of the *Caribou-MTB
design review* and the two batches that showed a spare of 2 chunks with one held row to be
too few (section Rate bound). V1 and W1 reach the plain bound and are held to it.

Several times in such a batch a chain crosses into its next chunk in the cycle in which the last block of another message is issued, so two chunks are to be freed at once,
and the chain's chunk goes back to the free list a cycle later. Had that free been lost,
the buffer would stay a chunk short for the rest of the batch and the row stream would
fall behind the chains. Every digest would still be correct, so only the rate shows it.

Scheduler of release 1.2
------------------------

The scheduling model ``model/mtb_schedule.py`` has a switch for each rule, and the policy
``names,rel11,spread11,parentfirst,ctx8,spread2,passleaf,hold6,slotleaf`` describes
release 1.2's scheduler. On 263 batches the RTL gives the model's CYCLES and COMPRESSIONS
with every empty pass of the window and every leaf and row start in the same cycle (run
record 13). Under the model, release 1.2 leaves 55 of 4,286 searched gap-free batches
below the plain bound, against 336 for release 1.1 and 212 for the first candidate of run
record 12 (the model search of run record 13). Each of the 16 widest-row shapes ends 1
compression over the plain bound.

Release 1.2's bench (``eco/spread_pool_bench.json``) keeps the lines of release 1.1's and
adds the worst batch of three classes of run record 11, each held to the plain bound: q07
(``8:110, 8:211, 6:109, 4:93, 7:254``, three shorter groups) after the extremes run, l03
(six matrices of 256 columns at LOG2_HEIGHT 6 and two of 150 at 5, rows of 19 blocks at
level 1) after the core_reset run, and stress seed 146 (one-block leaves with a level-1
group) after the start_status run. A test runs the batch of its plusargs after its named
shapes, and ``+shape_name`` names its figure. A batch whose leaves fit in one chunk, which
the bench otherwise holds to no bound, is held to the plain bound by ``+plain_bound``.

The stress run on release 1.2's patched copy passed 300 of 300 batches, and none of its
gap-free batches fell below the plain bound. Seed 213, 36 under it with the first
candidate, ends 1 over (run record 13).

Mutants that the ports cannot show
----------------------------------

The mutation check of sign-off left three mutants in release 1.0's draw that no legal
stimulus separates from the design at the ports, or separates only by making the block
faster. Release 1.1's draw, over the patched RTL, leaves the first two again (its numbers
105 and 16) and one in the new logic (28). Release 1.2's draw leaves the same three,
numbered 104, 15 and 27 there (run 19), and none in its new logic. A fourth, the held-row set-aside stuck at 0 (a
row is then held only when a ready leaf passes it, and two groups of short rows lose 124
compressions against the plain bound), survived until the shape runs were held to the
bound without deductions, and survived again at the release bars of run 14, which count
the main bench alone, until the review's case W2 moved into it. Each remaining one is described here with the stimulus it would
need.

*Clear of the filler flag stuck off (release 1.1, 28).* The clear of the filler block is
mutated in the logic of ``slot_behind`` alone, so the flag is computed from the counts in
every cycle instead of being cleared. The counts themselves are still cleared, and the flag
of zero counts is 0, so the two differ only in the one cycle after a table clear or after
the window closes, when the flag still reflects the last counts. The window has closed by
then (its last leaf has been issued), so no leaf's due time depends on it. Only a group row
still held after the last leaf could be claimed one cycle earlier or later, which moves the
root by a few cycles at most and changes no digest. No requirement fixes when the root
leaves, so no check catches this mutant.

*Write flag of the issue pipeline cleared to 1.* In the scheduler, ``d2_write`` then reads
1 two cycles after every table clear, that is after a core reset and at the end of every
batch, and the slot entering stage 1 gets a new record. The record carries no job, so its
kind is none and its last flag is 0, which is what the clear has just written there. The
other fields of a slot record are read only while its kind names a job or its last flag
is set, and the next issue into the slot writes the whole record again. No real decision
can meet this write, because the batch is not running in those cycles (after a reset the
core is idle, and after a clear it waits for the next START). The twelve runs give the same
outputs at every clk and pclk edge with this mutant as with the design.

*Row-queue address of level 24 with bit 6 inverted.* In the scheduler, the readiness of a
parent at level 24 then reads the wrong row-digest entry, but only in the term for a group
injected at level 24, and that term counts only when a group sits there. A group of height
*h* sits at level *T* - log2(*h*), at most 24 - 4 = 20, and START refuses any LOG2_HEIGHT
outside 4 to 24, so no batch has a group at level 24 and the term is always true. It would
take a matrix of LOG2_HEIGHT 0 beside one of 24. A START with heights 24, 4 and 5 decodes to
groups at levels 20 and 19, the deepest that legal descriptors give. The twelve runs give
the same outputs with this mutant as with the design.

*Row packer's writing flag stuck at 0 (release 1.0).* The flag excluded the name of the
message written just before from the chunks that could start a new message. Release 1.1
drops chunk names and the flag with them.
