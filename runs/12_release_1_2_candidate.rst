Runs 17 and 18: the first candidate for release 1.2
===================================================

The first candidate takes the three rules that run record 11 predicted to bring every
class to the plain bound: a context pool of 7 entries (CTX_ENTRIES 8), long group rows
held and spread over the positions, and a prepared parent ahead of a due leaf. It is the
patch ``eco/spread_pool.patch`` on top of release 1.1's, and it is re-implemented with
release 1.0's flow (``make release-1.2-gds``), because the eighth context entry adds 256
registers and a clock gate that the functional ECO stage does not place. The candidate
is not a release: a wide search with the model found a class that it makes worse than
release 1.1, so the rules are being revised (below).

The change
----------

The top's CTX_ENTRIES goes from 7 to 8. In the scheduler (29 new registers, all cleared
by every table clear):

* A group row longer than a chunk is held aside like a short one (``held_long`` marks it
  in the held queue), and a position claims it at a leaf end ahead of the next leaf.
* Each position counts the blocks of the row it runs in the current visit
  (``row_visit``). Once four times that count reaches the row's length and a long leaf is
  ready and due, the row parks with its entry (``row_yield``) and resumes at a later leaf
  end or when no new message is ready. ``row_quarter_done`` is registered one cycle ahead
  for the deciding position, so the pick stays a choice among flags.
* In the window a prepared parent goes before a due leaf while another parent is ready
  to be prepared, which frees the preparation engine and its two entries.

The pick order becomes: group-level parent's second block, the chain's next block (unless
its row yields), a parked row at a leaf end, a long held row at a leaf end, a prepared
parent (also when another waits), a parked chain, the next message if due, a held row, a
prepared parent, the next message, nothing.

RTL against the model
---------------------

With the rate tracer, the RTL gives the model's CYCLES, COMPRESSIONS and empty passes on
all 108 batches of ``model/shapes_1_2.txt`` (policy
``names,rel11,spread11,parentfirst,ctx8``), every one of the 105 empty passes at the same
cycle with the same causes, and all 384,145 leaf and row starts at the same cycle. Stress
seed 213 (8.28 million cycles) agrees too. The model decides a leaf end by the row bit of
the ending slot's message-table entry, which a later message can already hold when the
chain ends. The RTL copies that, to stay exact to the model, and a variant that takes the
slot's own bit instead differs on three long-row batches, one better and two worse.

Tests
-----

On the patched copy, release 1.0's twelve tests, release 1.1's bench and extra bench,
the new bench lines (``eco/spread_pool_bench.json``: the 16 shapes, W2 and the worst batch
of each class of record 11, seed 146, q07 and l03) and the unit benches pass, in the
simulator and in Verilator. An abort while long rows were held or parked left every new
register at 0 (a scratch test, not in the bench). The stress run
(``make functional-eco-stress`` on the patched copy, 300 batches, 177 s) passed 300 of
300. Of its 96 gap-free batches:

========================  =======  ===========  =====  ======================================
Class                     Batches  Below plain  Over   Worst margin (release 1.1)
                                   bound        10.0
========================  =======  ===========  =====  ======================================
a, with groups            63       0 (16)       4      0, seed 146 at 10.021 (-796)
a, one height             23       0            1      +1, seed 253 at 10.014 (short window)
b                         5        1            1      -36, seed 213 (-4), within D_g
c                         1        0            0      +2
one height                4        0            0      +1
========================  =======  ===========  =====  ======================================

Seed 213 (``15:7, 9:216, 14:35, 14:163, 15:256, 7:10, 7:144``) is worse than in release
1.1. The model puts it at -64 with the larger pool alone, and parent first brings it to
-36.

A search with the model
-----------------------

A search of 4,286 gap-free batches over every class (heights 2\ :sup:`4` to 2\ :sup:`15`,
one to eight matrices, one to seven groups, short and long rows, one-block leaves) ran
the model with the candidate's rules, but with the slot's own leaf bit, so its figures
are those of the variant above:

===================================  =======  ===========  =====
Class                                Batches  Below plain  Worst
                                              bound
===================================  =======  ===========  =====
one height, leaves over 16 blocks    182      0            +1
groups at level 2 or more, rows <=   554      15           -27
16 blocks
groups at level 2 or more, some      445      2            -61
rows over 16
a level-1 group, rows <= 16          1,006    32           -18
a level-1 group, rows over 16        237      128          -126
leaves <= 16, one height             321      0            +1
leaves <= 16, groups at level 2 or   570      1            -1
more
leaves <= 16, a level-1 group        971      44           -90
===================================  =======  ===========  =====

Release 1.1's deduction is exceeded on 125 of them, 123 with long rows at level 1. A
level-1 row's parent needs the digests of two leaves, and a long row spread over quarter
visits waits while queue 0 fills about seven leaf periods after it arrives. Spreading only
rows at level 2 or more brought all 237 batches of that class to the plain bound in the
model. Batches with leaves over 16 blocks and no level-1 group met the derived deduction
D_s + D_r (release 1.1's D_s, and D_r at 64 ceil(*k* / 3) per long row for rows spread
over four visits) on every one of 1,181. No deduction was derived for a level-1 group or
for leaves of 16 blocks or fewer.

The candidate's bench therefore carries two listed misses as an extra bench, the worst
batch with long level-1 rows (``6:163, 7:256, 4:28, 7:89, 6:256, 7:79, 7:110, 6:76``:
64,419 cycles and 6,378 compressions in the RTL, 62 under the plain bound) and the worst
with short leaves and a level-1 group (``8:112, 5:204, 6:174, 8:226, 7:82, 10:11,
9:178``: 166,957 and 16,602, 90 under). Each fails once it meets the plain bound.

