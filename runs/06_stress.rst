Run 06: seeded random stress of the scheduler
=============================================

The twelve bench runs and the 16 widest-row shapes of run 03 were all we had on the
scheduler's freedom from deadlock. This run adds random batches outside CI. The bench's
stress test (``+test=stress``) draws each batch from its own seed and runs the batches
back to back on the RTL. Each one is checked as the full-tree runs are: every node digest
against the bench reference by level and index, ``dig_tlast`` on the root alone, the
node count, and the ROOT registers. ``make stress`` shares a seed range out over several
simulations with a log each, prints one line per batch and ends with a summary. Any
failing batch makes it fail.

The run was made on commit f52f87d with the stress test added, at the CTX_ENTRIES that
the RTL sets::

    make stress STRESS_SEED=1 STRESS_COUNT=300 STRESS_JOBS=5

The five simulations took seeds 1 to 60, 61 to 120, 121 to 180, 181 to 240 and 241 to
300. The whole run took 171 s of wall time (2 min 52 s for make, about 10 min of CPU),
and it simulated 284 million clk cycles and 27.9 million compressions. Run again, it
gave the same batch table line for line.

How batches are drawn
---------------------

A size class is drawn first, by the compressions that the *Caribou-MTB specification*
counts for a batch (section Hashing). 40% of the batches get at most 3,000, 30% get 3,000
to 30,000, 20% get 30,000 to 300,000 and 10% get 300,000 to 1,000,000. Shapes are then
drawn until one fits, so tall trees come with narrow rows. A shape has 1 to 8 matrices, a
top level of 4 to 16 (heights of 16 to 65,536 rows) and 1 to 256 columns. The values 1, 8,
16, 17, 255 and 256 are drawn more often. Every matrix but one tallest is either as tall
or gets a level from 1 to *T* - 4, and one batch in ten has eight matrices with the
shorter ones on consecutive distinct levels.

A quarter of the batches run both streams with no gap. In each of the others,
``row_tvalid`` is low in none, 1 to 20% or 30 to 90% of the cycles, and in one such batch
in four the source also stops in mid-packet up to four times, for 200 to 20,000 cycles
each. In two of those batches in three, ``dig_tready`` drops for runs of up to 24
cycles, started in 1 to 40% of the cycles, and in one in four it is held low up to
four times for 200 to 20,000 cycles.

The watchdog of a batch is twice the sum of 10 cycles per compression, the row beats at
their gap rate and the digests at theirs, plus every stop and 50,000 cycles. The bench's
own check of 100,000 cycles without a beat on either stream still applies.

COMPRESSIONS cannot be matched exactly at the ports, because the first cycle with all
four slots busy is not seen there. It is held to what the *Caribou-MTB specification*,
section Rate counters, allows:

* the bench reference must perform exactly the compressions of the specification's count,
* COMPRESSIONS and CYCLES are 0 together, and COMPRESSIONS is at most 4 ceil(CYCLES / 40),
* at least three compressions lie before the window, and after it come the later
  blocks of the last leaf and one parent on every level (two compressions on a group's
  level).

Distribution
------------

========================  ==================================  ===================
Feature                   Values                              Batches of 300
========================  ==================================  ===================
top level *T*             4 to 7, 8 to 11, 12 to 16           92, 105, 103
matrices                  1, 2 to 4, 5 to 7, 8                36, 106, 100, 58
shorter groups            0, 1, 2 or 3, 4 to 6, 7             70, 77, 96, 44, 13
a group at level 1                                            125
a group at *T* - 4                                            127
compressions              up to 3,000, to 30,000,             111, 90, 63, 36
                          to 300,000, to 1,000,000
``row_tvalid`` gaps       none, 1 to 20%, 30 to 90%           164, 71, 65
row stops                                                     64
``dig_tready`` gaps                                           140
digest stops                                                  49
both streams free                                             96
========================  ==================================  ===================

Every group level from 1 to 12 occurs (level 12 twice). The batches range from 31 to
940,559 compressions, with a median of 9,215. Of the 1,431 matrices, 637 have 1 to 16
columns, 380 have 17 to 64 and 414 have 65 to 256 (69 with one column and 18 with 256).

Result
------

