Runs 30 and later: release 1.4, the 1.1 GHz speed grade
========================================================

Release 1.4 is release 1.3's design with the core clock at 909 ps. The RTL, the locked
testbench and every cycle stay as they are; the constraints, the synthesis and the clock
tree change. Release 1.3 stays the 1.0 GHz release and is rebuilt from the same tree.

Release 1.3 at 909 ps
---------------------

We timed release 1.3's routed database at 909 ps before changing anything. The database
was rebuilt from the tree with ``make release-1.3-gds`` and its final DEF is run 23's
(SHA-256 e73b54c7). The constraints were release 1.3's with clk at 909 ps and the scan
ports at 30% of it (272.7 ps), everything else as signed off. ``scripts/period_paths.tcl``
reads the database with the flow's extraction at both corners and writes the worst path of
each failing endpoint, and ``scripts/period_classes.py`` groups them by start and end unit.
The same was done at placement (``5_repair``, ideal clocks), where later trials are judged.
``make period-report`` writes both tables (``PERIOD_LAYOUT=build/rel13/layout/5_repair
PERIOD_SPEF=`` for the placed one); with release 1.4's constraints file the timing is the
same as with the scratch copy used first.

==================================  ================  ===================
Release 1.3 at 909 ps               placed            routed
==================================  ================  ===================
setup WNS at SS                     -61.7 ps          -74.6 ps
setup TNS at SS                     -7,200 ps         -19,285 ps
failing endpoints at SS             356               865
hold WNS at FF                      (not repaired)    +7.1 ps
setup WNS at FF, hold WNS at SS                       +213.7, +21.8 ps
==================================  ================  ===================

The failing paths of the routed layout by class. Logic is the median count of stages
other than buffers and inverters; cell, wire and skew are those of the class's worst path,
with skew as the capture's early arrival less the launch's late arrival plus the pessimism
removed; the Vt shares count the cells on every failing path of the class::

    class                     ends  worst  TNS     logic  cell  wire  skew  L/R/SL %  gated launch
    row_packer -> row_packer  198   -74.6  -4805   16     889   7     -37   39/14/47  166
    loop -> loop              594   -61.0  -13081  20     904   7     -16   23/5/72   107
    scheduler -> scheduler    59    -58.2  -1215   15     882   9     -12   45/17/38  4
    loop -> scheduler         11    -33.3  -153    13     836   12    -35   24/27/49  0
    scheduler -> loop         2     -13.1  -23     6      787   38    -16   24/40/36  0
    level_queue -> loop       1     -9.4   -9      6      749   71    -33   38/38/23  0

On the worst path of each of the three main classes, cell delay (clock-to-output
included) is about 99% of the data path and wire delay about 1%, and the clock costs 12 to
37 ps, 1.3 to 4.1% of the period, as skew with the derates. Only the single level queue
path has 9% of wire. Of the failing endpoints, 166 of the packer's 198 and 107 of the
loop's 594 launch behind a clock gate from synthesis.

At placement the same three main classes fail: the scheduler by 61.7 ps (10 endpoints),
the packer by 57.8 ps (45) and the loop by 57.1 ps (301, 79% of their cells SLVT).

No port or memory path fails. The row stream's inputs, which keep 459 ps inside the block,
are the closest, at +1.7 ps into ``u_row_packer.row_tready``. The rest at SS::

    row stream inputs      +1.7 ps    row_tready output      +205.9 ps
    dig_tready input     +233.3 ps    digest stream outputs  +132.0 ps
    memory reads          +56.6 ps    memory inputs           +91.3 ps

Causes and planned fixes
------------------------

Every class is logic depth, not wire. Wire delay is 7 to 15 ps on each worst path, and
the cell delay of 880 to 905 ps is what fills the period. Synthesis built release 1.3 for
1,000 ps and reported the clock met with 0 ps to spare by its own estimate of the layout;
it stops improving a path once that path meets the clock, so at 909 ps the loop, the
pick's fit test (``new0_fits``) and the packer's position compare (``pos_used``,
``words_left``, ``cfg_top_level``) are all about 60 to 75 ps short together.

