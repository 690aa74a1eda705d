Runs 43 and later: release 1.7, the repairs of release 1.6 laid out anew
========================================================================

Release 1.7 is release 1.6's function with three repairs: the row packer takes no beat
after an ABORT until the next batch, the STATUS word shows BUSY and LOST as they are once
the core is seen in reset, and the refill after ``presetn`` reads busy and done in an
order that no pair of synchronizer outcomes can break (specification, section Release
1.7). The change is ``eco/release_1_7.patch`` on release 1.6's sources, and it is laid
out anew by release 1.5's flow on a copy of the tree (``flow/release_1_7.mk``). The own
check of the 350 ps insertion cap now judges every release with the late derate.

Why a new layout
----------------

Release 1.6 was a metal-only ECO on release 1.5's spares, and this change would have been
one more. Its logic lies in three units, and one of them is the row packer, whose
``row_tready`` flop stands by the west pins in the macro channel, where the nearest spare
cluster is about 65 um away (review row B8), and where release 1.6's trials had already
met full M2 to M5 tracks. A new layout of release 1.5's flow takes about 15 minutes on
this machine and closed release 1.5 with margin, so the repairs were laid out anew. All
masks change, and the outline, pins, macros, grid and clock entry stay release 1.5's,
which the frozen check holds.

The cause of each fault
-----------------------

After an ABORT the scheduler moves to its drain, which waits for the DMA to take a digest
already presented. The packer heard only of its own error, of the last row and of the flush
at the drain's end, so it went on taking beats: in the reported case the restarted stream's
first two beats, in every round, and the next batch then ended with code 2. The scheduler
now gives the packer ``batch_stop`` (not in the run state, or the synchronized abort).

At a core reset the STATUS word took CORE_RESET straight from its synchronizer, but BUSY
and LOST from registers that the answering edge updates, so one read showed 0x009. The word
now shows what that edge writes.

After ``presetn`` the synchronizers of busy and done were reset too, so only the refill's
last edge saw real copies, and the two first stages could resolve differently on it: new
done with old busy left BUSY at 1 for good, new busy with old done gave one read of BUSY 0
and DONE 0. The two synchronizers now keep no reset, busy passes one more pclk flop, and
each refill edge loads busy and not done and not in reset.

The design review of the change (rows D1 to D5) found two more faults where the done and
the core's reset meet on one pclk edge: a read with BUSY 0 and LOST 0 but the old code, and
a refill that captured a done that an overlapping core reset had already cleared. Both
would have come in with the repair. The synchronized done now counts only while the core is
not seen in reset, so the reset wins on a shared edge, and after ``presetn`` the capture
waits for the refill's last edge, the first with a settled copy of the core's reset state.

Tests, and their failure on release 1.6
---------------------------------------

The bench's abort run gets ten rounds of the reported case and fails on any row beat
taken after the ABORT transfer completed, on ``row_tready`` at 1 from the 4th clk edge
after it, and on a next batch that does not end with code 0 and its root. The core-reset
run gets 30 core resets of 64 clk cycles under back-to-back STATUS reads, on both pclk
parities (43 and 44 reads with CORE_RESET = 1 on release 1.7), each to read 0x018. The
skew between busy and done needs a model of the core, so ``tests/unit/refill_tb.sv`` runs
the APB side and the crossings with 200 ps of skew either way and sweeps the batch's end
across the refill, 817 points each way. ``make repairs-1.6`` runs the three on release
1.6's RTL, where each fails::

    BENCH FAIL abort: ABORT before a restarted stream, round 0: 2 row beats accepted after
      the ABORT transfer completed and before the next START, the first at clk edge 433
      after it (at 17947022 ps)
    BENCH FAIL core_reset: core reset 0 under back-to-back STATUS reads: read at pclk edge 4
      after the reset took effect is STATUS=0x009 (busy 1 done 0 error 0 core_reset 1 lost 0
      code 0 cycles_sat 0), expected 0x00000018 (BUSY 0, LOST 1) (at 372038507 ps)
    sweep busy 200 ps after done: 817 points, 10 fail
    sweep done 200 ps after busy: 817 points, 10 fail

All ten failing points of each sweep put the batch's end at the refill's last edge. On
release 1.7 the twelve runs pass in Verilator and the two changed ones in the four-state
simulator, and the sweeps pass both ways. The additions cost the bench about 0.7 s of its
24 s on an idle machine. The bench's STATUS text is now built from two formats, since a
format joined from two literals printed as a number in Verilator. The abort check's
``row_tready`` rule was only seen to fail on release 1.6's RTL.

The interface's figures of the other issue were measured on release 1.7's RTL in
simulation at clk 0.909 and 1.0 ns and pclk 10 ns over random phases, and the text
follows them: done 51 clk cycles after the root beat (52 had been proposed), the first
answer with DONE on the 4th pclk edge after it, done 51 cycles after a failing beat's
check, at most 1 beat accepted after the failing one, 4 wait states for every START, and
80,521 and 8,053 for the first rate example at 12 context entries. A START cut by
``presetn`` loaded cleared descriptors (a batch of no matrices that holds BUSY) at clock
ratios below 4 and never at 4 or above, so the stated limit of six leaves margin.

Run 43: a trial of the first patch
----------------------------------

The patch before the review's fix went through the flow in ``build/rel17`` (67,053 cells
synthesized): no overflow, no router violations, and the flow's own timing after the ECO
stage +24.3 ps setup at SS and +6.7 ps hold at FF. Sign-off's ``--only
lock,design,slack,electrical,sdc,clocks`` passed on it (setup +30.7 ps, hold +6.5 ps).

