Runs 34 and later: release 1.5, spare cells and timing models of both modes
=============================================================================

Release 1.5 is release 1.4 with clusters of spare cells for metal-only changes and with
Liberty for scan shift beside the functional models. The RTL, the locked testbench, the
cycles, the constraints and clk at 909 ps, the outline, pins, macros, power grid and clock
entry are release 1.4's. The spare stage (``flow/spares.tcl``) runs after the first
placement, and every other flow setting is release 1.4's (``flow/release_1_5.mk``).

Spare plan and trials
---------------------

Each trial ran the flow from synthesis to the GDS in a build folder of its own
(``make release-1.5-gds REL15_DIR=...``), with the flow's own timing at the end. The
first layout also had a partial sign-off (run 34: structure, placement, equiv,
electrical, slack and clocks, all passed, setup +27.1 ps at SS, hold +5.3 ps at FF).

=====  ===========================================  ========  =====  ========  ==========  ===========  ========
Trial  Spare plan                                   Clusters  Cells  um2       Placed WNS  Routed WNS   Hold FF
=====  ===========================================  ========  =====  ========  ==========  ===========  ========
a      20 um grid only                              60        960    107.6     -17.5       +19.5        +5.5
b      a, and a cluster beside the grid for each    68        1,088  121.9     -23.2       +24.0        +6.8
       register with none within 30 um
c      b with four clusters within 30 um of each    120       1,961  230.1     -10.7       +25.1        +5.8
       register, and pclk flops
d      18 um grid, four within 27 um, tie levels    142       2,314  270.0     -76.9       +24.7        +5.5
       from the SS library (release 1.5)
=====  ===========================================  ========  =====  ========  ==========  ===========  ========

Release 1.4's flow gave +12.1 ps placed, +29.2 ps routed and +6.5 ps at FF on the same
netlist. Trial a's spare report showed registers up to 82 um from any cluster, in the
digest output strip east of the level queues and in the west macro channel, because the
grid keeps 10 um from every macro. Trial b adds clusters beside the grid for those, but a
change needs several clusters, and on trial b 4,244 registers had fewer than four within
30 um. The first example study (below) also needed a pclk register for a sticky bit, and
a metal-only change cannot move a clock pin to another tree, so trial c adds a pclk spare
flop to every cluster within 30 um of a pclk register. Trial d answers review rows B6
and B7. The placed WNS of trial d is on ``scan_en`` to the SE pins of the scheduler's
registers, after repair buffered a ``scan_en`` net that carries 184 more scan flops with
an INVx1 at 201 ps of slew. The setup repair after the clock tree clears it (+5.4 ps),
and the routed figure is release 1.4's less 4.5 ps.

The spare report (``make spare-report``) of release 1.5's final layout, excerpt::

    type     spares  mean um   p95 um   max um  farthest register (at x, y um)
    nand2       284      8.4     15.1     64.6  u_row_packer.fifo_data\[1\]\[4\]$_DFFE_PP_ (8.0, 33.3)
    flop        142      8.7     15.4     65.8  u_row_packer.fifo_data\[1\]\[4\]$_DFFE_PP_ (8.0, 33.3)
    pflop        42      6.9     13.0     16.5  u_cdc.u_sync_done.meta$_SDFF_PP0_ (150.4, 134.3)
    unit               registers  4th um mean  4th um max  under 4   none
    u_compress_loop         5951         20.6        27.1        0      0
    u_row_packer            3259         21.2        70.0      297    252
    u_scheduler             3821         20.1        27.3        0      0
    standard-cell area 12895.1 um2 (without taps, fillers, decaps and macros), core area 44231.6 um2
    spares with their ties: 2.09% of the standard-cell area, 0.61% of the core area
    spare_report: 142 clusters, 2314 cells (2030 spares, 284 ties), 270.0 um2 (2.09% of cell area),
    all inputs tied and all outputs unused but the flops' clock and scan pins, which are on the tree
    and the chains

Every other unit has four clusters within 30 um of every register. The 297 row packer
registers under four stand in the west macro channel (review row B8). The floorplan check
gives 53.01% at the floorplan and 53.62% with the spares, against 54%. On release 1.4's
final layout the report fails, as it must::

    spare report of build/rel14/layout/final.def
    spare_report: FAILED, build/rel14/layout/final.def has no spare cells (no instance named spare_*)

It was also seen to fail on hand-made layouts with a cluster without ties, an input on a
signal net, a buffer output with loads, a flop's scan enable on a tie, an input on another
cluster's tie and a flop clock on a tie, and on a copy of release 1.5's DEF with one spare
flop's QN also driving a register's D.