=====================  ==================================================  =================
Class                  Planned fix                                         Predicted gain
=====================  ==================================================  =================
loop (half-layer,      synthesis against 909 ps at the tool's high         about 90 ps at the
20 stages)             effort; no RTL change (see below)                   worst path
scheduler (fit test)   the same                                            the same
packer (position       the same, and the tree fix below, since 166 of      the same, and
compare)               its 198 endpoints launch behind a synthesis gate    about 10 ps skew
Vt and sizing          left to synthesis and repair: the loop's failing    included above
                       paths are already 72% SLVT, and the SLVT share
                       is 7.3% of the cells against 28%
placement              none: wire is under 2% of each worst path           none
clock tree, gated      give the tree builder no BUFx2 and BUFx3            5 to 10 ps on
branches                                                                   gated launches
clock tree, memory     clock buffer of a bank at its tree point            fewer memory hold
leads                                                                      buffers
=====================  ==================================================  =================

The synthesis prediction came from its own estimate: a build against 909 ps at high effort
reported the clock met with 4 ps to spare (66,215 cells), against 0 ps at 1,000 ps, which
is about 95 ps gained at the worst path of its estimate.

An RTL change was weighed for the loop and not taken. Precomputing a + m one stage early
would turn the three-input addition of each half-layer into a two-input one (about one
full-adder stage). A chained block re-enters its slot at c + 40 with h' from the
finalization in stage 4 of round 10, so its first a + m would need an addition after the
finalization inside one stage, longer than the stage, or one more cycle per block, which
would take the widest-row shapes over 10.0 cycles per compression. Nothing in the timing
report needed it once the synthesis fix had been tried.

The gated branches of release 1.3 end in BUFx2 and BUFx3 because the tree builder pads
them. A gate hangs at 133 to 238 ps in the tree (mean 195 ps for the 72 gates with two
levels below them), and one or two levels of the smallest buffers bring its registers to
the others' arrival. The padding holds the latest sinks, slow edges and part of the skew,
and a launch behind it is up to 60 ps late against an ungated capture. Without those sizes
the builder hangs the gates lower. The memory leads were short because no tree point lay
within 50 um of banks 0 and 1: the lead buffer stood beside the bank, so its wire would
load the upper net. Release 1.4 puts that buffer beside the point's driver, so the upper
net takes one pin and the long wire is the bank's own, and points up to 150 um away may be
used. The lead is still chosen at FF and capped at 45 ps there.

Power at 1.1 GHz was predicted from run 23's 50.4 mW: the 18.0 mW that sign-off adds for
the memories is a fixed figure of the locked limits, leakage was 1.1 mW, and the other
31.3 mW scale with the clock to 34.4 mW. With some more leakage from faster cells that is
about 54 mW against the goal of 62.0 mW.

Trials
------

Each trial ran the whole flow (``make release-1.4-gds`` with another build folder and
settings) at four threads, with the router at eight. The figures are the flow's own on its
extraction, except where marked; the clock figures come from
``scripts/check_clock_tree.tcl`` at SS with the late derate and the hold buffers from
``scripts/hold_buffers.tcl``.

=====  ====================================  ===========  ============  ========  =========  ======  =========
Trial  Change                                Placed WNS   Routed WNS    Hold FF   Insertion  Hold    Memory
                                             (ps)         (ps)          (ps)      (ps)       buf.    data buf.
=====  ====================================  ===========  ============  ========  =========  ======  =========
1.3    release 1.3 at 909 ps                 -61.7        -74.6         +7.1      309.7      2,487   200
a      synthesis at 909 ps, medium effort    -61.3 (3)    (not routed)
b      synthesis at 909 ps, high effort      +12.1        +6.9          +7.6      317.4      2,991   180
c      b, no BUFx2 or BUFx3 in the tree      +12.1        +15.3         +6.9      307.5      2,787   524
d      c, skew bound 30 ps                   +12.1        +20.4         +6.6      313.3      3,089   284
e      c, memory buffer at its tree point    +12.1        +29.2         +6.5      309.5      2,456   32
f      d, memory buffer at its tree point    +12.1        +24.2         +7.3      314.1      2,437   111
=====  ====================================  ===========  ============  ========  =========  ======  =========

