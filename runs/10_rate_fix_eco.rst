Runs 11 to 13: the rate fix, carried into release 1.0's layout as a functional ECO
===================================================================================

Release 1.0 met 10.0 cycles per compression on the bench's workload but missed it on 7 of
the 16 widest-row shapes with a shorter group that run 07 lists, by up to 31 compressions
under the bound. Release 1.1 fixes the scheduler at the cause that run 07 found and brings
the change into release 1.0's routed database as a functional ECO. Run 11 is
``make signoff`` from a fresh clone of f2f9598, which then covered release 1.0 alone and
rebuilt it unchanged. Runs 12 and 13 are ``make signoff-1.1`` from fresh clones: release
1.0's database again, the patched synthesis, the ECO stage and the whole sign-off of the
result. Run 12 (commit 393a64f) failed on six APB inputs that the ECO had tied to logic
without a buffer, and run 13 (commit addfc5d) is the layout with that fixed.

Cause and fix
-------------

The four slot positions lose the quarter-leaf stagger that the loop fill gives them. Each
position carries its leaf chains and whatever filler falls to it, and in release 1.0 the
filler fell where it came: parents after every second leaf, a group row and its parent
every 2\ :sup:`L` leaves. With four positions and a period of 2, 4 or 8 leaves the same
positions took the filler in every period, the gaps between leaf starts drifted, two
chains ran together and the block buffer filled. A position whose chain ended then found
no leaf written and stood empty, and the first-chunk name rule kept freed chunks idle on
top (run 07).

The change (specification, sections Filler balance and Rate bound):

* the block buffer gives any free chunk to any message, without names,
* each slot position counts its filler compressions in the window, and a position behind
  the mean takes a prepared parent or a held row before its next long leaf,
* a group row of up to one chunk that reaches the head of the stream order in the window
  is held aside, up to two at a time, and gives its context entry back until a position
  claims one for it,
* while the loop fills, a group row goes early only if it ends before the next leaf is
  due, so the window opens with the fourth leaf.

The rate counters keep their definition, so every figure here is under release 1.0's.

Prediction and RTL
------------------

The scheduling model (``model/mtb_schedule.py``) was built first and calibrated against
release 1.0 and run 07's scratch variants, where it gives the RTL's CYCLES, COMPRESSIONS
and empty passes exactly (176 simulations). It predicted the filler-balance policy with
one held row (``share``, the first version of the change) at 0 empty passes and all 16
shapes meeting the bound, and then matched that RTL on 120 of 120 batches. The final RTL
holds two rows, which the model does not have. Against it the model's prediction of the
16 shapes is:

==================  ====================  ====================  ======  =====
Shape               Model, one held row   RTL, release 1.1      Empty   Same
==================  ====================  ====================  ======  =====
6:256 x 8           77,361 / 7,737        77,361 / 7,737        0 / 0   yes
6:248 x 7, 4:40     66,561 / 6,657        66,561 / 6,657        0 / 0   yes
6:255 x 7, 4:40     68,361 / 6,837        68,361 / 6,837        0 / 0   yes
6:256 x 7, 4:40     68,361 / 6,837        68,361 / 6,837        0 / 0   yes
6:256 x 7, 4:128    68,841 / 6,885        68,841 / 6,885        0 / 0   yes
6:256 x 7, 4:200    69,641 / 6,965        69,641 / 6,965        0 / 0   yes
6:250 x 7, 4:255    68,921 / 6,893        68,921 / 6,893        0 / 0   yes
6:256 x 7, 5:3      68,281 / 6,829        68,281 / 6,829        0 / 0   yes
6:256 x 7, 5:256    72,441 / 7,245        72,761 / 7,277        0 / 0   no
7:256 x 8           159,921 / 15,993      159,921 / 15,993      0 / 0   yes
7:256 x 7, 4:40     140,601 / 14,061      140,601 / 14,061      0 / 0   yes
7:256 x 7, 4:100    140,961 / 14,097      140,961 / 14,097      0 / 0   yes
7:256 x 7, 5:9      140,681 / 14,069      140,601 / 14,061      0 / 0   no
7:256 x 7, 6:64     143,241 / 14,325      143,201 / 14,321      0 / 0   no
8:256 x 8           324,961 / 32,497      324,961 / 32,497      0 / 0   yes
8:256 x 7, 4:40     285,321 / 28,533      285,321 / 28,533      0 / 0   yes
==================  ====================  ====================  ======  =====