Equivalence with spares
-----------------------

The placed proof pairs registers one to one with ``scan_en`` held at 0. On trial a it
stopped, INCONCLUSIVE (unmatched-registers), on the 60 spare flops, which only the next
scan input sees. The checker's option for registers that nothing shows needs free
registers and a reset that decides every register; with the design's synchronous resets
through logic it rejected the job (candidate-lacks-reset, 16,456 of 17,143 storage
cells). The export for the placed proof therefore leaves the spares out and joins each
spare flop's scan input to the next (``EQUIV_SPARES=1``, ``tools/README.rst``), and the
spare report holds that no spare drives anything but a chain. Sign-off's own equivalence
check read the final netlist with its spares and passed (6 of 6).

Design review and the example change
------------------------------------

A fresh review of the plan gave rows B1 to B9 (``doc/design_review.rst``). Three were
serious: the starting utilization was derived from release 1.0's cell area, the example's
counter kept toggling bit 0, and its sticky bit was read over APB from a clk flop. The
plan now derives the utilization from release 1.5's netlist, the example moves bit 0's
next-state pin too and captures the sticky into a pclk spare flop, and the tie levels,
the grid and the fill-in reach changed as described above.

The example change (saturating CYCLES with a sticky bit, specification, section Example
change) was mapped gate by gate onto release 1.4's routed netlist and trial d's clusters.
It takes 31 gates and 2 flops in the scheduler, 3 gates and a pclk flop in the crossing
unit and 3 gates in the APB block. A cycle model of the edited gate netlist on both
clocks, written for this study on extracts of the netlist and not kept in the
repository, gave:

* from 0xFFFFFFFD with a leaf every cycle, FE, FF, FF, FF, FF, FF, and ``last_leaf``,
  ``perf`` and ``cycles_p`` at FFFFFFFF with STATUS bit 16 set; without bit 0's pin moved,
  FE, FF, FE, FF, the review's case B2;
* after START 0, 1, 2, 3, 4, the first cycle after the clear included;
* bit 16 clear when the count saturates after the last leaf or when a leaf lands on
  2^32 - 1 exactly, set when a leaf is taken while the count is held, kept through a core
  reset and cleared by the pclk reset;
* with the core reset alone while done and bit 16 set, 18 STATUS reads across the reset
  with the clk sticky forced to random values, all 1 (review case B4);
* three seeds of 20,000 random clk cycles matched the model on every edge.

On release 1.5's layout the carry chain from ``window_cycles[0]`` keeps 145.1 ps of setup
at SS (``make period-report PERIOD_LAYOUT=build/rel15/layout/final PERIOD_SLACK=400``,
worst endpoint ``last_leaf_cycles[31]``). The AO22 that holds the carry adds about 50 ps
from the nearest cluster, 4 um away, and about 125 ps from 30 um. Timing, routing and the
equivalence proof of the change were not run.

Release 1.5
-----------

