Runs 19 and 20: release 1.2
===========================

Release 1.2 keeps the first candidate's context pool of 7 entries (CTX_ENTRIES 8) and its
prepared parent ahead of a due leaf, and changes how group rows are held and spread, after
the model search of run record 12 found the candidate worse than release 1.1 with a level-1
group. The change is ``eco/spread_pool.patch`` on top of release 1.1's patch, laid out anew
with release 1.0's flow at the same outline, pins, macros, grid and clock entry, for the
same reason as the candidate: the eighth context entry adds 256 flops and a clock gate,
which the functional ECO stage does not place.

Cause and fix
-------------

The candidate spread every group row longer than a chunk over quarter visits. At level 1 a
row's parent also needs the digests of two leaves, which wait in queue 0, so a spread
level-1 row held its parent until queue 0 filled and the next leaf could not be armed
(down to 126 compressions under the plain bound). On short leaves, a short level-1 row was
passed and held by the longer group row behind it and waited for a claim while queue 0
filled (down to 90 under). Release 1.2 adds four rules:

* only rows of groups at level 2 or more are spread (``group_level1``, ``new0_level1``),
* rows of a level-1 group are held only with leaves over 80 blocks (``leaf_over80``),
* a row is passed only by a leaf behind it (``new1_row``),
* a leaf end is read from the slot's own record (``slot_leaf_now``) instead of the
  message table, whose entry a later message can already hold.

That is 10 registers over the candidate, 39 in the scheduler over release 1.1, and no new
pick level. Every new register is cleared by the table clear.

Prediction against the RTL
--------------------------

The scheduling model with ``names,rel11,spread11,parentfirst,ctx8,spread2,passleaf,hold6,slotleaf``
gives the RTL's CYCLES, COMPRESSIONS and every empty pass of the window, with cycle and
cause, on all 108 batches of ``model/shapes_1_2.txt`` and on 155 batches of the search (the
55 that the model puts under the plain bound and 100 drawn at a fixed seed over every
class), and every leaf and row start on the 108. The search itself is now
``model/batch_search.py`` over ``model/search_batches.txt`` (4,286 gap-free batches), and
its figures for release 1.1 and 1.2 are ``model/search_1_2.csv``. Batches under the plain
bound and the worst margin (the first candidate's column is run record 12's):

===================================  =======  ===========  ===============  ===========
Class                                Batches  Release 1.1  First candidate  Release 1.2
===================================  =======  ===========  ===============  ===========
one height, leaves over 16 blocks    182      0, +1        0, +1            0, +1
groups at level 2 or more, rows <=   554      38, -20      15, -27          15, -27
16 blocks
groups at level 2 or more, some      445      16, -69      5, -61           2, -61
rows over 16
a level-1 group, rows <= 16          1,006    72, -17      30, -18          18, -18
a level-1 group, rows over 16        237      0, 0         117, -122        0, +1
leaves <= 16, one height             321      6, -1        0, +1            0, +1
leaves <= 16, groups at level 2 or   570      67, -36      1, -1            2, -1
more
leaves <= 16, a level-1 group        971      137, -83     44, -90          18, -25
all                                  4,286    336, -83     212, -122        55, -61
===================================  =======  ===========  ===============  ===========

The batches still under the plain bound are of three kinds: leaves of 97 to 103 blocks
with held rows of 14 to 16 blocks, where the buffer's spare is 0 and a leaf waits for a
chunk (down to -27); long rows at level 2 with leaves of 82 and 95 blocks (-61, -51); and
short leaves with a level-1 group of rows much longer than the leaves, where a position
waits three passes for each level-1 parent's preparation (-25). Release 1.1's model misses
its own interface deduction on 125 of the 4,286 batches (123 with long level-1 rows, and 6
by one compression with no deduction at all), which is one more reason for a derived bound.

Design review
-------------

A fresh review of the changed plan gave rows X1 to X11 of ``doc/design_review.rst``. Two
were raised as serious. X2, a preparation engine held by a parent whose own queue entry is
taken, cannot happen, because a parent is ready only with its own queue entry free (the
plan now says so). X1 is real: a long row on a position that is behind on filler does not
yield, because a long leaf is never due there, and runs to its end. The model tried the two
obvious changes on the 515 searched batches where spreading acts (switches ``yieldbehind``
and ``countlong``):

==========================  ==================  ============================
Policy                      Under plain bound   Worse than release 1.2
==========================  ==================  ============================
release 1.2                 2, worst -61
yieldbehind                 94, worst -56       242 (122 better)
countlong                   14, worst -40       285 (68 better)
both                        13, worst -28       269 (85 better)
==========================  ==================  ============================

