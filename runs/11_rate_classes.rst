The three classes below the plain bound at release 1.1: causes and predictions
===============================================================================

Release 1.1 meets the plain bound, COMPRESSIONS >= 4 floor(CYCLES / 40), on the 16
widest-row shapes and the one-height batches, and its interface bound covers the rest with
deductions. Three classes of gap-free batch still fall below the plain bound: leaves of one
chunk or less with groups (a), two or more shorter groups (b) and group rows longer than a
chunk (c). Here we find where their empty passes come from and predict the candidate fixes
with the scheduling model before any RTL changes. Every figure is for one batch fed without
gaps and drained at once, with seed 1 for the data, under release 1.0's rate counters.

The model at release 1.1
------------------------

``model/mtb_schedule.py`` gained release 1.1's policy as the switch ``rel11`` (with
``names``): two held rows in a queue, a claim on an urgent parent only for the oldest,
no second held row picked in the cycle of a claim, and arming that counts only the oldest
held row. Against the RTL of release 1.1 with the rate tracer it gives the same CYCLES,
COMPRESSIONS and empty passes on 170 of 170 runs (158 batches: the 16 shapes, run 07's
extension sets, 38 multi-group shapes, 48 random one-group shapes, the three long-row
shapes and class a below), and every one of the 23,140 empty passes in those windows at the
same cycle with the same leaf and parent cause.

Class a: short leaves with groups
---------------------------------

The 20 gap-free batches of release 1.1's stress run that are over 10.0 (96 gap-free, stress
seeds 1 to 300) give the stress run's window figures exactly when fed alone, so neither the
data nor the drain plays a part. They lose 18,562 passes in all, 8,001 of them in seed 201
(``7:10, 6:199, 5:39, 14:28, 4:148, 13:15, 12:21, 11:7``, 10.096, 796 under the plain
bound), and the four positions lose about equal shares, so the stagger is not the cause.

The context pool is. Every leaf or row of more than one block owns a pool entry from arming
to its last block, and a group-level parent owns two. At the empty passes the slots hold two
chains and one or two group-level parents with 0 or 1 of the 6 entries free. A plain parent
needs two free entries at once, but a single freed entry goes to arming when nothing is
armed. The level-1 parents fall behind, queue 0 (8 entries) fills, the next leaf cannot
arm, and the slot that frees finds neither a leaf nor a prepared parent for 1 to 4 passes.
Half of the passes (9,239) are "next leaf waits for a queue-0 entry while the ready parent
lacks entries", 3,674 wait for the parent's preparation and 2,836 for an entry to arm.
At CTX_ENTRIES 8 the same scheduler loses 30 passes on the 20 and all meet the plain bound.

Class b: two or more groups
---------------------------

Of the 38 multi-group shapes, four miss the plain bound at CTX_ENTRIES 7: q15 by 1, q17 by
5, q21 by 2 and g06 by 2 (148 passes). The mechanism is that of class a, in short stalls of 1
or 2 passes at a leaf end with 2 or 3 chains, a group-level parent and one free entry. Two
more pieces show in q17. A prepared parent holds the one preparation engine and its two
entries until a position is not due a long leaf, 695 cycles for parent (3, 10), so the
level-1 parents behind it cannot be prepared and queue 0 fills. Once it goes, the parents
behind it each wait for two free entries while held-row claims and arming take the single
entries that free. At CTX_ENTRIES 8 all 38 meet the plain bound.

Class c: group rows longer than a chunk
---------------------------------------

``6:256 x 6, 4:256 x 2`` misses the plain bound by 57, ``7:256 x 6, 5:256 x 2`` by 130 and
``8:256 x 6, 5:200 x 2`` by 44. 2,160 of their 2,341 passes find no free chunk with three
leaf chains running and nothing armed. A long row is not held, so it runs its 40 *R* cycles
whole on the position that ends next and moves that position's next leaf. In the first
shape, the three running chains at one stall had issued 23, 15 and 6 of 96 blocks, all
within 17 blocks of each other, and held all 16 chunks for 83 passes. In the third, the
25-block rows take positions 3, 2 and 1 in turn and never 0, so 412 of its 445 passes fall
on position 0. At CTX_ENTRIES 8 all three get worse (66, 159 and 103 under), because a
prepared parent no longer holds back the next leaf's arming and leaf starts bunch; for the
same reason ``6:250 x 7, 4:255``, one of the 16 shapes, misses by 2 at 8 (56 passes, 55 of
them with the buffer full), where the shortest gap between two leaf starts falls from 343
to 18 cycles.