Run 35 laid out release 1.5 in ``build/rel15`` with the flow files of ca2d03c (final DEF
SHA-256 68628bff, the same as trial d's) and signed it off with ``make signoff THREADS=4
SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record``: SIGNOFF PASS caribou_mtb_15, 29 passed, goals 24
of 24, 35 figures recorded (f49674d), in about 60 minutes after the build. The own checks
(clock tree, SLVT share, scan shift through 16 chains, four-state reset), the hand-off
views of both modes with their model checks, the forced clears, the clock-gate checks,
the spare report and the floorplan comparison passed::

    SIGNOFF PASS caribou_mtb_15: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    check_clock_tree: ss: 16654 sinks judged with the late derate, late derate largest 307.0 ps at
      u_compress_loop.ir_v[484]$_DFF_P_/CLK (clk v), midpoint largest 286.1 ps ...
    slvt_share: 10.2% of 78889 cells (LVT 10292, RVT 60518, SLVT 8079), limit 28%
    scan shift passed on 16 chains
    model check: all 24 figures within 5 ps or explained
    model check: all 156 figures within 5 ps or explained
    same_floorplan: 8 macros compared, clock entry BUFx16f_ASAP7_75t_L at (131.328, 171.990) um

==============================  ================  ================
Figure                          release 1.4       release 1.5
                                (run 30)          (run 35)
==============================  ================  ================
setup at SS, 909 ps             +38.6 ps          +34.5 ps
hold at FF, at SS               +6.5, +20.4 ps    +5.4, +19.1 ps
insertion at SS, late derate    309.5 ps          307.0 ps
insertion midpoint, at FF       288.1, 200.1 ps   286.1, 190.4 ps
clock skew, port skew           42.1, 15.0 ps     39.3, 16.1 ps
hold buffers (area)             2,456 (195 um2)   2,449 (209 um2)
SLVT share                      9.9%              10.2%
placed cells, cell area         76,913, 12,606    78,889, 12,895
utilization final               55.6%             56.3%
power at the workload           54.8 mW           55.1 mW
spares' power, leakage          none              0.194 mW, 0.2 uW
static IR drop                  0.42%             0.36%
==============================  ================  ================

The spares draw 0.194 mW, all of it internal power at the clock pins of the 184 spare
flops. Their leakage is 0.2 uW at sign-off's typical corner, about 2 uW at SS and 100 C
by the review's estimate. By unit (``make power-by-unit``) the loop draws 20.2 mW, the
clock tree buffers 5.8 mW and the memories 21.4 mW with the limits' fixed 18.0 mW. The
hold buffers by class (``make release-1.5-hold-report``, release 1.4's in brackets) are
1,453 on input ports (1,386), 691 on scan shift (745), 265 on registers (281) and 35 on
memory data (32).

The three worst setup paths at SS are in the loop, as in release 1.4::

    0.0345 s1_v[225] -> s2_v[235]   launch leaf clkbuf_leaf_212, capture leaf clkbuf_leaf_294
    0.0357 s2_v[228] -> s3_v[225]
    0.0358 s1_m[163] -> s2_v[216]
     41   24.2090    0.0379    0.0422    0.2656 ^ clkbuf_leaf_212_clock_tree_root10487/Y (BUFx10_ASAP7_75t_L)
                    0.0159    0.0001    1.0775 v u_compress_loop.s2_v[235]$_DFF_P_/D (SDFHx2_ASAP7_75t_SL)
     43   20.9385    0.0344    0.0364    1.1441 ^ clkbuf_leaf_294_clock_tree_root10487/Y (BUFx10_ASAP7_75t_L)
                              0.0094    1.1253   clock reconvergence pessimism
                                        0.0345   slack (MET)

The worst hold path at FF is a scan hop within one leaf::

    Startpoint: u_scheduler.ctx_free[1]$_SDFFE_PP1P_
    Endpoint: u_scheduler.d2_leaf$_DFF_P_
     40   22.4949    0.0193    0.0192    0.1402 ^ clkbuf_leaf_171_clock_tree_root10487/Y (BUFx10_ASAP7_75t_L)
                    0.0113    0.0002    0.1667 v u_scheduler.d2_leaf$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)
                              0.0087    0.1612   library hold time
                                        0.0054   slack (MET)

The worst setup path launches and captures on leaves that part two levels below the tap,
which leaves 9.4 ps of reconvergence credit, as the finding below describes for release
1.4. Setup lost 4.1 ps against release 1.4, and the flow's own timing lost 4.5 ps (trial
d against release 1.4's build); the worst paths are the loop's in both. The routed layout
(``make period-report``) keeps 145.1 ps on the carry chain of ``window_cycles`` that the
example change touches.

The hand-off views of both modes passed their checks. The functional model check's
largest difference is the explained setup of ``row_tvalid`` at SS, 6.7 ps pessimistic
(3.9 ps in release 1.4), inside its range of 0 to 8 ps. The shift check compared 156
figures, every ``scan_in`` and ``scan_out`` bit and ``scan_en`` on clk, the largest 2.7 ps;
its arcs of ``scan_en`` on pclk have no block figure and are not compared.

Run 37, ``make release THREADS=4 SIGNOFF_JOBS=10`` in a fresh clone of f49674d standing
beside the lock, gave SIGNOFF PASS caribou_mtb_15 with the release bars, 30 passed with
the lock among them, goals 24 of 24 and record 37 of 37, with run 35's final DEF
(68628bff) and release 1.0's (34af14e0), in 58 minutes with the build of both databases.
The own checks, the hand-off views of both modes, the forced clears, the clock-gate
checks, the spare report and the floorplan comparison passed there too. Run 38, ``make
ci`` through ``.ci/run`` in a clean clone of f49674d with an empty HOME, passed all ten
parts in 14.5 minutes, beside run 37 at low priority.

Finding from release 1.4's review: the loop's clock leaves
----------------------------------------------------------

Release 1.4's worst setup path at SS in sign-off (+38.6 ps, ``u_compress_loop.s2_v`` to
``s3_v``) carries a 42 ps hold buffer at its capture, and its capture clock arrives 45 ps
before its launch. We timed release 1.4's routed database in the layout tool, one corner
a session, and read the tree with odb. The tree is not skewed against the loop. Early
against early, the capture clock comes 2.5 ps before the launch on ``s3_v[237]`` and 0.5 ps
after it on ``s3_v[239]``. The 45 ps is the 5% derate on the clock path that launch and
capture do not share: they part at the first level below the tap, so only 18.4 ps comes
back as reconvergence credit::

    23   14.4   42.1   46.5  281.2 ^ clkbuf_leaf_147_clock_tree_root10461/Y (BUFx5_ASAP7_75t_L)
     1    0.7   11.9   33.6 1084.7 ^ hold16368/Y (BUFx2_ASAP7_75t_R)
    23   11.5   34.9   35.8 1149.1 ^ clkbuf_leaf_115_clock_tree_root10461/Y (BUFx5_ASAP7_75t_L)
                       18.4 1138.5   clock reconvergence pessimism