Trial a shows that the clock alone is not enough: at medium effort three scheduler
endpoints stay 61 ps short. At high effort (trial b) nothing fails at placement, and the
netlist is 66,215 cells against release 1.3's 66,328. Sign-off's timing checks on trial b
(``--only timing``, slack and electrical) passed at 909 ps, 36 of 36 slack items.

Taking BUFx2 and BUFx3 away (trial c) gained 8.4 ps of setup and 10 ps of insertion delay,
and cut the hold buffers by 204, but banks 0 to 2 of the block buffer got 0 to 7 ps of the
28 to 35 ps of lead they wanted, and their inputs took 524 hold buffers. With the memory
buffer at its tree point (trial e) the four banks got 37.1, 24.6, 25.0 and 20.6 ps, the
memory data hold buffers fell to 32 and the total to 2,456, fewer than release 1.3's 2,487
at 1.0 GHz. Bank 0 now takes its clock from the tap's own net, 126 um from the bank, and
its gate sees 43.4 ps of slew at SS. The tighter skew bound (trials d and f) gave no gain
that held once the memories were fixed and cost hold buffers, so it was dropped. Release
1.4 takes trial e.

The gated branches no longer hold the latest sink alone: in trial e the latest is
309.5 ps late-derated behind a gate (``u_scheduler.window_cycles[20]``) and the mean
264.3 ps, against 317.4 and 270.7 ps in trial b.