Run 44: release 1.7's layout and sign-off
-----------------------------------------

The patch with the review's fix (a03d8fd) synthesizes to 66,452 cells, and the flow of
5068df1 gives the final DEF d2d5ce54 with no overflow and no router violations. ``make
signoff THREADS=4 SIGNOFF_JOBS=10 SIGNOFF_FLAGS=--record``::

    PASS  frozen       8 of 8 items passed, 380 s
    PASS  crossings    9 of 9 items passed, 428 s
    PASS  slack        36 of 36 items passed, 1470 s
    PASS  mutants      2 of 2 items passed, 2888 s
    PASS  rtl          7 of 7 items passed, 4084 s
    PASS  goals        24 of 24 items passed, 0 s
    N/A   record       35 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS caribou_mtb_17: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The worst setup path is now the row stream's ready, which the repair touches::

    Startpoint: row_tvalid (input port clocked by clk)
    Endpoint: u_row_packer.row_tready$_SDFF_PP0_
                              0.4500    0.7281 v input external delay
     5   12.3282    0.0638    0.0630    0.8469 v _073896_/Y (AND2x2_ASAP7_75t_L)
     1    0.4982    0.0435    0.0495    0.9323 v _083190_/SN (FAx1_ASAP7_75t_L)
     1    0.6175    0.0164    0.0273    1.0556 ^ _112511_/Y (AND3x1_ASAP7_75t_L)
     1    0.5429    0.0121    0.0197    1.0752 ^ _116354_/Y (OA21x2_ASAP7_75t_SL)
                                        0.0086   slack (MET)

The path is the handshake into the count of free input entries and the last-beat compare,
behind the port budget of 450 ps, and the stop adds one input to its last gates. It meets
the clock with 8.6 ps, against 34.5 ps for release 1.6's worst path elsewhere. The own
checks first failed on a make fault: the forced clears and the clock-gate monitors lost
their monitor files when release 1.7's make named the copy's bench, ran without them and
printed no monitor line. With that mended (2dc2c77) they ran again on the same layout and
passed with the rest: four clears seen and cleared, every bank's clock edges equal to its
enabled cycles, the saturation runs on the RTL and on the netlist from unknown, all-ones
and random starts, the unit benches, ``repairs-1.6``, the spare report and the floorplan
comparison (8 macros, the clock entry moved by 0.162 um). Both proofs gave EQUIVALENT,
and the hand-off views of both modes passed their model checks.

==============================  ================  ================
Figure                          release 1.6 (39)  release 1.7 (44)
==============================  ================  ================
synthesized cells               65,884            66,452
cell area                       12,895 um2        12,945.5 um2
setup at SS, 909 ps             +34.5 ps          +8.6 ps
hold at FF and SS               +5.4, +19.1 ps    +6.4, +21.7 ps
insertion, late, at SS          307.0 ps          307.2 ps
insertion midway, at FF         286.1, 190.4 ps   286.9, 194.0 ps
clock skew, port skew           39.3, 16.1 ps     39.4, 15.6 ps
power at the workload           55.1 mW           55.2 mW
static IR drop                  0.36% (2.5 mV)    0.33% (2.3 mV)
SLVT share                      10.2%             9.0%
hold buffers (area)             2,449 (209 um2)   2,675 (229 um2)
mutants caught                  93.3%, 95.0%      93.3%, 95.0%
==============================  ================  ================

The 35 recorded figures equal release 1.6's but for those in the table, wire length and
two more timed endpoints, so every rate figure of the bench is the same. The survivors
are 15, 27 and 105, none in the repaired logic; 105 is release 1.6's 104
(the constant of ``table_clear`` in ``d2_write``), renumbered because the control draw now
counts the new stop.

Runs 45 and 46: the release bars and CI
---------------------------------------

Run 45, ``make release THREADS=4 SIGNOFF_JOBS=10`` in a fresh clone of a738df0 standing
beside the lock, rebuilt release 1.5 with run 35's final DEF (68628bff) and release 1.7
with run 44's (d2d5ce54), in 79 minutes with both builds, beside run 46::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       8 of 8 items passed
    PASS  goals        24 of 24 items passed, 0 s
    PASS  record       37 of 37 items passed, 0 s
    SIGNOFF PASS caribou_mtb_17: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both proofs (EQUIVALENT), the own checks, the saturation runs, the unit benches,
``repairs-1.6`` (the three checks failing on release 1.6), the spare report, the floorplan
comparison and the hand-off views of both modes with their model checks (24 and 156
figures within 5 ps or explained) passed there too. Run 46, ``.ci/run`` in a fresh clone of
a738df0 with an empty HOME at low priority, passed all twelve parts in 20.0 minutes, the
mutants of the first lane setting the time.

Not done or still open
----------------------

* The setup margin is 8.6 ps, the smallest of any release at 909 ps. Nothing else was
  tried, since the target is met.
* The refill bench models skew between busy and done, not a first stage that resolves
  late, which no simulation shows. The 5th-edge and 5-wait-state figures of the interface
  rest on reasoning from the RTL.
* The clock-ratio limit is a rule for the cluster. The block does not check it, and below
  a ratio of 4 a START cut by ``presetn`` can still start a batch of no matrices.
* Releases 1.0 to 1.2, judged with the late derate, fail the own insertion check (release
  1.2: 361.1 ps late, run record 14). They were not built again here.
* Release 1.6's ECO is no longer in the build or CI. It runs at commit 8062515.