The cause is in the leaf clustering. The builder forms leaves of about 21 sinks by
location, and the loop is placed as bands, one stage after another across each lane
(lane 0 of the v state: s1 at y 22, s2 at 33, s3 at 43, s4 at 18 um). Bit i of one stage
lies 17 to 35 um from bit i of the next, and the G function feeds each bit from other
words, so the worst pairs lie a median 41 um apart. The stage registers hang from five of
the tap's six branches, which overlap in the loop region, so even flops 8 um apart meet
only one level below the tap. Over the 5,165 stage-to-stage endpoints, the derate left
after reconvergence credit is -0.3 ps where launch and capture share a leaf (565 paths)
and -27 to -33 ps where they part at or next to the tap (2,588 paths), and setup slack
follows it (correlation 0.50), not the nominal skew (about 0). None of the 50 worst
setup paths shares a leaf.

=========  ===========  ===================  ===========  =====================  =============
Pair       Same leaf    Net of derate and    Worst setup  Worst setup on a       Hold-buffered
                        credit, mean (ps)    (ps)         common leaf, estimate
=========  ===========  ===================  ===========  =====================  =============
ir to s1   0 of 1030    -34.7                +40.5        +78.9                  43
s1 to s2   213 of 1034  -18.2                +33.9        +63.0                  36
s2 to s3   197 of 1034  -18.9                +31.4        +54.8                  44
s3 to s4   2 of 1034    -27.9                +38.0        +67.9                  1
s4 to s1   153 of 1033  -19.0                +32.2        +56.3                  44
=========  ===========  ===================  ===========  =====================  =============

The hold buffer does not protect this launch. It protects a short path from another s2
register through one XNOR, and neither endpoint needed it for the 5 ps margin: replaying
the global-route repair of the database in memory gave the same 732 hold buffers, and
``s3_v[239]`` met hold at FF by 16.7 ps before it was padded, which cost 32 ps of setup
(53.0 to 20.6 ps). Every one of the 93 loop D pins that this repair buffered already met
hold by 8.8 ps or more. Taking the buffer delays out would leave 3 of the 168 buffered hold
paths under the margin (an estimate, without the change in load).

A later job could gain, by estimate: about +23 ps on the worst loop path with each stage
pair on common leaves, which cannot be built exactly because one bit draws on several
words; about +20 ps with a loop subtree whose branches part no more than two levels above
the leaves; and each padded path's buffer delay (up to 33 to 42 ps) with a hold repair
that leaves endpoints alone that already meet the margin. None of these moves the design
past its present worst path in the row packer (+29.1 ps in this timer). The risks are
longer leaf wires across the stage bands, the 50 ps skew bound, the shift hold paths (313
hold buffers reach loop scan inputs) and the ir registers behind 70 synthesis clock
gates. The tree-stage hold repair was not replayed, and no tree was rebuilt.

Release 1.4 rebuilt
-------------------

Run 36 rebuilt release 1.4 from a fresh clone of ca2d03c (``make release-1.4-gds``), with
the spare stage, the new proof export and the shift constraints' guard in the tree, and its
final DEF is run 30's (SHA-256 34a00e51).

Not run
-------

* Timing, routing and the equivalence proof of the example change.
* A sign-off of trials b to d; they were judged on the flow's timing, the spare report and
  the own checks.
* The loop tree changes above.
