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