After the fixes, at 909 ps in trial e (the same DEF as release 1.4's build, 34a00e51),
nothing is under 29 ps::

    class                     ends  worst  TNS  logic  cell  wire  skew  L/R/SL %  gated launch
    row_packer -> row_packer  5     29.1   182  20     814   7     -10   25/7/68   5
    loop -> loop              17    31.4   616  19     796   6     -24   26/6/67   0

    row stream inputs     +61.1 ps    row_tready output      +198.7 ps
    dig_tready input     +155.0 ps    digest stream outputs  +170.1 ps
    memory reads          +82.9 ps    memory inputs           +92.6 ps

Design review
-------------

A reviewer who had not seen the work read the requirements and the changed plan and looked
for faults at limits and mode changes. The seven findings (A1 to A7) are in
``doc/design_review.rst`` with their answers; none needed a change to the design. The
review found the reset lengths sound at 909 ps: the stated 64 clk cycles are 58.2 ns, and
the APB side sees the core in reset, and a dropped START request reaches the core, with
13.7 ns to spare.

Release 1.4
-----------

Run 30 was ``make signoff THREADS=4 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record`` at 24ff698,
which builds release 1.0's database (its final DEF is again 34af14e0), lays out release 1.4
in ``build/rel14`` (final DEF 34a00e51, trial e's) and signs it off. Its figures were
committed as 8f99ca1::

    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  power        4 of 4 items passed
    PASS  goals        24 of 24 items passed
    N/A   record       35 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS caribou_mtb_14: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    slvt_share: 9.9% of 76913 cells (LVT 10344, RVT 58964, SLVT 7605), limit 28%
    same_floorplan: 8 macros compared, clock entry BUFx16f_ASAP7_75t_L at (131.544, 171.990) um, moved by 0.162 um
    model check: all 24 figures within 5 ps or explained

The own checks (the clock tree at the late derate in both modes, scan shift through 16
chains, the four-state reset check, the SLVT share), the hand-off views with their model
check, ``make scheduler-clear``, ``make clock-gate-check`` and the floorplan comparison
passed in the same target.

==================================  ======================  ======================
Figure                              Release 1.3 (run 23)    Release 1.4 (run 30)
==================================  ======================  ======================
clk period                          1,000 ps                909 ps
synthesized cells (sign-off)        66,328                  66,207
setup WNS at SS, functional         +37.7 ps                +38.6 ps
hold WNS at FF                      +6.8 ps                 +6.5 ps
hold WNS at SS                      +21.7 ps                +20.4 ps
placed cells, cell area             76,740, 12,487 um2      76,913, 12,606 um2
utilization (cells and macros)      55.0%                   55.6%
hold buffers                        2,487                   2,456
clock tree buffers (clk, pclk)      1,327, 68               1,370, 78
power (workload)                    50.4 mW                 54.8 mW
internal, switching, leakage        18.8, 12.5, 1.1 mW      21.4, 14.3, 1.1 mW
static IR drop                      0.33%                   0.42%
clock skew, port skew               49.3, 17.1 ps           42.1, 15.0 ps
insertion at SS, late derate        309.7 ps                309.5 ps
insertion at SS, midpoint           289.2 ps                288.1 ps
insertion at FF, late derate        189.0 ps                200.1 ps
SLVT share                          7.3%                    9.9%
lines, branches covered             99.4%, 99.1%            99.4%, 99.1%
==================================  ======================  ======================

Each fix against its prediction, in the flow's figures of the trials at 909 ps:

======================================  ========================  ===========================
Fix                                     Predicted                 Measured
======================================  ========================  ===========================
synthesis against 909 ps, high effort   about 90 ps at the worst  +73.8 ps placed (-61.7 to
                                        path                      +12.1), +81.5 ps routed
                                                                  (-74.6 to +6.9, trial b)
no BUFx2 or BUFx3 in the tree           5 to 10 ps on gated       +8.4 ps setup, -9.9 ps
                                        launches                  insertion, -204 hold
                                                                  buffers (trial c)
memory lead buffer at its tree point    fewer memory hold         memory data hold buffers
                                        buffers                   524 to 32, all 2,787 to
                                                                  2,456 (trial e)
======================================  ========================  ===========================

Trial e also gained 13.9 ps of setup over trial c, which no prediction gave and which was
not traced. The sign-off setup of release 1.4 at 909 ps (+38.6 ps) is slightly above
release 1.3's at 1,000 ps.

The three worst setup paths at SS and the worst hold path at FF (sign-off, functional)::

    +38.6 ps  u_compress_loop.s2_v[65] -> u_compress_loop.s3_v[237]
              launch 284.6 ps, capture 239.4 ps after the edge, 18.6 ps of pessimism removed;
              22 logic stages, five FAx1 and two XOR pairs of one half-layer, all but two SLVT,
              and a hold buffer (BUFx4, 42 ps) in front of the capture
    +38.9 ps  u_compress_loop.s4_v[85] -> u_compress_loop.s1_v[210]
              launch 281.6 ps, capture 236.5 ps; the half-layer of stage 4 into the re-entry
    +39.1 ps  u_row_packer.desc_level[0][0] -> u_row_packer.pos_height[7][4]
              launch 276.0 ps, capture 240.3 ps; the packer's position compare

    +6.5 ps   u_compress_loop.take_h_q[0] -> u_compress_loop.s3_m[10]  (hold, FF)
              launch 148.1 ps, capture 174.6 ps, 10 ps uncertainty, 25.5 ps of pessimism
              removed

The insertion delay of every clk sink at SS with the late derate is at most 309.5 ps
(``u_scheduler.window_cycles[20]``, on the falling edge of its clock; the rising edge
arrives at 297.9 ps), 288.1 ps at the midpoint and 200.1 ps at FF. The latest sink is still
behind a gate from synthesis, though now below a BUFx6f and a BUFx4 leaf at fanout 2::

    clock_entry10462          BUFx16f_L  fo 1   24.9     29.8
    clock_tap10461            BUFx24_SL  fo 6   42.0     71.8
    clkbuf_2_0__f             BUFx16f_L  fo 4   44.7    116.5
    clkbuf_leaf_4             BUFx12f_L  fo 9   44.7    161.2
    clockgate$_42/GCLK        ICGx2_L    fo 1   44.6    205.8
    clkbuf_0__018056_         BUFx6f_L   fo 5   34.9    240.7
    clkbuf_leaf_0__018056_    BUFx4_L    fo 2   57.1    297.8
    u_scheduler.window_cycles[20]/CLK                   297.9

Power by unit against release 1.3's (``make power-by-unit`` on run 30 and run 23):

=================================  ========  ========  ==================================
Unit                               1.3 mW    1.4 mW    Change
=================================  ========  ========  ==================================
compression loop                   17.334    20.045    +2.7, clock 1.1 times, more LVT
context file                       0.427     0.475
row packer                         0.969     1.086
block buffer logic                 0.096     0.101
block buffer banks                 2.699     2.899     +0.2, clock pins at 1.1 GHz
level queue logic                  0.016     0.013
level queue banks                  0.537     0.540
scheduler                          2.440     2.649
digest output                      0.043     0.051
APB registers and crossings        0.019     0.020
clock tree buffers                 5.239     5.888     +0.6, clock 1.1 times
clock gates                        0.340     0.377
hold buffers                       0.206     0.228
other repair buffers               2.046     2.428     +0.4
figures added by sign-off          18.000    18.000
total                              50.412    54.802    +4.4 (predicted about +3.6)
=================================  ========  ========  ==================================

Leakage stayed at 1.1 mW. The 31.3 mW that scale with the clock rose to 35.7 mW, 14% and
not 10%, most of it in the loop, whose netlist now holds more LVT and SLVT cells.

``make stress STRESS_SEED=1 STRESS_COUNT=300 STRESS_JOBS=3`` at 0.909 ns passed 300 of 300
batches (193 s) with the rate bound asserted on 96 gap-free batches and none under it, and
``make schedule-check`` at 0.909 ns gave 108 of 108 batches equal (both with the own
simulations' ``+period_ns`` taken from the design description, commit a56c256). The bench's
rate figures are release 1.3's, cycle for cycle.

The final layout of release 1.4 (``make layout-picture``, from run 30's GDS):

.. image:: ../doc/images/layout.png
   :width: 800
   :alt: Final layout of release 1.4

Release 1.3 from the new tree
-----------------------------

``make release-1.3-gds`` rebuilt release 1.3 from ``build/rel13/source``, the tree's copy,
with the constraints that now read ``core_period`` and the new synthesis and tree settings
unset, and its final DEF is run 23's (SHA-256 e73b54c7), first in the working checkout and
then in run 33, a fresh clone of 77974ac (``make release-1.3-gds THREADS=4``, 6 minutes).
Release 1.0's final DEF was rebuilt in run 30 with the same result as before (34af14e0).

Run 32, ``.ci/run`` in a clean clone of 77974ac with an empty HOME, passed all nine parts
in 15.3 minutes at low priority beside run 31, the first lane's mutants setting the time::

    PASS  bench        16 of 16 items passed, 340 s
    PASS  coverage     3 of 3 items passed, 370 s
    PASS  mutants      2 of 2 items passed, 913 s
    9 passed, 0 failed

Release run
-----------

Run 31 was ``make release THREADS=4 SIGNOFF_JOBS=10`` in a fresh clone of 77974ac that
stands beside the lock, 74 minutes with the build of release 1.0's and release 1.4's
databases. Its final DEF is run 30's (34a00e51), and the own checks, hand-off views, forced
clears, clock-gate checks and floorplan comparison passed in the same target::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rtl          7 of 7 items passed, 3772 s
    PASS  goals        24 of 24 items passed, 0 s
    PASS  record       37 of 37 items passed, 0 s
    SIGNOFF PASS caribou_mtb_14: 30 passed; not applicable: antenna, rebuilt, levels, faults

The mutants check printed the two survivors of sign-off's draw, 15 (a ``row_bit`` of the
scheduler's level state inverted) and 104 (the constant of ``table_clear`` in the logic of
``d2_write``). Mutant 27, which survived in releases 1.2 and 1.3, was proved to change no
output in runs 30 and 31 and replaced.

Not done or still open
----------------------

* The gated branches still end the clock distribution, and the builder still pads them,
  now with BUFx4 and larger cells. The latest sink is 309.5 ps against 309.7 ps before; the
  skew fell from 49.3 to 42.1 ps and the hold buffers from 2,487 to 2,456.
* The memories' typical-only model hides their slow-corner delay. Memory reads keep
  +82.9 ps and memory inputs +92.6 ps at SS in the flow's timing (review row A5).
* Trials c to f were judged on the flow's timing and the own checks. Only trial b and
  release 1.4 itself had sign-off's timing.