Candidates
----------

Each candidate was added to the model as a switch on top of ``rel11``:

* ``short``: the filler balance and held rows for leaves of any length.
* ``spread11``: a group row longer than a chunk is held like a short one and runs a
  quarter of its blocks, rounded up, at each leaf end, then parks with its entry while a
  long leaf is due.
* ``reserve``: a ready parent short of entries holds back every arming in the window.
* ``parentfirst``: in the window a prepared parent goes before a due leaf while another
  parent waits to be prepared, which frees the preparation engine and its two entries.
* ``ctx8``: CTX_ENTRIES 8, a pool of 7.

Predictions (``model/schedule_predictions_1_2.txt``, its first line gives the command),
as batches below the plain bound and the worst margin in compressions:

========================  ==========  ========  ===========  ============  ==========  =========
Policy                    16 shapes   One       One shorter  a (20)        b (38)      c (6)
                                      height    group (19)
========================  ==========  ========  ===========  ============  ==========  =========
release 1.1               0, +1       0, +1     1, -4        15, -796      4, -5       3, -130
short                     0, +1       0, +1     1, -4        15, -940      4, -5       3, -130
spread11                  0, +1       0, +1     1, -4        15, -796      4, -5       1, -20
reserve                   0, +1       0, +1     1, -9        18, -1290     2, -5       3, -167
parentfirst               0, +1       0, +1     3, -4        12, -349      4, -2       3, -135
ctx8                      1, -2       0, +1     1, -23       0, 0          0, +1       3, -159
spread11, parentfirst     0, +1       0, +1     3, -4        12, -349      4, -2       1, -1
spread11, ctx8            1, -2       0, +1     1, -23       0, 0          0, +1       3, -29
spread11, parentfirst,    0, +1       0, +1     1, -1        0, 0          0, 0        0, 0
ctx8
========================  ==========  ========  ===========  ============  ==========  =========

The larger pool removes the stalls of classes a and b and alone makes the buffer-bound
batches worse. Spreading long rows over the positions and letting a prepared parent go
first restore the stagger. Together the three leave one batch under the plain bound, the
review's 104-block case (six matrices of 256 columns and one of 128 at LOG2_HEIGHT 8, one
of 256 at 6), by 1, which the specification's D_s covers. ``short`` and ``reserve`` make
class a worse and were dropped.

Cost
----

Synthesis of release 1.1's patched copy at CTX_ENTRIES 7 and 8 with the release's script
and settings (scheduler unchanged):

==============================  ============  ============
Figure                          7 entries     8 entries
==============================  ============  ============
cells                           74,608        74,595
registers                       16,166        16,423
area with macros                22,488 um2    22,581 um2
worst setup at synthesis        -95.6 ps      -68.5 ps
into the loop's select s1_v     -16.7 ps      -68.5 ps
==============================  ============  ============

The context entry adds 257 registers and a clock gate. The read selects go from 7 to 8
inputs at the same depth, and the loss into ``s1_v`` at synthesis comes from a weakly driven
select net, which layout repair resizes: release 1.1's RTL at 8 entries, re-implemented with
release 1.0's flow at its outline, closed with +56.4 ps of setup at SS and +5.7 ps of hold
at FF (sign-off's slack and electrical checks alone). The model puts ``spread11`` at about
30 registers and a pick level in the scheduler, and ``parentfirst`` at one term of
registered flags. Utilization at the frozen outline rises from 56.7% to about 57.0%.

Choice
------

Release 1.2 takes all three. The larger pool changes the context file, so release 1.2 is
re-implemented with release 1.0's flow at the same outline, pins, macros, power grid and
clock entry, not carried in as a functional ECO.

Not run
-------

* The cause labels come from the rate tracer and the model, which agree pass by pass. No
  other class was searched than the three, the one-height and one-group sets and the
  stress run's gap-free batches.
* The synthesis timing above is at the synthesis stage only, and the CTX_ENTRIES 8 layout
  was release 1.1's scheduler. The figures of release 1.2's own layout are in its run
  record.