Each lifts the two worst batches and the shape ``8:256 x 6, 5:200 x 2`` to the plain bound,
but parked rows then run later, their parents hold level-queue entries, and the next leaves
wait to be armed (from 1,305 empty passes to 2,073 to 16,330, mostly waits for arming).
Two more of run record 11's long-row shapes fell under the plain bound as well. The rule
stays, and the plan says what it does. X5 found that held and parked long rows keep their
written blocks in the buffer, which the chunk count did not allow for. Its own case,
``8:256 x 5, 8:16, 6:256 x 2``, runs 228,344 cycles with 22,738 compressions in the model,
94 under the plain bound and worse than any searched batch, and it is in the extra bench.

Rate bound
----------

The interface (section Rate) now gives a deduction for every batch fed without gaps and
drained at once, derived in the specification (section Rate bound) by counting empty passes
per event that the rules allow, with the lengths taken from the scheduler's registers.
A second fresh review covered the derivation alone (rows Y1 to Y11). It found no batch that
breaks the bound, but four steps that did not follow from the rules: the stream's time per
block (a block of narrow matrices takes up to 9 beats), the spread of the positions around
the mean filler count (two positions can be 32 blocks apart), the spare of one height with
leaves of 113 to 127 blocks (0 chunks), and a row-queue path that rested on a wrong sentence
of section Level queues. The terms were corrected, and they became looser.

``model/rate_bound.py check --csv model/search_1_2.csv`` holds all 4,286 searched batches
to the final deduction (none under), and with every term dropped it fails on the 55 under
the plain bound. The testbench's ``rate_bound()`` gives the same deduction on all 4,286
shapes: ``make release-1.2-rate-bound`` runs the function's own text over the search's
batches in the simulator (``scripts/rate_bound_harness.py``, part of CI), and it failed on
501 batches with the held-row line of P_s left out. A scratch copy of the same harness
failed with each of 8 lines left out. Per class:

===================================  =======  =================  ==================
Class                                Batches  D / plain, median  Largest D / plain
===================================  =======  =================  ==================
one height, leaves over 16 blocks    182      0.00               0.44
groups at level 2 or more, rows <=   554      0.24               1.53
16 blocks
groups at level 2 or more, some      445      0.82               4.21
rows over 16
a level-1 group, rows <= 16          1,006    0.26               3.22
a level-1 group, rows over 16        237      0.09               1.94
leaves <= 16, one height             321      0.27               0.94
leaves <= 16, groups at level 2 or   570      0.39               1.11
more
leaves <= 16, a level-1 group        971      0.63               1.75
===================================  =======  =================  ==================

The deduction is 0 for one height with long leaves, except where the spare is under 3, and
loose elsewhere. Where it reaches the plain bound the bound says nothing, and for some shape
classes it exceeds the batch's whole work at any size (2.53 times for
``20:256, 20:16, 18:256 x 2, 17:256 x 2``). What it lacks is a bound on how far a held or
spread row can lag behind its leaves and how far the filler counts of the positions can
drift apart. Release 1.1's D_g, taken from measured stalls, is gone.

Tests
-----

On the patched copy with the first form of the bound: release 1.0's twelve bench runs,
release 1.1's and release 1.2's bench lines and the extra bench passed (44 of 44, 1,191 rate
checks, none missed), and the unit benches pass. With the final bound the 12 bench lines of
``eco/spread_pool_bench.json`` and the 9 of the extra bench passed again. Four of them have
a deducted bound of 0 (the long-row extra line and three short main-bench batches).
``make release-1.2-stress STRESS_SEED=1 STRESS_COUNT=300 STRESS_JOBS=4`` on the final patch
(185 s) passed 300 of 300, and every one of its 96 gap-free batches met the final bound::

    stress: 300 batches, 300 passed, 0 failed, 0 not run, seeds 1 to 300, 4 jobs, 185 s
    worst rate with both streams free 10.021: seed 146 shape 4:12,4:90,4:195,4:48,4:256,4:35,5:8,4:9
    rate bound: 96 batches under it, 0 missed it

===================================  ======================  ======================
Gap-free stress batches              Release 1.1             Release 1.2
===================================  ======================  ======================
under the plain bound                20 (worst -796)         0 (seed 146 at 0)
seed 213 (two or more groups)        -4                      +1
===================================  ======================  ======================

Each of the 16 widest-row shapes ends one compression over the plain bound on the main
bench (9.99865 to 9.99972), as in release 1.1. With CTX_ENTRIES set to 6 and to 12 in a
copy, a long-row batch at levels 2 and 3 (``8:256 x 4, 6:256 x 2, 5:256 x 2``) and the
short-leaf batch with a level-1 group of 60-block rows passed, and so did 60 stress batches
at each size (``rate bound: 22 batches under it, 0 missed it``), without a hang.

Layout and sign-off
-------------------

Run 19 was ``make release-1.2-gds THREADS=4`` at aa24022 (about 5 minutes from synthesis to
the GDS), then ``make signoff-1.2 THREADS=4 SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record`` (68
minutes), which recorded release 1.2's figures under caribou_mtb_12::

    PASS  frozen       8 of 8 items passed
    PASS  gatesim      24 of 24 items passed, 3369 s
    PASS  macros       11 of 11 items passed, 1838 s
    SIGNOFF PASS caribou_mtb_12: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    slvt_share: 5.9% of 84197 cells (LVT 8875, RVT 70320, SLVT 5002), limit 28%
    same_floorplan: 8 macros compared, clock entry BUFx16f_ASAP7_75t_L at (131.544, 171.990) um, moved by 0.162 um
    model check: all 24 figures within 5 ps or explained