Each cell is CYCLES / COMPRESSIONS. The three that differ have a group at level 1, where
a second row of the same group can now wait; all stay without an empty pass.

Rate before and after
---------------------

RTL simulations with the testbench (seed 1). The figure is CYCLES over COMPRESSIONS, the
margin is COMPRESSIONS less 4 floor(CYCLES / 40).

==================  ==========  ======  ==========  ======
Shape               1.0 figure  margin  1.1 figure  margin
==================  ==========  ======  ==========  ======
6:256 x 8           9.99883     +1      9.99884     +1
6:248 x 7, 4:40     9.99924     +3      9.99865     +1
6:255 x 7, 4:40     9.99926     +1      9.99868     +1
6:256 x 7, 4:40     9.99926     +1      9.99868     +1
6:256 x 7, 4:128    10.04159    -28     9.99869     +1
6:256 x 7, 4:200    10.02653    -18     9.99871     +1
6:250 x 7, 4:255    10.04591    -31     9.99869     +1
6:256 x 7, 5:3      10.00741    -2      9.99868     +1
6:256 x 7, 5:256    9.99986     +1      9.99876     +1
7:256 x 8           9.99944     +1      9.99944     +1
7:256 x 7, 4:40     9.99936     +1      9.99936     +1
7:256 x 7, 4:100    10.01669    -23     9.99936     +1
7:256 x 7, 5:9      9.99936     +1      9.99936     +1
7:256 x 7, 6:64     10.00216    -2      9.99937     +1
8:256 x 8           9.99972     +1      9.99972     +1
8:256 x 7, 4:40     10.00004    0       9.99968     +1
==================  ==========  ======  ==========  ======

Release 1.0 meets 10.0 on 9 of the 16 and the plain bound on 10. Release 1.1 meets both
on all 16 with no empty pass in the window. The bench's workload stays at 9.999 (68,361
cycles, 6,837 compressions) and the one-block run at 9.981.

The deduction of the interface's bound was checked on 136 more batches that meet its
conditions: run 07's extension sets (48), 48 random one-group batches, 24 random batches
with two or three groups, eight long-row batches, the review's 104-block case and seven
probes of the spare. They ran with the first form of the deduction (one held row counted
in the spare, D_g over short rows only), which release 1.1 met on 135 and release 1.0 on
122. The miss (six matrices of 256 columns and one of 176 at LOG2_HEIGHT 8, a group of
256 at 6, 3 under) and the second review (rows W1 to W3) led to the final form, which
only lowers the bound. The review's three cases and the shape runs were run again with
it and pass. Without any deduction release 1.1 still misses on the long-row batches, by
up to 130 compressions, and on a few with two or more groups.
The stress run
(``make functional-eco-stress STRESS_COUNT=300 STRESS_JOBS=4``, 146 s) passed 300 of 300
batches with every digest checked and no hang. 10 of its batches meet the bound's
conditions and all meet it. Of its 96 gap-free batches 20 are over 10.0 (release 1.0: 23),
all with leaves of one chunk or less, which the bound does not cover. The worst,
10.096 (seed 201, leaves of one chunk and seven groups), is unchanged.

The ECO
-------