All 300 batches passed. No watchdog expired and no digest, root, count or register was
wrong. The summary::

    stress: 300 batches, 300 passed, 0 failed, 0 not run, seeds 1 to 300, 5 jobs, 171 s
    worst rate 326.393 cycles per compression: seed 187 shape 5:12,4:7,4:27 (row gap 44% stops 4, ready gap 0% stops 1)
    worst rate with both streams free 10.096: seed 201 shape 7:10,6:199,5:39,14:28,4:148,13:15,12:21,11:7

The worst rate overall comes from a 32-row batch whose window is mostly row and digest
stops, so it says nothing about the scheduler. With both streams free the worst is
10.096 at seed 201 (a tallest matrix of height 16,384 and seven shorter groups at levels
1, 2, 3, 7, 8, 9 and 10). 23 of the 96 free batches are over 10.0, and the next worst
are 10.057 (seed 132) and 10.036 (seed 175). This is above the 10.046 of run 03 and
widens that known weakness. The rate target is judged on the workload run, and the
stress does not fail a batch on its rate.

Shapes are given as log2 height and columns of each matrix, in matrix order. Cycles run
from the START write to the root beat, and the rate is CYCLES over COMPRESSIONS.

======  ==================================================  ============  ================  ===========  =======
Seed    Shape                                               Compressions  Streams           Cycles       Rate
======  ==================================================  ============  ================  ===========  =======
44      4:6                                                 31            ready gap 14%     440          9.471
47      12:2,6:72,5:8,4:61,11:12,10:12,9:27,8:9             16,911        free              169,718      10.000
132     6:14,9:63,10:21,7:58,4:11,10:61                     10,527        free              106,143      10.057
201     7:10,6:199,5:39,14:28,4:148,13:15,12:21,11:7        83,375        free              842,040      10.096
259     16:193                                              917,503       free              9,175,981    10.000
104     4:117,7:128,13:168,15:182,12:61,8:63,15:125,15:64   940,559       ready gap 27%     9,409,637    10.004
232     14:17,13:161,15:250,4:41,15:8,9:23                  738,879       row gap 83%       7,679,919    10.393
61      14:190,7:5,10:15,14:10                              231,679       row gap 90%,      4,319,063    18.639
                                                                          4 row stops,
                                                                          ready gap 27%
187     5:12,4:7,4:27                                       127           row gap 44%,      35,427       326.393
                                                                          4 row stops,
                                                                          1 digest stop
======  ==================================================  ============  ================  ===========  =======

Repeating a batch
-----------------

Batch *n* of a run has seed STRESS_SEED + *n*, and its shape and gaps come from that
seed alone, so one batch runs again by itself::

    make stress STRESS_SEED=201 STRESS_COUNT=1

Its timing can still depend on the batches before it in the same simulation. For a
failing batch the driver prints both this command and the one that repeats its
simulation from the first seed of its range. Seed 201 alone gave the same 842,040 cycles
and 10.096 as in the run, while seed 44 alone took 438 cycles against 440.

The checker seen failing
------------------------

Temporary copies of the bench, kept outside the repository, were run through the same
driver on seeds 2 to 6, and ``make stress`` stopped with an error each time:

* One bit of the expected digest of node (1, 2) flipped for seed 3. That batch failed
  with ``digest (1, 2) is 51afe208...aee6f2, expected 51afe208...ace6f2``, and the
  batches after it ran on in a new simulation.
* ``dig_tready`` held low for 5,000 cycles of every 5,001 for seed 3, which keeps the
  no-progress check quiet. The watchdog stopped the batch with ``watchdog: not done after
  991132 cycles, 198 of 16383 digests, 125 of 8192 rows``, reported with its seed and
  shape.
* The specification's count raised by one. Every batch failed on the count.
* COMPRESSIONS taken as the batch's total less two for seed 6. The batch failed with
  ``COMPRESSIONS 93 leaves fewer than 11 of 95 outside the window``.

A simulation that cannot start is reported with its batches as not run, and that fails
too.

Not covered
-----------

The stress runs on the RTL at a 1.0 ns clock with the design's own CTX_ENTRIES, and not
on a netlist. Errors, aborts and resets in mid-batch are left to their own runs. Heights
above 65,536 rows were not drawn. COMPRESSIONS is bounded, not matched. The stress is not
part of CI.
