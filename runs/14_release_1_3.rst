Runs 21 and later: release 1.3
==============================

Release 1.3 recovers power on release 1.2 and brings the clock insertion delay under
350 ps with the late derate, with the function unchanged. It starts with the sources:
from commit 4c361b9 the tree holds the newest release, and the older releases are rebuilt
from it.

Sources in the tree
-------------------

Until release 1.2 the tree held release 1.0, and make applied ``eco/rate_fix.patch`` and
``eco/spread_pool.patch`` to copies at build time, so release 1.2's RTL could only be read
after a build. Commit 4c361b9 applied both patches to ``rtl/``, ``tb/`` and ``tests/``, put
release 1.2's bench runs into ``design.json`` and keeps release 1.0's in
``eco/release_1_0_bench.json``. ``flow/releases.mk`` rebuilds an older release in a copy
of the tree with the later patches taken back, newest first: release 1.1 in
``build/eco/source`` and release 1.0 in ``build/rel10/source``. The testbench of the tree
is byte for byte the locked one, and the lock check passes in all three configurations.

Two checks show that nothing changed. ``eco/release_sources.sha256`` lists the 74 files of
releases 1.0 and 1.1 as they were released (written from the tree of 8074adf and that tree
with ``eco/rate_fix.patch``), and ``make release-sources`` holds the rebuilt copies to it
(0 faults; with the two copies swapped it reports 12 faults). Run 21 rebuilt the final
DEFs in a fresh clone of 4c361b9 (``make functional-eco-gds release-1.2-gds THREADS=4``,
13 minutes with both side by side) and compared them by SHA-256 with the DEFs kept from the
earlier runs:

==========  ===============================================  ==================  ======
Release     Reference DEF                                    SHA-256 (first 16)  Equal
==========  ===============================================  ==================  ======
1.0         run 20's build of release 1.0 (equal to run 11)  34af14e0ba8b5865    yes
1.1         the build of release 1.1 kept since run 13       4fe93c0a8b2bbbb4    yes
            (equal to run 16's)
1.2         run 20                                           871236444c7da78e    yes
==========  ===============================================  ==================  ======

Run 26 rebuilt the three from the final tree of release 1.3, in a fresh clone of eb74505 on
a new machine of the same kind (``make release-1.2-gds functional-eco-gds gds
THREADS=4``), and the SHA-256 of each final DEF was again the one in the table. A build of
releases 1.0 and 1.1 in the working checkout of the same tree gave the same two.

Synthesis gives the same netlist from a copy of the RTL at another path (tried on release
1.0 and release 1.2 before the move), so the folder of a copy does not matter.

CI now runs the sign-off command's lock, design, bench, coverage and mutants on the tree
(release 1.2), release 1.0's flow with its proofs and early sign-off, the rate bound, the
checksums and the lock and design checks of the two older configurations. Run 22, a clean
clone of 8373f3c with an empty HOME: 7 of 7 parts passed in 18 minutes, the mutants of the
first lane setting the time. A first try of 4c361b9 failed the two older configurations'
part, because a sign-off run of the lock alone fails where no lock is found ("a run that
judges nothing fails"). They now run lock and design.

Where release 1.2's power goes
------------------------------

Sign-off's power check of run 19 (the workload run, TT, extracted)::

    power_mw 82.408
    internal 46.970  switching 16.331  leakage 1.106  (mW, Liberty only)
    clock 7.163  sequential 22.173  combinational 12.362  macro 40.709  pad 0

The macro figure holds 22.7 mW from the memories' Liberty and 18.0 mW that sign-off adds
from the locked limits (2.0 mW for each 256x128 bank and 2.5 mW for each 64x256 bank).
The design cannot change the 18.0 mW, so a 25% cut of the total is a 32% cut of the other
64.4 mW. ``scripts/power_by_unit.py`` sums sign-off's instance table of run 19 by unit:

=================================  ======  ========  =========  =======  ========  ======
Unit                               Cells   Internal  Switching  Leakage  Total mW  Share
=================================  ======  ========  =========  =======  ========  ======
compression loop                   22330   12.666    6.396      0.031    19.094    23.2%
context file                       8769    0.298     0.217      0.002    0.517     0.6%
row packer                         16939   4.029     0.370      0.010    4.408     5.3%
block buffer logic                 416     0.093     0.019      0.000    0.112     0.1%
block buffer banks (4 x 256x128)   4       10.786    0.129      0.516    11.431    13.9%
level queue logic                  1130    0.009     0.094      0.001    0.103     0.1%
level queue banks (4 x 64x256)     4       10.760    0.002      0.516    11.278    13.7%
scheduler                          20768   4.658     0.136      0.010    4.804     5.8%
digest output                      2385    0.924     0.001      0.000    0.925     1.1%
APB registers and crossings        1897    0.068     0.001      0.000    0.069     0.1%
clock tree buffers                 514     2.092     5.067      0.000    7.159     8.7%
clock gates                        8       0.004     0.000      0.000    0.004     0.0%
hold buffers                       2414    0.179     0.126      0.000    0.305     0.4%
other repair buffers               6598    0.404     3.771      0.020    4.195     5.1%
port and scan-out buffers          29      0.000     0.002      0.000    0.002     0.0%
256x128 figure added by sign-off   4                                     8.000     9.7%
64x256 figure added by sign-off    4                                     10.000    12.1%
total                                      46.970    16.331     1.106    82.408    100%
=================================  ======  ========  =========  =======  ========  ======

Cells that carry no module name (58,171 logic cells) take the unit of most of their
nearest named neighbours, so the split of logic between units is approximate. The clock
tree and the gates are traced from the clock ports, and buffers are told apart by the
names that the flow gives them.

The causes, read from the same run:

* Both memory Liberty views charge 1.345 pJ on each edge of the clock pin with no
  condition on the chip enable, 2.69 mW a bank at 1 GHz, and every bank shows exactly that,
  whether enabled in 18.8% of cycles (each block buffer bank) or in 0.05% (level queue
  bank 3). That is 21.5 of the 22.7 mW.
* Only the context file's 2,048 flops sit behind clock gates. The other 13,919 flops are
  clocked every cycle, with their load enables as multiplexers. 6,252 of them change in
  under 1% of cycles (7.5 mW) and 3,207 in 1 to 10% (3.9 mW). An idle scan flop costs about
  1.2 uW of clock pin power, and the leaf buffers add about 0.44 uW a sink.
* 409 repair buffers on the level queue write data carry the loop's finished digest,
  which changes in half the cycles, while a bank takes a digest in 0.24% of cycles
  (2.26 mW).
* The loop's ring loads new data in every busy cycle. That is the hashing work, and it is
  not a target.

A what-if in the timer (the same database, parasitics and activity, with changed activity
on the named pins) gave 64.40 mW for the Liberty part, 44.93 mW with each memory clock
running only when its bank is enabled, 34.80 mW with 9,304 flop clock pins at their load
enable's duty as well, and 32.21 mW with the level queue write data still outside writes.
From these the plan of release 1.3 predicts (against 82.4 mW):

==============================================  =============  ==============================
Change                                          Predicted      Costs and risks
==============================================  =============  ==============================
a clock gate on each bank, enabled by its chip  -19.5 mW       chip enable setup to a gate
enable                                                         clocked ahead (at least 193 ps
                                                               of slack in run 19), read paths
                                                               lose the gate's delay (137 ps),
                                                               memory lead moves to the gate
level queue write data zero outside writes      -2.2 mW        256 AND gates, 269 ps of setup
                                                               slack on the write data
register load enables as clock gates (8 bits    -8 to -10 mW   about 600 gated branches in the
or more), by synthesis                                         tree, enable setup, skew
other candidates: Vt and sizing, isolation of   under 0.5 mW   not taken
the context file reads, the hold buffers        each
==============================================  =============  ==============================

Insertion delay of releases 1.0 and 1.2
---------------------------------------

Timed with the own check's set-up on the routed databases and their SPEF at SS (both
corners in one session, as the check does; the figures reproduce the check's logs):

==============================  ==========================  ==========================
Figure                          Release 1.0 (run 11)        Release 1.2 (run 19)
==============================  ==========================  ==========================
clk sinks                       15,720 (8 memories, 1,792   15,977 (8 memories, 2,048
                                behind 7 gates)             behind 8 gates)
tree buffers, clk and pclk      496 and 42                  494 and 20
largest, midpoint and late      312.3 and 335.7 ps          337.2 and 361.1 ps
smallest, midpoint and late     233.5 and 249.4 ps          243.2 and 259.8 ps
largest at FF, midpoint         186.0 ps                    201.2 ps
port-register gap               10.2 ps                     31.7 ps
==============================  ==========================  ==========================

The worst sink of release 1.2 is ``dig_tdata[200]`` of the digest output on the east
edge, on the falling edge of its clock (319.2 ps midpoint and 342.5 ps late on the rising
edge alone)::

    clock_tap      BUFx24_L  (127.7,  89.0)  fo 3                    75.7/ 80.8
    clkbuf_leaf_1  BUFx24_R  (192.6,  74.9)  fo 4   cell 55.1/58.6  143.4/153.2
    clkbuf_3_8_0   BUFx6f_R  (245.7, 107.3)  fo 1   cell 37.2/39.7  193.4/206.7
    clkbuf_5_36_0  BUFx12f_R (245.8, 107.1)  fo 2   cell 30.4/32.3  224.0/239.2
    clkbuf_6_0__f  BUFx16f_R (245.6, 144.6)  fo 5   cell 42.4/45.1  270.9/289.1
    leaf_312       BUFx12_R  (248.7, 110.8)  fo 38  cell 58.3/62.9  334.7/358.1
    sink           (247.2, 103.5)                                  337.2/361.1

The same register in release 1.0 has one stage less (leaf_1 BUFx16f at fanout 8, then
3_7_0, 5_36__f and leaf_318 at fanout 43) and arrives at 297.0/319.9 ps. The 41.2 ps on
this register are the first tap stage (+13.4 ps, a BUFx24 at fanout 4 in place of a
BUFx16f at fanout 8), an added stage (+30.5 ps, a BUFx6f at fanout 1 driving a BUFx12f
0.3 um away), a faster strip buffer (-16.2 ps), a heavier and weaker leaf (+11.4 ps) and
the trunk and wires (+2.2 ps). Release 1.0's worst sink was 15.8 ps behind this register,
hence the 25 ps. The eighth context entry's 257 sinks moved the tap, the tree builder
clustered anew with the same settings, and gave the 369 digest-strip registers a branch of
their own that doubles back from y 144.6 to leaves down to y 110.8. The cells of the tree
do not change from the tree stage to the final layout. The stage's own estimate already
put this branch last (353.7 ps late).

Rebuilding release 1.2 from its placed database with a changed tree stage, in a scratch
folder, gave (flow figures, not sign-off's):

===============================  ===========  ========  ===========  ===========  =====
Tree                             Late / mid   Port gap  Setup at SS  Hold SS/FF   Hold
                                 (ps)         (ps)      (ps)         (ps)         buf.
===============================  ===========  ========  ===========  ===========  =====
as released                      361.1/337.2  31.7      +26.8        22.3/7.1     2,414
skew bound 30 ps                 348.2/324.7  16.7      +30.0        22.9/7.6     1,864
SLVT tap                         335.9/313.2  14.8      +25.2        30.8/9.3     2,079
LVT tree buffers                 288.2/267.3  11.5      +21.5        19.8/6.3     1,736
LVT tree buffers and SLVT tap    278.8/259.1  12.1      +25.8        23.0/7.5     1,733
===============================  ===========  ========  ===========  ===========  =====

Every stage gets faster with LVT buffers (a BUFx16f at fanout 8 takes 38.0 ps in LVT and
48.8 ps in RVT), and the SLVT tap takes about 8 ps more. The entry buffer stays the LVT
cell that the floorplan comparison holds to release 1.0's. Release 1.3 takes the last row.
The own check now judges the late-derated figure for release 1.3: it fails release 1.2's
layout (189 sinks over 350 ps, the largest 361.1 ps) and passes release 1.0's (335.7 ps).

Release 1.3
-----------

Commit 6a1d119 carries the four changes of the specification's section Power. Each SRAM
wrapper has its own clock gate enabled by the bank's chip enable (eight gates), the
scheduler zeroes the level queue write data outside writes, synthesis gives 605 gates to
the load enables of 7,971 register bits in sets of 8 or more (``SYNTH_CLOCK_GATING=8``),
and the tree is built from LVT buffers below an SLVT tap. Synthesis went from 75,221 to
66,328 cells, since the enable multiplexers went. The scan swap moved the 605 gates' test
enables onto ``scan_en``::

    scan swap: 16462 flops
    scan swap: 605 clock gates moved onto scan_en, 0 tie cells removed

The tree builder puts one buffer between each memory's gate and the memory. The tree stage
first stopped there ("not clocked from a leaf of the register tree"), and the gate alone,
without the buffer, gave the memories' clock pins 120 to 125 ps of slew, so the stage now
walks through the buffer to the gate and hangs the gate's clock pin on the tree. The leads
at the tree stage, with hold read at the memory pins through the gate::

    memory clock: u_block_buffer.u_bank0.u_macro from clknet_3_0__f_clock_tree_root11415 at
        u_block_buffer.u_bank0.u_clock_gate.u_icg/CLK, worst input hold 0.7 ps on its leaf,
        lead 19.3 ps wanted, 5.1 ps given
    memory clock: u_block_buffer.u_bank2.u_macro ... lead 20.5 ps wanted, 25.2 ps given
    memory clock: u_level_queue.u_bank0.u_macro stays on its leaf, worst input hold 39.1 ps

Banks 0 and 1 of the block buffer got little lead, because no point above their leaf lies
within the 50 um reach, and hold repair covered the rest (memory data hold buffers 498 in
release 1.2, 200 here).

The project's own proof of the synthesized netlist against the RTL ended without an
answer on release 1.3 exactly as on release 1.2, and the cause was not the merged
registers: ``lq_written[192..199]`` are unread. The two failing points, ``row_quarter_done``
and ``new0_level1``, both read ``group_level1[msg_grp]``, a table of seven entries read with
a three-bit index, so index 7 reads past the end and the RTL gives x there (synthesis
warning SV-276). The job's ``golden_x: free`` asks the netlist to match an unknown value,
which no netlist can. With ``golden_x: dont_care`` (``EQUIV_GOLDEN_X``, set for release 1.3
alone) the proof ends EQUIVALENT in about 2.5 minutes, and release 1.2's netlist proves
too. The placed netlist proves equal to the synthesized one with ``scan_en`` held at 0.

The floorplan check of CI failed on the first try: release 1.3's netlist starts at 52.85%
of release 1.0's frozen core, under 54% by more than the check's one point, because the
enable multiplexers went. The outline stays release 1.0's (the frozen check and the
sign-off goal on the die area hold it), so for a later release at that outline the check
now holds utilization only from above (``--frozen-outline``). No cell was added.

Core reset and packer error with held or spread rows
----------------------------------------------------

The locked testbench cannot cut a batch with held or spread rows by its plusargs. The
shape plusargs (``+shapes``, ``+tall_log2``, ``+mN``, ``+cN``) set only batches that run
after the named test has returned, and those run to their end. The batches that
``core_reset``, ``both_resets``, ``errors`` and ``abort`` cut have fixed shapes (for example
``uniform_batch(2,7,24)`` after ``seed % 40 + 30`` digests, ``1x6x256`` at row 3, the error
shape 5:20, 5:8, 4:9), and none of them has a group with rows over one chunk, which holding
and spreading need. A monitor bound into the scheduler counted the held and spread rows
at every clear of those tests (118 core resets and 65 aborts in ``core_reset`` seed 8, 13
core resets in ``both_resets`` seed 10, 8 packer errors in ``errors`` seed 6, and seeds 1 to
16 of each): none met a held or spread row. So no extra bench run of the locked testbench
reaches the cases, and none was added.

``make scheduler-clear`` reaches them by force instead. It runs the locked testbench with a
held-row batch (level-1 group, leaves over 80 blocks) and with the review's case X5 (a
spread level-2 group), forces a core reset or a packer error once such a row is there
(``tests/own/scheduler_clear_force.sv``), and lets the monitor
(``tests/own/scheduler_clear_monitor.sv``) check one cycle after the clear that every
register of the held and spread rows, the message table, the context pool and the filler
counts are idle, and that nothing of the cut batch issues afterwards. It ends the run
before the testbench sees the cut batch. All four pass (3 s together)::

    scheduler_clear: core reset at cycle 3706 with 1 held and 0 spread rows (batch peak 1 held, 0 spread), cleared
    scheduler_clear: core reset at cycle 4097 with 0 held and 1 spread rows (batch peak 1 held, 1 spread), cleared
    scheduler_clear: packer error at cycle 3755 with 1 held and 0 spread rows (batch peak 1 held, 0 spread), cleared
    scheduler_clear: packer error at cycle 4268 with 0 held and 1 spread rows (batch peak 1 held, 1 spread), cleared

On a copy of the RTL with ``leaf_over80`` left out of the clear it fails::

    ERROR: tests/own/scheduler_clear_monitor.sv:130: scheduler_clear: core reset at cycle 3706
    with 1 held and 0 spread rows (batch peak 1 held, 0 spread), not cleared: leaf_over80

Copies with ``held_long`` left out of the clear, and with the issue pipeline not cleared
(a job issued after the core reset), failed as well. A forced reset of the core's
synchronized reset right after a pick was tried too. The monitor also runs on a whole
bench run with ``+clear_case=none``, where it checks every clear without asking for a row
(all twelve main runs passed so in the simulator), but that is not part of sign-off.

Layout and sign-off
-------------------

Run 23 was ``make signoff-1.3 THREADS=4 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record`` at 6a1d119
(final DEF e73b54c7, equal to the layout that the trials built), 85 minutes, sign-off's
rtl part the longest at 78. Its figures were committed as d923d28::

    PASS  goals        23 of 23 items passed
    PASS  mutants      2 of 2 items passed   (93.3% and 95%; survivors 15 and 27 as in release 1.2)
    PASS  power        4 of 4 items passed
    SIGNOFF PASS caribou_mtb_13: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    slvt_share: 7.3% of 76740 cells (LVT 9612, RVT 61489, SLVT 5639), limit 28%
    same_floorplan: 8 macros compared, clock entry BUFx16f_ASAP7_75t_L at (131.382, 171.990) um, moved by 0.000 um
    model check: all 24 figures within 5 ps or explained

The own checks (the clock tree at the late derate, scan shift through 16 chains, the
four-state reset check, the SLVT share), the hand-off views with their check against the
block, the forced clears of the scheduler and the floorplan comparison passed in the same
target.

==================================  ======================  ======================
Figure                              Release 1.2 (run 19)    Release 1.3 (run 23)
==================================  ======================  ======================
synthesized cells, registers        75,221, 16,462          66,328, 16,462
clock gates                         8                       621
setup WNS at SS, functional         +39.3 ps                +37.7 ps
hold WNS at FF                      +6.6 ps                 +6.8 ps
hold WNS at SS                      +21.6 ps                +21.7 ps
placed cells, cell area             84,197, 13,200 um2      76,740, 12,487 um2
utilization (cells and macros)      56.6%                   55.0%
hold buffers                        2,414                   2,487
clock tree buffers                  514                     1,400
power (workload)                    82.4 mW                 50.4 mW
internal, switching, leakage        47.0, 16.3, 1.1 mW      18.8, 12.5, 1.1 mW
clock, sequential, combinational,   7.2, 22.2, 12.4,        5.6, 13.8, 9.8,
macro                               40.7 mW                 21.2 mW
static IR drop                      0.38%                   0.33%
clock skew, port skew               44.2, 33.9 ps           49.3, 17.1 ps
insertion at SS, late derate        361.1 ps                309.7 ps
insertion at SS, midpoint           337.2 ps                289.2 ps
insertion at FF, late derate        215.8 ps                189.0 ps
SLVT share                          5.9%                    7.3%
lines, branches covered             99.4%, 99.1%            99.4%, 99.1%
==================================  ======================  ======================

Power by unit, before (run 19) and after (run 23), from ``make power-by-unit``:

=================================  ========  ========  =============================
Unit                               1.2 mW    1.3 mW    Change and its prediction
=================================  ========  ========  =============================
compression loop                   19.094    17.334    -1.8, enables of ir_v, ir_m
                                                       and bs_block gated
context file                       0.517     0.427
row packer                         4.408     0.969     -3.4, gated (about -4.6)
block buffer logic                 0.112     0.096
block buffer banks                 11.431    2.699     -8.7 by the bank gates (8.7)
level queue logic                  0.103     0.016
level queue banks                  11.278    0.537     -10.7 by the bank gates (10.7)
scheduler                          4.804     2.440     -2.4, gated (about -4.2)
digest output                      0.925     0.043     -0.9, gated (about -1.15)
APB registers and crossings        0.069     0.019
clock tree buffers                 7.159     5.239     -1.9, fewer loads at the leaves
clock gates                        0.004     0.340     +0.3, 613 more gates (about +1)
hold buffers                       0.305     0.206
other repair buffers               4.195     2.046     -2.1, the write data held at
                                                       zero (-2.2)
figures added by sign-off          18.000    18.000
total                              82.408    50.412    -32.0 (predicted about -31)
=================================  ========  ========  =============================

The bank gates saved 19.5 mW against 19.4 predicted. Synthesis's gates saved about 10.1 mW
net on the packer, scheduler, digest output, loop and tree, against about 9 mW predicted,
and the write data 2.1 mW against 2.2.

The insertion delay fell by 51 ps at its worst. The LVT buffers and the SLVT tap took the
upper tree from 80.8 ps at the tap output and about 206 ps at the fourth level in release
1.2 to 68.5 ps and 166 ps. The worst sink is now behind a gate that synthesis added, a
loop issue register whose gate drives a BUFx3 and a BUFx2 at 89 ps of slew (the rising
edge at 303.6 ps, the falling edge at 309.7 ps)::

    clock_entry11416       BUFx16f_L  fo 1                   29.5
    clock_tap11415         BUFx24_SL  fo 3   38.9            68.5
    clkbuf_2_1_0           BUFx16f_L  fo 4   38.1           106.6
    clkbuf_3_4__f          BUFx12f_L  fo 1   31.0           137.6
    clkbuf_leaf_15         BUFx12f_L  fo 6   28.2           165.9
    clockgate$_325/GCLK    ICGx2_L    fo 1   32.4           198.3
    clkbuf_0__018339_      BUFx3_L    fo 4   52.8 (slew 89) 251.1
    clkbuf_leaf_2__018339_ BUFx2_L    fo 6   52.0           303.1
    u_compress_loop.ir_v[232]/CLK                           303.6

The three worst setup paths at SS (sign-off, functional mode)::

    +37.7 ps  u_row_packer.desc_level[0][1] -> u_row_packer.pos_used[7]
              launch behind clockgate$_600 and a BUFx3 at 275.9 ps, capture behind
              clockgate$_479 at 214.5 ps; 24 logic stages, an FA and the position compare
    +42.0 ps  u_scheduler.order[3][3] -> u_scheduler.new0_fits
              both on ungated leaves (271.2 and 232.3 ps); the pick's fit test
    +42.4 ps  u_compress_loop.s1_m[164] -> u_compress_loop.s2_v[200]
              both on ungated leaves (274.2 and 232.9 ps); one round's adders

The worst hold path at FF is a scan hop inside one leaf::

    +6.8 ps   u_core_reset.rst_out_n -> u_scheduler.lq_written[37]/SI
              clkbuf_leaf_214 on both sides (144.7 and 167.8 ps), 25.1 ps clock-to-output,
              10 ps uncertainty, 22.9 ps of pessimism removed

Setup is limited, as before, by the scheduler's pick and the loop's round adders, and now
also by the packer's position compare when it launches from a gated branch that arrives
60 ps after the capture. The gated branches that end in BUFx2 and BUFx3 cells also set the
largest insertion delay, the skew (49.3 ps) and the latest sinks. A trial without those two
buffer sizes brought the register spread from 53 to 45 ps but took hold buffers from 2,487
to 3,073 and clock buffers to 1,552, and was not taken.

The scheduling model (release 1.2's switches) gives the RTL's CYCLES and COMPRESSIONS on
all 108 shapes of ``model/shapes_1_2.txt``, one run of the locked testbench per shape. The
first comparison was a scratch script; ``make schedule-check`` (``scripts/model_vs_rtl.py``,
commit 79a5b84) now makes it from committed files, and run 27 on that tree gave 108 of 108
equal. With release 1.1's switches and seven context entries it fails, as it should: given four
batches of group c and one widest-row shape, it found the four of group c different. The pass-by-pass comparison of run
record 13 was not repeated. ``make stress
STRESS_SEED=1 STRESS_COUNT=300 STRESS_JOBS=3`` on the tree passed 300 of 300 batches in 227 s,
with the rate bound asserted on 96 gap-free batches and none under it, as in release 1.2. The only scheduler change
is the zeroed write data, which no scheduler register reads, and the 22 bench figures equal
release 1.2's.

Release run
-----------

Run 24 was ``make release THREADS=4 SIGNOFF_JOBS=10`` in a fresh clone of eb74505 (release
1.3's design of 6a1d119 with the later own checks and documents) on a new machine of the
project's kind, 76 minutes with the build of release 1.0's and release 1.3's databases.
Its final DEF is run 23's (SHA-256 e73b54c7), its figures equal run 23's, and the record
check held all 37 recorded figures::

    PASS  goals        23 of 23 items passed, 0 s
    PASS  record       37 of 37 items passed, 0 s
    SIGNOFF PASS caribou_mtb_13: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    same_floorplan: 8 macros compared, clock entry BUFx16f_ASAP7_75t_L at (131.382, 171.990) um, moved by 0.000 um

The clone stood outside the workspace, so the sign-off command found no lock beside it
and judged the lock not applicable. In the working checkout the lock and design checks of
``signoff/caribou_mtb_13.toml`` pass (2 and 14 items).

Run 29 repeated the release run in a fresh clone of 84f12b8 that stands beside the lock,
so that the lock is judged too, 66 minutes with the build. The final DEF is again run 23's
(e73b54c7), and the own checks, hand-off views, forced clears, clock-gate checks and
floorplan comparison passed in the same target::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rtl          7 of 7 items passed, 3351 s
    PASS  goals        23 of 23 items passed, 0 s
    PASS  record       37 of 37 items passed, 0 s
    SIGNOFF PASS caribou_mtb_13: 30 passed; not applicable: antenna, rebuilt, levels, faults
    check_clock_tree: ss: late derate largest 284.5 ps at a memory, 309.7 ps behind a clock gate

Run 28, ``.ci/run`` in a clean clone of 7056b85 with an empty HOME, passed all eight parts
in 18.4 minutes at low priority beside run 24. ``make stress STRESS_SEED=1 STRESS_COUNT=300
STRESS_JOBS=4`` on the tree of 84f12b8 passed 300 of 300 again on the new machine (206 s),
with 96 batches held to the rate bound and none under it.