``make functional-eco`` synthesized the patched copy (74,608 cells, 16,166 registers,
against 75,035 and 16,205), proved it equal to the patched RTL, and ran the ECO stage on
release 1.0's final database. It closed in its first round: the ECO's netlist is proven
equal to the patched synthesis register by register, with scan held off. From the stage's
log::

    functional_eco: edits clock 0 rename 0 gate 6954 port 0 register 53 remove 92 pin 2042
    functional_eco: 6615 cells swept
    functional_eco: port apb_pwdata[0]: 1 loads moved behind eco_port_buffer_1
    functional_eco: cells added 7108, removed 6707, resized 36, moved 3
    functional_eco: nets rerouted 11522, repair rounds 1
    functional_eco: router violations 0 after routing, 0 in the filled layout
    functional_eco: setup WNS 10.4 ps at ss, hold WNS 6.1 ps at ff

Five more APB inputs had new loads moved behind their existing buffers.

53 new registers went onto the clock leaves and chains of their nearest neighbours on the
same clock (chains 3 to 6), 92 were removed (the block buffer's chunk names and the
release's held-row and pass registers), and four clock leaf buffers whose every sink was a
removed register went with them. The change is large for an ECO, about 8% of the cells,
because synthesis of the patched scheduler restructured logic that the patch did not
touch, and little of the database's structure could be reused.

Run 12: sign-off of commit 393a64f
----------------------------------

``make signoff-1.1 THREADS=4`` in a fresh clone rebuilt release 1.0 (its final DEF equal to
run 10's), synthesized the patched copy, ran the ECO stage, which again closed in one round
with the figures above, and ran the whole sign-off of release 1.1 (71 minutes for the
sign-off itself)::

    PASS  frozen       10 of 10 items passed
    FAIL  electrical   12 of 13 items passed
            fail port_buffers: 6 ports meet logic with no buffer or pad between: apb_paddr[4], apb_paddr[5], apb_psel, apb_pwdata[0], apb_pwdata[1] and 1 more
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed   (survivors 16, 28 and 105)
    OPEN  goals        3 of 19 items passed  (the 16 shape goals: this run measured no figure)
    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for caribou_mtb_eco: run once with --record, and commit it
    SIGNOFF FAIL caribou_mtb_eco (not signed off): 27 passed; failed: electrical, record; open: goals

Release 1.0 keeps a buffer beside the pin between every input and logic (``flow/eco.tcl``),
and the ECO stage had tied new scheduler gates to six APB input nets directly. The stage
now moves such loads behind the port's buffer, or a new one (one was needed), before it
places the new cells. The record had no row for the new configuration, so run 13 records
its figures.

Run 13: sign-off of commit addfc5d, release 1.1
-----------------------------------------------

The first try of ``make signoff-1.1 THREADS=4`` in a fresh clone of addfc5d built release
1.0 and the ECO from an empty build folder and was stopped in its sign-off, so that the
figures could be recorded; ``make signoff-1.1 THREADS=4 SIGNOFF_FLAGS=--record`` then ran
in the same clone on that build (67 minutes). The ECO's figures were those above. From the
sign-off report::

    PASS  frozen       10 of 10 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed   (survivors 16, 28 and 105; by the design's own bench 90% and 85%)
    OPEN  goals        3 of 19 items passed  (the 16 shape goals, pending on the tool)
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN caribou_mtb_eco (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record

and from make's own checks and hand-off views on the same layout::

    check_clock_tree: ss: 16174 sinks, insertion mean 292.9 ps, largest 312.3 ps (late derate 335.7 ps)
    check_clock_tree: ff: 16174 sinks, insertion mean 169.1 ps, largest 186.0 ps (late derate 200.7 ps)
    slvt_share: 6.0% of 83804 cells (LVT 7136, RVT 71664, SLVT 5004), limit 28%
    scan shift passed on 16 chains
    checked 1161 clk edges and 113 pclk edges, 0 unknown samples
    model check: all 24 figures within 5 ps or explained

Both equivalence proofs passed again. Release 1.0 against release 1.1, sign-off figures
of runs 11 and 13:

==================================  ====================  ====================
Figure                              Release 1.0 (run 11)  Release 1.1 (run 13)
==================================  ====================  ====================
setup WNS at SS, functional         +37.6 ps              +28.3 ps
hold WNS at FF                      +9.3 ps               +6.0 ps
hold WNS at SS                      +26.1 ps              +20.4 ps
synthesized cells, registers        75,027, 16,205        74,600, 16,166
placed cells, cell area             83,403, 13,046 um2    83,804, 13,077 um2
utilization of the core             56.6%                 56.7%
power (workload)                    81.6 mW               81.5 mW
static IR drop                      0.38%                 0.38%
insertion delay at SS, largest      312.3 ps              312.3 ps
skew at the port registers          11.9 ps               15.4 ps
SLVT share                          5.4%                  6.0%
mutants caught (all, control)       93.3%, 95%            93.3%, 95%
lines, branches covered             97.7%, 97.5%          98.7%, 98.5%
16 widest-row shapes at <= 10.0     9                     16
==================================  ====================  ====================

Memory paths, power and IR drop rest on the memories' typical-only views and are
estimates.


Runs 14 to 16: release 1.1 signed off
-------------------------------------

The pending row of run 13 was wrong: the sign-off command takes FIGURE lines from every
run of the main bench, not only from a run named after the workload. Release 1.1's main
bench is the patched copy's, so its twelve runs can carry the shapes. Each shape now runs
after one of release 1.0's tests in the same run (``eco/rate_fix_bench.json``), and the
pending row is gone. ``+plain_bound`` now acts on the shapes alone.

Run 14 was ``make signoff-1.1 THREADS=4 SIGNOFF_JOBS=8`` in a fresh clone of 1daf511. The
build (11 minutes) gave final DEFs of release 1.0 and of the ECO equal to run 13's. Its
first call also asked for ``--record`` and ended at once in SIGNOFF ERROR, because a
release run cannot record. Called again with ``--release`` (62 minutes) it failed on the
record alone: the 16 shape figures were new to ``runs/signoff.csv``. It also showed that
at the release bars, which count the main bench alone, the held-row set-aside stuck at 0
survives, since only the review's case W2 of the extra bench caught it::

    PASS  mutants      2 of 2 items passed
            note: survivor 14 (all): mtb_scheduler.v:749: u_scheduler.row_set_aside stuck at 0
    FAIL  record       16 of 17 items passed
            fail listed: 16 figures are not in runs/signoff.csv (--record writes them)
    SIGNOFF FAIL caribou_mtb_eco (not signed off): 29 passed; failed: record

W2 now ends the mixed run, with its figure named by ``+shape_name=w2``. Run 15 was the
sign-off's bench alone with ``--record`` on that bench, which wrote the 17 figures into
``runs/signoff.csv`` (commit 81c9735). Run 16 was ``make signoff-1.1 THREADS=4
SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--release`` in a fresh clone of 81c9735 (69 minutes for
everything, the sign-off 57 of them, on 15 cores shared with other work). The ECO's final
DEF again equals run 13's::

    PASS  bench        16 of 16 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed   (93.3% and 95%; survivors 16, 28 and 105)
    PASS  goals        19 of 19 items passed
    PASS  record       34 of 34 items passed
    SIGNOFF PASS caribou_mtb_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Make's own checks, both equivalence proofs and the hand-off views passed on the same
layout with the figures of run 13. The gate-level runs of the twelve, now about 3,700 us
of simulated time against run 13's 1,300, took 20 minutes at 6 cores alone (run of
``--only gatesim``) and 45 minutes inside run 16, well within their time-outs, so no
``patience`` was set.

What was not run or failed
--------------------------

* Until run 16 the shape goals stood in ``signoff/pending`` with a reason that started
  with 'tool:'. The reason was not true (see runs 14 to 16).
* The review's batches other than W2 stay an extra bench, which the release bars do not
  count.
* D_g is an allowance taken from measured stalls, not derived, and the long-row class is
  reached by the policy rather than the memories: a modelled policy that shares long rows
  out (not built) does better there.
* The ECO's first change detection compares the two netlists by random signatures, so the
  equivalence proof of the final netlist closes the loop (one round here).