The next rule set
-----------------

The model then ran the same 4,286 batches under release 1.1, the first candidate and
variants of it. The best, so far in the model alone, adds four rules to the first
candidate: only rows of groups at level 2 or more are spread (``spread2``), rows of a
level-1 group are held only when the leaves are longer than 80 blocks (``hold6``), only a
leaf passes a group row (``passleaf``), and a leaf end is told by the ending slot's own
record (``slotleaf``). Batches below the plain bound, worst margin, and batches with a
lower margin than release 1.1 (of them below the plain bound):

===================================  =======  ===============  ==================  ================
Class                                Batches  Release 1.1      First candidate     Next rule set
===================================  =======  ===============  ==================  ================
one height, leaves over 16 blocks    182      0, +1            0, +1               0, +1
groups at level 2 or more, rows <=   554      38, -20          15, -27, 118 (9)    15, -27, 118 (9)
16 blocks
groups at level 2 or more, some      445      16, -69          5, -61, 179 (3)     2, -61, 191 (0)
rows over 16
a level-1 group, rows <= 16          1,006    72, -17          30, -18, 350 (27)   18, -18, 303 (16)
a level-1 group, rows over 16        237      0, 0             117, -122, 172      0, +1, 44 (0)
                                                               (117)
leaves <= 16, one height             321      6, -1            0, +1, 56 (0)       0, +1, 56 (0)
leaves <= 16, groups at level 2 or   570      67, -36          1, -1, 175 (0)      2, -1, 178 (0)
more
leaves <= 16, a level-1 group        971      137, -83         44, -90, 276 (34)   18, -25, 254 (11)
all                                  4,286    336, -83         212, -122, 1,326    55, -61, 1,144
                                                               (190)               (36)
===================================  =======  ===============  ==================  ================

The last rule costs one of record 11's long-row shapes, ``8:256 x 6, 5:200 x 2``, which
goes from 3 over the plain bound to 3 under (within D_r). Without it the set leaves 58
batches under the plain bound and keeps that shape at +3. The worst remaining batches at level 2 or more (-27 and -61) have leaves of 82 to 101
blocks, where the buffer's spare is below 3 and D_s and D_r cover them. The model puts the four
rules at 4 to 10 registers and a few gates on registered flags, with no new pick level.
The switches are in ``model/mtb_schedule.py``. The search's own scripts and batch list
are not in the repository yet, so these figures cannot be rebuilt from it.

Layout
------

``make release-1.2-gds release-1.2-checks release-1.2-equivalence THREADS=4`` (7 minutes,
run 17) at commit ea7c8e9:

==================================  ====================  ====================
Figure                              Release 1.1 (run 16)  Candidate (run 17)
==================================  ====================  ====================
synthesized cells, registers        74,600, 16,166        75,724, 16,452
setup WNS at SS (flow)              +10.4 ps (ECO stage)  +22.5 ps
hold WNS at FF (flow)               +6.1 ps (ECO stage)   +7.5 ps
insertion delay at SS, largest      312.3 ps              327.5 ps (352.0 late-
                                                          derated)
SLVT share                          6.0%                  5.1%
macros and clock entry              release 1.0's         release 1.0's (entry
                                                          0.162 um away)
==================================  ====================  ====================

Both equivalence proofs, scan shift through 16 chains and the four-state reset check pass.
The largest insertion delay is at a register of the new context entry, and its
late-derated value is 2 ps over the 350 ps target, against 14 ps under in release 1.1.

Run 18 was ``make signoff-1.2 THREADS=4 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record`` on that
build (49 minutes, the sign-off 48 of them), which recorded the candidate's figures in
``runs/signoff.csv`` under caribou_mtb_12::

    PASS  frozen       8 of 8 items passed
    PASS  slack        36 of 36 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed   (93.3% and 95% by the main bench alone; survivors 15 and 27, release 1.1's 16 and 28 renumbered)
    PASS  goals        20 of 20 items passed
    N/A   record       35 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS caribou_mtb_12: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

==================================  ====================  ====================
Sign-off figure                     Release 1.1 (run 16)  Candidate (run 18)
==================================  ====================  ====================
setup WNS at SS, functional         +28.3 ps              +34.2 ps
hold WNS at FF                      +6.0 ps               +7.0 ps
hold WNS at SS                      +20.4 ps              +21.9 ps
placed cells, cell area             83,804, 13,077 um2    84,398, 13,214 um2
power (workload)                    81.5 mW               82.4 mW
static IR drop                      0.38%                 0.38%
skew                                37.6 ps               28.5 ps
lines, branches covered             98.7%, 98.5%          99.5%, 99.3%
==================================  ====================  ====================

The hand-off views written from the candidate's layout failed their check against the
block on one figure of 24, so ``make signoff-1.2`` failed::

    model check: dig_tready setup at SS (dig_tready): +5.2 ps, not explained
    model check: 1 of 24 figures differ by more than 5 ps unexplained

The own checks of the layout had passed in run 17 and were not repeated.

Not run or open
---------------

* No design review of the candidate: the rules are being revised first.
* The hand-off model check fails on ``dig_tready`` setup at SS by 0.2 ps over its 5 ps
  tolerance (run 18), and the largest late-derated insertion delay is 352.0 ps.
* The specification and interface still describe release 1.1. The candidate's bound is
  not derived for a level-1 group or for short leaves.
* Core reset and a packer error clear the new registers through the same table clear as
  an abort, and only the abort was tried.