The own checks (scan shift through 16 chains, the four-state reset check, the clock tree and
SLVT share) and the hand-off views passed in the same target. The testbench in the patch
changed after run 19 (the corrected bound and the X5 line), which changes no figure.

The project's own equivalence proof of the synthesized netlist against the RTL (``make
release-1.2-equivalence``, which passed for the first candidate) ended without an answer::

    Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found; name the reset, which may be rst_n=0

Synthesis had merged eight registers with others (``lq_written`` of level queue 24, the
root's level), and the two points that the proof could not relate are new registers of
release 1.2, ``row_quarter_done`` and ``new0_level1``. Three more attempts in a scratch
copy of the job also ended without an answer: with the core and APB resets held for 64
cycles (the wall budget of 900 s ran out), the same with registers that no reset sets
chosen after it (1,800 s), and with registers allowed to merge (mode settled). The sign-off
command's own equivalence check of the same netlist passed (6 of 6 items, one compare
point on 20,000 random cycles), and so did gate-level simulation of the main bench (24 of
24). Synthesis that keeps every register would need a new layout and was not tried. The
second half of the project's proof, the placed netlist with its scan chains stitched
against the synthesized one, passes on run 19's layout::

    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode strict, register by register

==================================  ====================  ====================  ====================
Figure                              Release 1.1 (run 16)  Candidate (run 18)    Release 1.2 (run 19)
==================================  ====================  ====================  ====================
synthesized cells, registers        74,600, 16,166        75,716, 16,452        75,221, 16,462
setup WNS at SS, functional         +28.3 ps              +34.2 ps              +39.3 ps
hold WNS at FF                      +6.0 ps               +7.0 ps               +6.6 ps
hold WNS at SS                      +20.4 ps              +21.9 ps              +21.6 ps
placed cells, cell area             83,804, 13,077 um2    84,398, 13,214 um2    84,197, 13,200 um2
power (workload)                    81.5 mW               82.4 mW               82.4 mW
static IR drop                      0.38%                 0.38%                 0.38%
skew                                37.6 ps               28.5 ps               44.2 ps
insertion delay at SS, largest      312.3 ps (335.7       327.5 ps (352.0)      337.2 ps (361.1)
(late-derated)                      late-derated)
SLVT share                          6.0%                  5.1%                  5.9%
lines, branches covered             98.7%, 98.5%          99.5%, 99.3%          99.4%, 99.1%
mutants killed (main bench)         93.3%                 93.3%                 93.3%
==================================  ====================  ====================  ====================

The insertion delay is judged midway between the early and late derates, as in releases
1.0 and 1.1 (section Clock tree of the specification), and its largest figure, at a digest
output register on the east edge, is 12.8 ps under 350. Its late-derated value is 11.1 ps
over. Only the first block buffer memory is clocked ahead of the registers in this layout
(228.8 ps at SS, the others 277 to 279 ps), since the clock-tree stage gives a memory a
lead only where its inputs need it.

Run 20 was a fresh clone of d3bb400, ``make release THREADS=4 SIGNOFF_JOBS=8``, which
builds release 1.0's database, the patched copy's layout and runs the whole sign-off with
the release bars, then the own checks, the hand-off views and the floorplan comparison.
It ended in 77 minutes with **SIGNOFF PASS**, and its final DEF equals run 19's::

    PASS  goals        22 of 22 items passed
    PASS  record       37 of 37 items passed
    SIGNOFF PASS caribou_mtb_12: 30 passed; not applicable: antenna, rebuilt, levels, faults

The own checks, the hand-off views with the model check and the floorplan comparison passed
in the same target. A first release run of 90fe1c8 was stopped after 28 minutes, when the review
of the rate bound changed the testbench. A second, of fe0da01, failed its mutant build when
the machine's disk filled, and was stopped. Run 20's commit adds q07 and l03 as goals.

Not run or open
---------------

* The rate deduction is loose where a group is held or spread and with short leaves, and
  says nothing on the batches where it reaches the plain bound. Several of its steps are
  argued, not proved (listed in section Rate bound).
* 55 of the 4,286 searched batches stay under the plain bound (worst -61), and the review's
  case X5 is 94 under. The classes were tried with release 1.1's rules, the first candidate
  and release 1.2's, and the two changes of X1 made the long-row class worse.
* The project's own equivalence proof of release 1.2's synthesized netlist is inconclusive
  (above).
* The model's search covers 4,286 batches. Nothing shows that it found the worst batch of a
  class, as X5 shows.
* Core reset and a packer error clear the new registers through the same table clear as an
  abort, and only the abort and the batch end were tried.
