=========================
Caribou-MTB design review
=========================

The plan was reviewed against the requirements alone, by working concrete cases through it
and recomputing its budgets. Only faults shown with a failing case are listed. A second
review of the fixed plan added S1 to S4. Every fix below is part of the
*Caribou-MTB specification* and the *Caribou-MTB interface*. The last column names the testbench run or flow check that covers each row, and
the result it gave on the commit that the README names.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 34 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Eight matrices of 256 columns, so 128-block leaves. A block issued in cycle *c*
       left the loop at *c* + 40, but its h' could be used only at *c* + 41, so a chain
       could not refill its own slot. Four chains gave 10.25 cycles per compression when
       they hopped slots and 11.0 when bound to them, and a fifth chain would need 257
       buffer blocks of 256.
     - serious
     - Finalization moved into S4 of round 10 with h read a cycle earlier, so a chain
       re-enters its own slot at *c* + 40 and costs 40 cycles a block. The block buffer
       frees chunks of at most 16 blocks as they are consumed.
     - bench run workload (passes), bench run oneblock (passes)
   * - R2
     - One matrix of 16 columns and 1,024 rows. Every leaf is a first block with h = IV,
       so no port wrote its context entry and finalization read stale data on R3. Every
       leaf and parent digest was wrong.
     - serious
     - A first-block bit in the job tag selects h0 at issue and at finalization.
     - bench run kat (passes), bench run oneblock (passes)
   * - R3
     - Leaf issue straight from the block buffer: 218 ps macro clock-to-output, about 35
       ps of wire, 88 ps of selects and a 602 ps half-layer came to 943 ps against about
       800 ps left after scan-flop overhead, uncertainty and derate. An issue from the
       context file left 11 ps at best.
     - serious
     - An issue register loaded a cycle ahead, and two cycles ahead from the block buffer
       through a staging register. The stage budget is about 800 ps for a half-layer of
       600 to 680 ps, and the loop adders may use SLVT within the 28% share.
     - placed timing at SS (runs: placement of CTX_ENTRIES = 7, +34.7 ps)
   * - R4
     - Four level-queue macros of 33.25 x 46.8 um in a row need 153 um with channels,
       but the east half of a 235 um core is 117.5 um, so the row ran under the clock pin
       and into the APB area.
     - serious
     - A 2 x 2 block in the north-east corner, kept off the east edge by the output strip,
       with the APB and scan pins west of it.
     - floorplan check (passes)
   * - R5
     - START completed at pclk edge *k*, but the pclk copy of busy rose only at *k* + 2.
       A status poll at *k* + 1 read idle and the old root, and a second START got OKAY
       and was lost or hung.
     - serious
     - START sets BUSY in pclk at once, and only that batch's done clears it. START and
       descriptor writes while BUSY end with PSLVERR.
     - bench run start_status (passes)
   * - R6
     - ``rst_n`` falls at *t*\ 0 with pclk running. The core cleared the root by *t*\ 0 +
       3 ns, but the pclk copy of the core reset rose only by *t*\ 0 + 20 ns, so a root
       read returned the cleared root with OKAY, and a START got OKAY and was dropped.
     - serious
     - Root and status are captured into pclk registers on the synchronized done. START
       is a four-phase request that completes only on the core's acknowledge and ends
       with PSLVERR on a core reset. The pclk copies reset to "core in reset".
     - bench run core_reset (passes)
   * - R7
     - ``presetn`` alone in mid-batch. With a toggling done, the pclk receiver reset to 0
       and saw a false done or missed the real one, depending on whether an odd or even
       number of batches had finished. The first access after the reset also read a
       stale busy.
     - serious
     - Busy and done cross as levels, and done holds until the next START. The pclk
       copies reset to busy, and ``apb_pready`` stays 0 for three pclk cycles after
       ``presetn``. The minimum reset length counts that refill.
     - bench run apb_reset (passes)
   * - R8
     - Heights 4,096, 4,096 and 512 with 40, 8 and 100 columns. The 400-byte group row
       could be hashed with t = 448 on its last block, because the message was defined as
       padded. Model and RTL could agree with each other and not with the prover's
       software.
     - minor
     - t on the final block is the exact unpadded length. The reference model checks
       every message against an independent Blake2s.
     - bench run kat (passes)
   * - R9
     - The 1,608 SRAM input pins each miss the macros' 50 ps hold time by 15 to 25 ps at
       FF and need about 2,500 hold buffers (about 250 um2) that the synthesized count
       does not show.
     - minor
     - The outline leaves room for them, and they are counted apart from the size figure.
     - placed timing at SS (runs: placement of CTX_ENTRIES = 7, +34.7 ps), floorplan check (passes)
   * - S1
     - A core reset during a batch. The core's done never rises for that batch, so BUSY,
       which only done cleared, stayed 1 for ever and every later START ended with
       PSLVERR.
     - serious
     - BUSY also clears when pclk sees the core in reset, and STATUS.LOST reports that a
       batch was lost.
     - bench run core_reset (passes), bench run both_resets (passes)
   * - S2
     - A long injected group whose row digests finish well before their nodes. Parked in
       the node queue of their level, they filled its 8 entries, the children of the
       waiting nodes found no room, and the block deadlocked.
     - serious
     - Each shorter group has its own 8-entry row-digest queue (queues 25 to 31). With
       the 25 node queues that makes 32 queues of 8, exactly the 256 words of the four
       banks.
     - bench run mixed (passes), bench run backpressure (passes)
   * - S3
     - An error early in a batch. The core could raise done for the new batch before pclk
       had seen done low after the previous one, so pclk saw no rising edge, captured
       nothing and kept BUSY at 1.
     - serious
     - The core raises done only after the start request and acknowledge are both low,
       so pclk always samples done low between two batches.
     - bench run errors (passes), bench run start_status (passes)
   * - S4
     - Beats of a batch left on the row stream after an error, an abort or a core reset.
       The next batch took them as its first rows and failed its tag check, or hashed
       them.
     - minor
     - ``row_tready`` is 0 outside a batch, and the source must restart its stream before
       the next START.
     - bench run errors (passes), bench run abort (passes), bench run core_reset (passes)

Two more faults were found after RTL freeze by the testbench's reset sweeps (rows T1 and
T2). They were fixed in the RTL at their cause.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 34 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - An aborted batch ends with DONE, ERROR and code 3, and 500 clk cycles later
       ``rst_n`` is pulsed at its minimum length. STATUS then read 0: the error code was
       shown only while DONE was 1, and the core reset clears the core's done.
     - minor
     - ERROR_CODE shows from its capture until the next accepted START, whatever DONE
       does.
     - bench run core_reset (abort sweep)
   * - T2
     - ``rst_n`` falls 57 to 76 clk cycles after the root beat is accepted, after the
       core raised done but before pclk captured it. The core's reset cleared the root,
       the counters and the error code, and pclk then captured those zeros on the
       synchronized done, with BUSY cleared and LOST 0. Software read a root of 0 with no
       sign of a loss.
     - serious
     - The core's error code, counters and root register have no reset and change only in
       a batch, so a capture always reads the batch's results.
     - bench run core_reset (capture sweep)

The plan was changed after RTL freeze: memory clocks ahead of their registers, scan
chains reordered by leaf, new hold margins, and the results kept through a core reset (T1
and T2). A review of the changed plan against the requirements gave rows U1 to U8. It
found nothing serious.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 34 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - U1
     - ``rst_n`` falls 3 clk cycles after the core raised done, so done and the core's reset
       reach pclk on the same edge for about 10% of phases. The plan did not say which
       outcome that gives.
     - minor
     - None in the RTL: the capture has priority over the reset in pclk, so the batch's
       results are captured, BUSY clears and LOST stays 0. The interface now says so.
     - bench run core_reset (capture sweep)
   * - U2
     - An idle core with DONE = 1 is reset. For one pclk cycle STATUS could show
       CORE_RESET = 1 and DONE = 1 together.
     - minor
     - STATUS.DONE is masked by CORE_RESET.
     - bench run core_reset (abort sweep)
   * - U3
     - A read while BUSY: the plan gave ERROR_CODE both as the previous batch's value and
       as cleared by START. The idle-reset row said ROOT_k and the counters hold "until the
       next START" instead of the next capture.
     - minor
     - One rule in the interface: ERROR and ERROR_CODE read 0 from an accepted START to the
       next capture, and ROOT_k and the counters hold until the next capture.
     - bench run start_status, bench run core_reset
   * - U4
     - A START is taken and a core reset then ends it with PSLVERR. ERROR_CODE could read
       the old code or 0.
     - minor
     - The interface states that DONE, ERROR and ERROR_CODE stay 0, cleared when the START
       was taken.
     - bench run core_reset (START sweep)
   * - U5
     - The plan blamed the input-port hold buffers on late registers. With a minimum input
       delay of 450 ps none would be needed; the constraints in fact set 0 ps.
     - minor
     - The specification states the 0 ps minimum input delay of both streams and gives it
       as the cause.
     - hold report of run 08
   * - U6
     - The memory lead used three targets (20 ps trigger, 45 ps cap for 0 ps, 5 ps repair
       margin) and did not say what happens when no point within 50 um is early enough.
     - minor
     - The specification derives the 20 ps target, keeps the 45 ps cap and states that the
       earliest point is then taken and repair covers the rest.
     - clock-tree log and hold report of run 08
   * - U7
     - The 118 ps of memory input setup slack rests on the memories' typical-only model and
       was not marked as an estimate.
     - minor
     - Marked.
     - none (document)
   * - U8
     - The scan chain length in the plan (about 600 flops, 6 us) was stale.
     - minor
     - Corrected to about 1,048 flops on the clk chains and 493 on the pclk chain, 10.5 us.
     - scan shift check (passes, 16 chains)

Release 1.1 changed the scheduler to keep the rate on batches with shorter groups: chunks
without names, per-position filler counts, held group rows that give their context entry
back, and a rule for rows while the loop fills (specification, sections Block buffer,
Filler balance and Rate bound). A review of that plan change against the requirements gave
rows V1 to V9. The rate figures of a row come from the RTL with the testbench's shape test
(seed 1) unless the row says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 34 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - One group at level 1 with rows of 3 blocks and 17-block leaves (matrices 6:256,
       6:1 and 5:40). A held row is overtaken by later rows of its group, and is claimed
       only once arming waits for its parent, so a slot position idles (28 empty passes
       and 1,186 compressions against a bound of 1,188 in the review's own model).
     - serious
     - None needed in the design: a pass that finds nothing marks the row claimable, and
       the RTL gives 11,601 cycles and 1,161 compressions against 1,160. The plan's text
       now states the claim rules as built.
     - extra bench shape run ``+tall_log2=6 +matrices=3 +m0=6 +c0=256 +m1=6 +c1=1 +m2=5
       +c2=40 +plain_bound``
   * - V2
     - Leaves of 104 blocks (six matrices of 256 columns and one of 128 at LOG2_HEIGHT 8)
       and one group of 16-block rows at level 2. A whole row moves one position by 640
       cycles, the buffer has one chunk to spare, leaf starts bunch and a position waits
       for a chunk. The RTL gives 275,049 cycles and 27,500 compressions against 27,504.
     - serious
     - The guarantee was stated too wide. The spare *S* is now derived for every leaf
       length, and a batch with short rows and a spare under 3 chunks gets the deduction
       D_s (leaves of 81 to 95 and 97 to 112 blocks, after row W1).
     - extra bench shape run ``+tall_log2=8 +m6=8 +c6=128 +m7=6 +c7=256`` (bound with
       D_s)
   * - V3
     - A held row of more than one block picked when no pool entry is free, with four
       chains (one in its last block) and a prepared parent holding all 6. Its chaining
       value would overwrite another job's entry.
     - serious
     - The RTL already picks such a row only when a pool entry is free as the pick sees
       it, and a chain owns its entry until its finalization. The plan's text now says so.
     - every bench run and the stress run check each digest against the model
   * - V4
     - Pick rules 6 and 8 had no "first block written" condition, so a row held before its
       first block was written could be read from a stale chunk.
     - serious as written
     - The RTL holds and picks only rows whose first block is written. Rules 6 and 8 now
       say so.
     - every bench run and the stress run (digests)
   * - V5
     - A group row before the fourth leaf that does not fit before the next due time was
       "not due yet", with no time at which it becomes due.
     - minor
     - It is due at the pace like any message.
     - none (document)
   * - V6
     - CYCLES overflows on covered batches: height 2^24 with leaves of 26 blocks or more.
     - minor
     - The interface states that both counters count modulo 2^32 and that the bound holds
       for windows under 2^32 cycles.
     - none (document)
   * - V7
     - The occupancy table gave 1,280 cycles as the shortest gap for 128-block leaves,
       counting 14 chunks for the chains although no row is held there.
     - minor
     - Corrected to 1,067 cycles.
     - none (document)
   * - V8
     - The change accepted figures just over 10.0 in some batches while rejecting a variant
       for the same, so its acceptance rule was unclear.
     - minor
     - The guarantee is the bound of the interface. The figure of at most 10.0 is the
       requirement on the workload and the 16 widest-row shapes, which the runs check.
     - workload run and the 16 shape runs
   * - V9
     - The plan did not say what an abort, a packer error or a core reset does to the held
       rows, their claim flags and the filler counts.
     - minor
     - A table clear empties the held rows and their flags, and the counts stay at zero
       while the window is closed.
     - bench runs abort, errors and core_reset

A second review of the plan as built (two held rows, the bound with its deductions and
the functional ECO) gave rows W1 to W12.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 34 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - W1
     - One group whose rows come every two leaves can have two rows held at once (five
       matrices of 256 columns and one of 128 at LOG2_HEIGHT 8, one of 256 at 7), so a
       spare counted with one held row overstates what the buffer has.
     - serious
     - The spare counts two held rows for every batch with short rows. The RTL gives
       245,445 cycles and 24,545 compressions against a plain bound of 24,544.
     - extra bench shape run ``+tall_log2=8 +matrices=7 +m5=8 +c5=128 +m6=7 +c6=256
       +plain_bound``
   * - W2
     - Two groups of short rows with leaves of 81 to 95 blocks (five of 256 and one of 64
       at 8, one of 256 at 7, one of 256 at 6) had only D_g, though the buffer has a
       spare of 1 there.
     - serious
     - D_s applies to every batch with short rows, any number of groups. The RTL gives
       246,609 cycles and 24,661 compressions against a plain bound of 24,660.
     - extra bench shape run ``+tall_log2=8 +matrices=8 +m5=8 +c5=64 +m6=7 +c6=256 +m7=6
       +c7=256 +plain_bound``
   * - W3
     - Groups with rows longer than a chunk did not count in D_g: four of 256 at
       LOG2_HEIGHT 10, two of 256 at 8 and two of 256 at 6 had D = 0, and the RTL misses
       the plain bound by 4 (766,868 cycles, 76,680 compressions).
     - serious
     - D_g counts the rows of every group (32 here).
     - extra bench shape run ``+tall_log2=10 +matrices=8 +m4=8 +c4=256 +m5=8 +c5=256 +m6=6
       +c6=256 +m7=6 +c7=256``
   * - W4
     - The interface said the specification derives every term, but D_g rests on measured
       stalls.
     - minor
     - The interface calls D_g an allowance taken from measurement.
     - none (document)
   * - W5
     - The ECO method as written put a new register on its nearest neighbour's clock leaf
       whatever clock gate that leaf is behind, and had no step for clock-gate enables.
     - serious as written
     - The stage takes the neighbour among registers that share the new register's clock
       net in the patched netlist, treats clock-gate enables as endpoints and stops on a
       new clock gate. The specification now says so. Release 1.1 adds registers only on
       the ungated clock.
     - equivalence of the ECO netlist (strict, register by register) and the clock-tree
       check of run 12
   * - W6
     - A removed register that ends its chain has no successor, and a rising-edge register
       inserted among falling-edge ones would change the shift.
     - serious as written
     - The chain's scan-out buffer takes the removed register's scan input. The design has
       no falling-edge register.
     - scan shift check of run 12
   * - W7
     - The plan did not say whether a free flag seen at a pick counts an allocation made
       in the same cycle.
     - minor
     - Stated: every allocation clears its flag in the cycle it is made.
     - none (document)
   * - W8
     - Claiming only the oldest held row does not keep two entries free for a waiting
       parent.
     - minor
     - Reworded: the parent can wait until both rows have gone, and no new row is held
       meanwhile, so it cannot hang.
     - stress run (no hang in 300 batches)
   * - W9
     - The context file section counted eight owned entries, ignoring the scratch entry.
     - minor
     - Corrected for CTX_ENTRIES 7.
     - none (document)
   * - W10
     - The occupancy table gave 860 cycles where its own counting gives 854.
     - minor
     - Corrected.
     - none (document)
   * - W11
     - The Verification section described a plusargs batch wrongly.
     - minor
     - Corrected.
     - none (document)
   * - W12
     - The frozen check's list of removed and moved cells is written by the ECO stage
       itself, so it would pass whatever the stage moved, clock-tree cells included.
     - minor
     - The specification gives what the list holds for release 1.1 (four clock leaf
       buffers left without sinks among the removed cells, no clock cell moved), and the
       clock-tree check runs on the result.
     - clock-tree check of run 12

Release 1.2 changed the scheduler again: a context pool of 7 entries, group rows longer
than a chunk held and spread over the positions in quarter visits at level 2 or more,
level-1 rows held only with leaves over 80 blocks, a row passed only by a long leaf, and a
prepared parent ahead of a due leaf while another parent waits (specification, sections
Scheduler, Filler balance, Long group rows and Message table and arming). A review of that
plan against the requirements, without the rate sections, gave rows X1 to X11. Model
figures come from ``model/mtb_schedule.py`` with release 1.2's switches and the batch
search of ``model/batch_search.py`` (run record 13).

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 34 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - X1
     - A long row on a position that is behind on filler never yields, because a long
       leaf is never due there and the row's blocks do not raise the position's count
       (``7:256 x 6, 5:256 x 2``). The row then runs whole, which spreading was meant to
       prevent.
     - serious
     - The behaviour is real in the RTL and the model. Yielding on a behind position too,
       counting the row's blocks as filler, or both put 94, 14 and 13 of the 515 searched
       batches where spreading acts below the plain bound, against 2, and two more long-row
       shapes of run record 11, so the rule stays. The plan now says what it does and why.
     - model runs of run record 13 (switches ``yieldbehind``, ``countlong``); extra bench
       long-row shapes held to the deducted bound
   * - X2
     - A parent prepared while its own level-queue entry is still held by a node whose
       parent waits for a late spread row would keep the one preparation engine, and the
       batch would hang.
     - serious
     - Not possible in the design: a parent is ready only when its own level-queue entry
       is free, so it is never prepared ahead of its result's place. The plan did not say
       so and now does.
     - stress runs of run record 13 (300 batches at CTX_ENTRIES 8, 60 each at 6 and 12, no
       hang); model search (4,286 batches, no hang)
   * - X3
     - The argument that allocation cannot deadlock left out claims and parked long rows.
     - minor
     - Rewritten with every holder of a context entry and what frees it, labelled an
       argument.
     - RTL runs at CTX_ENTRIES 6 and 12 (run record 13)
   * - X4
     - Read literally, a held one-block row claims a pool entry that nothing frees.
     - minor
     - A one-block row is held without a claim (it needs no entry) and finishes into the
       scratch entry, as the RTL does. Rule 8 now says so.
     - none (document)
   * - X5
     - The chunk count behind the spare and the rate deduction counts a held row as one
       chunk, but held and parked long rows keep their written blocks in the buffer (81-block
       leaves with two held rows of 32 blocks fill all 16 chunks).
     - minor
     - The Block buffer and Rate bound sections count the chunks of held and parked long rows.
     - rate bound check of run record 13 (``model/rate_bound.py``, 4,286 batches)
   * - X6
     - The plan did not say which parked row resumes when several are parked.
     - minor
     - The lowest message-table entry among those ready is the resume candidate, and a leaf
       end takes it only when it is a row.
     - none (document)
   * - X7
     - Three sentences of the plan did not follow from the rules (the oldest held row at a
       leaf end, the count of held rows in arming, no row held with short leaves).
     - minor
     - Reworded; rows are held only with leaves longer than a chunk.
     - none (document)
   * - X8
     - The table clear did not say that it frees the pool entries of parked and claimed
       rows.
     - minor
     - It does in the RTL, and the plan says so.
     - abort test of run record 13 (every new register 0 after a clear)
   * - X9
     - Release 1.0's floorplan script would size the core from release 1.2's larger cell
       area.
     - minor
     - The script keeps the outline frozen at RTL freeze. Release 1.2's utilization is 54.5%.
     - frozen check of sign-off (outline, pins, ports)
   * - X10
     - No test or model run covered any CTX_ENTRIES other than 8.
     - minor
     - RTL bench runs at 6 and 12 (a long-row batch at levels 2 and 3, a short-leaf batch
       with a level-1 group) and 60 stress batches at each size passed without a hang.
     - run record 13
   * - X11
     - The scan chain length in the plan was release 1.1's.
     - minor
     - Corrected to 1,064 and 1,065 flops, 10.7 us.
     - scan shift check

A second review of release 1.2's plan covered the rate guarantee alone (the interface's
section Rate and the specification's sections Block buffer, Rate counters and Rate bound),
with the scheduler's sections as the rules it rests on. It gave rows Y1 to Y11. It found
no batch that breaks the bound, and checked the pass lemma at both ends of the window, both
worked examples, the spare table and the conversions of latencies to passes.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 34 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - Y1
     - The row-queue term took 12 cycles from a group-level parent's pick to the next row of
       its group, while section Level queues said that a row digest keeps its entry until
       the parent's second block issues, 46 cycles after the pick.
     - serious
     - The RTL frees the row entry at the row refill, four to seven cycles after the issue,
       so the 12-cycle path stands. Section Level queues was wrong and is corrected, and the
       path is written out.
     - rate bound check of run record 13
   * - Y2
     - The stream term took 2.2 cycles a block, but every matrix row is a packet of its own,
       so a block can take up to 9 beats (seven matrices of one column with a level-1 group:
       33 passes a row, not 27).
     - serious
     - The stream is counted in beats from every matrix's columns, in the specification,
       the interface, ``model/rate_bound.py`` and the testbench.
     - rate bound check; testbench function equal on 4,286 shapes
   * - Y3
     - Positions within one held row of the mean can be 32 blocks apart, so a leaf can lack
       up to 6 - *S* chunks, not 3 - *S*, and spares of 3 to 5 got no chunk term.
     - serious
     - P_s is 160 ceil((6 - *S*) / 3) + 4 passes per held row where *S* < 6, and the premise
       is listed among the argued steps.
     - rate bound check
   * - Y4
     - One height with leaves of 113 to 127 blocks has a spare of 0, and nothing bounds how
       far the parents' filler counts drift apart, yet *D* was 0.
     - serious
     - A term P_l of one chunk wait per leaf where *S* < 3 at one height (0 for 128-block
       leaves, so ``6:256 x 8`` is still held to the plain bound). The example
       ``6:256 x 7, 6:4`` runs 68,361 cycles with 6,837 compressions, one over the plain
       bound.
     - rate bound check; bench run oneblock (plain bound)
   * - Y5
     - The interface counted every other held or spread group in P_g, the specification only
       those at level 2 or more.
     - minor
     - The specification now counts every other group, as the interface and the model did.
     - none (document)
   * - Y6
     - Section Level queues and the rate sections disagreed on when a node's queue entry is
       freed.
     - minor
     - At its parent's preparation, as the RTL does. No path changes.
     - none (document)
   * - Y7
     - The text said that *D* exceeds the plain bound on some small batches, but it can exceed
       the whole batch's work at any size (2.53 times for two spread groups at LOG2_HEIGHT 20).
     - minor
     - Both documents say so, with examples.
     - none (document)
   * - Y8
     - A row set aside with the next cycle's pick suppressed can cost a position one pass,
       which no term named.
     - minor
     - P_a adds one pass per row of the held and spread groups.
     - rate bound check
   * - Y9
     - Long leaves leave at most 7 - *m* matrices for groups, not 8 - *m*.
     - minor
     - Corrected.
     - none (document)
   * - Y10
     - Parents are 1 / (*B* + 1) of the work, not about 1%.
     - minor
     - Corrected.
     - none (document)
   * - Y11
     - The window reaches 2\ :sup:`32` cycles with leaves of 25 blocks, not 26.
     - minor
     - Corrected.
     - none (document)

A review of release 1.3's power plan (section Power, and the sentences it changed in
Clocks, resets and modes, Clock tree and Memory clocks) looked for faults at limits and
mode changes: scan shift, reset and abort, the gated memory clocks against their lead and
hold, the gates' enable timing, glitches, reads of a disabled bank and the figures. It gave
rows Z1 to Z4. It found nothing in scan shift, reset and abort, glitches and crossings, or
reads of a disabled bank: read data is used only in the cycle after a read, which the gate
clocks, and nothing reads the level queue write data outside a write.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 34 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - Z1
     - Section Memory clocks still put each bank's own clock pin on a leaf and its lead
       buffer beside that pin. Followed as written, the four block buffer banks would take
       their clock from a level-3 net past their gates, which would then drive nothing, and
       8.7 mW of the saving would be lost.
     - minor
     - The gate takes the bank's place: it hangs on a leaf or on the bank's own lead
       buffer, and the stage stops unless each bank's clock pin is driven by its own gate.
     - clock-tree stage, power run of run record 14
   * - Z2
     - The 45 ps cap on a bank's lead ignored the gate's own delay *d*. The bank now clocks
       *d* after the gate's pin, so a direct register-to-bank path needs 44 + 1.05 *d* of
       lead at the gate, over the cap for *d* of 10 ps, and a level queue bank that needed
       no lead can need one.
     - minor
     - The lead is measured at the bank's clock pin, through the gate, and capped there.
     - hold at the bank inputs, run record 14
   * - Z3
     - The plan did not say where the level queue write data is zeroed. At the banks it would
       save nothing, since the 409 repair buffers upstream would still toggle; before the
       fork to the context file write port it would store zero chaining values (block 6 of
       the 400-byte example would finish from zero).
     - minor
     - The zero is applied in the scheduler on the queue's branch alone
       (``lq_wr_data``), and the context file still takes the loop's digest.
     - bench (kat and workload on RTL and netlists), power run of run record 14
   * - Z4
     - The savings were partly not derived: the memory gates give 19.4 mW, not 19.5, before
       their own clock power, and the 8 to 10 mW of the gates that synthesis adds came from
       counts, without the gates' own power. Without it the goal rested on a 1.3 mW margin.
     - minor
     - The figure for the added gates is the timer's what-if (10.1 mW on the flops' clock
       pins) less about 1 mW for 600 gates, an estimate, and the layout's power run decides.
     - power run of run record 14

A review of release 1.4's plan (the 1.1 GHz speed grade: clk at 909 ps, synthesis against
it, no BUFx2 or BUFx3 in the clock tree and the memory lead buffers at their tree points)
looked for faults at limits and mode changes. It gave rows A1 to A7. It found the resets,
the START handshake and the APB refill sound at 909 ps: the stated 64 clk cycles of
``rst_n`` are 58.2 ns, and the APB side sees the core in reset (within 33.6 ns) and a
dropped START request reaches the core (within about 44.5 ns) with 13.7 ns to spare, against
19.5 ns at 1.0 GHz. Abort, packer error, the first cycle after start, the fit test, the
position compare and scan shift are counted in cycles. There is no RTL change in release
1.4, so no RTL row.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 34 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - A1
     - The plan gave the memory lead no corner. Over a branch of 150 um a lead of 45 ps at
       SS would be about 7 ps at FF, too little for hold, and a lead of 19.3 ps at FF would
       cost about 68 ps of setup at SS on the bank's inputs and gate enable.
     - serious
     - The stage chooses and caps the lead at FF, where hold needs it, as before. Its cost
       at SS is read on the routed layout: in release 1.4 bank 0 takes 37.1 ps at FF and
       its inputs keep 183.6 ps of setup at SS, the other banks more.
     - memory timing of ``make release-1.4-hold-report``, sign-off slack (run record 15)
   * - A2
     - An unbuffered branch of 150 um on M5 would give the gate's clock pin about 117 ps of
       slew at SS, over what the plan rejects on the padded branches.
     - minor
     - None needed as built: the branch is driven by the leaf's own cell size (BUFx12f) at
       the tree point and routed by the router, and the bank 0 gate, 126 um away, sees
       43.4 ps at SS. The sign-off clock checks judge the slew at every clock pin.
     - own clock check, sign-off clocks (run record 15)
   * - A3
     - The plan worked out only the input side of the streams. An output path keeps
       909 - 450 - 30 = 429 ps on ``row_tready`` and 479 ps on the digest stream for its
       launch insertion, clock-to-output and route, 9 to 29 ps of route at the 350 ps cap.
     - serious
     - Budgets stated in the specification (section Budgets). ``row_tready`` comes from a
       register. The layout measures +198.7 ps on ``row_tready`` and +170.1 ps on the
       digest outputs at SS; their registers are within sign-off's port skew.
     - sign-off slack and clocks (port skew), run record 15
   * - A4
     - The loop's budget did not close as written, and the +7 to +29 ps came from the
       flow's own timing, which might leave out the derates.
     - serious
     - The flow's timer reads the same SDC with its 5% derates on extracted wires. The
       budget is restated in the specification with clock-to-output inside the cell
       delay, and sign-off's own timing decides.
     - sign-off slack of trial b (36 of 36) and of release 1.4 (run record 15)
   * - A5
     - The memories' typical-only model with a 10% derate may hide about a third of their
       own delay at SS, more than the loop's margin at 909 ps.
     - minor
     - Memory paths are reported apart and marked as estimates: +82.9 ps on the reads and
       +92.6 ps on the inputs at SS in release 1.4. Listed as open in the README.
     - run record 15
   * - A6
     - The power prediction held the 18.0 mW of memory power fixed, though 1.1 GHz makes
       10% more accesses a second.
     - minor
     - No change: the 18.0 mW is a fixed figure of the locked limits that sign-off adds
       whatever the clock, and the memories' Liberty power, clock pins and accesses
       included, is in the part that scales.
     - power of run record 15
   * - A7
     - If the locked testbench fixed its clock at 1,000 ps or its reset lengths in
       nanoseconds, the power at 1.1 GHz would be 10% low and the reset minimum untested.
     - minor
     - The testbench takes ``+period_ns`` and sets the core reset to 64 clk periods (58.2 ns
       at 909 ps, above 4 pclk cycles). Sign-off adds ``+period_ns=0.909`` from the
       design description to every run, the workload's included.
     - bench at 0.909 ns (16 of 16), power of run record 15

A review of release 1.5's plan (spare cells for metal-only changes, sections Spare cells
and Release 1.5 of the specification, and the timing models of scan shift) worked the
example change, the sizing, the chains, the clock tree, leakage and utilization through
the plan's own figures and the kit's libraries. It gave rows B1 to B9. It found sound the
cluster's size (6.64 um of row), the reach's wire delay (about 36 ps at SS over 30 um,
3.9% of 909 ps), the full-scan argument for a used spare flop, the COMPRESSIONS bound
(2,164,260,863 below 2^32), the lack of any timing exception for the spares, the antenna
side (the kit's LEFs carry no antenna rules) and the spares' share of power (about
2 uW of leakage, about 0.13 mW of clock power). The first plan had a 20 um grid, fill-in
at 30 um, tie levels by stack and the sticky bit read from a clk flop; rows B1 to B9
answer that plan.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 34 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - With release 1.0's cell area (12,103.6 um2, the figure that set the outline) the
       spares take the starting utilization to 54.66%, over 54%, and no cluster fits.
     - serious
     - The plan now derives the figure from release 1.5's own netlist, 11,604.6 um2 after
       the scan swap (53.01%), and the spares' 270.0 um2 take it to 53.62%. The floorplan
       check counts the spares in and fails over 54%.
     - floorplan check (``make release-1.5-ci-flow``, CI), run record 16
   * - B2
     - Holding only bit 0's carry at 0 leaves bit 0 toggling, so from 0xFFFFFFFD the count
       runs FE, FF, FE, FF and a snapshot can take 0xFFFFFFFE.
     - serious
     - The change also moves bit 0's own next-state pin onto the hold net, as the gate
       list does, and the plan now says so. No gate is added.
     - cycle simulation of the edited netlist: FD, FE, FF, FF, FF with the pin moved, and
       the failing sequence without it (run record 16)
   * - B3
     - A 31-input AND of two-input spares takes 30 gates, not 23, and the east half's result
       crosses the level queue block (about 93 um), outside the 30 um reach.
     - minor
     - The detector reuses three partial products of the incrementer and three existing
       inverters, which leaves 22 gates (31 in the scheduler in all), and the long wire
       goes through a spare buffer. No cell kind is added.
     - gate list and cycle simulation (run record 16)
   * - B4
     - STATUS bit 16 read a clk flop, qualified by ``code_valid``. A core reset alone while
       done clears the flop at a clk edge during an APB read, which then samples an
       unsynchronized bit.
     - serious
     - A pclk spare flop captures the sticky bit on the synchronized done, as ``cycles_p``
       captures CYCLES, and bit 16 reads it. Clusters within 30 um of a pclk register
       carry such a flop (42 in release 1.5).
     - cycle simulation with a core reset alone while done and STATUS read in every pclk
       cycle (18 reads, bit 16 stayed 1), run record 16
   * - B5
     - The AO22 on the carry chain costs about 95 ps at 20 um and 120 ps at 30 um, not 50 ps.
     - minor
     - The plan gives the chain's slack on release 1.5's layout (145.1 ps at SS) and the
       AO22's cost by distance (about 50 ps from the nearest cluster, 4 um away, 125 ps at
       the reach), with a fallback that takes the gate off the chain.
     - period report of release 1.5's layout (run record 16)
   * - B6
     - The tie levels by stack are not the lowest leakage at SS: BUFx2, AOI21 and AOI22 leak
       less with the other level (2,224 against 1,547 pW for the buffer).
     - minor
     - Each kind's level now follows the SS library: NOR2, buffer and AO22 inputs high,
       all others low.
     - spare report (ties), power of run record 16
   * - B7
     - On the 20 um grid the fourth cluster lies exactly 30 um from a register midway along
       a grid line, so legalization can leave two clusters in reach.
     - minor
     - The grid pitch is 18 um and the fill-in works to 27 um, which leaves 3 um of the
       reach for legalization.
     - spare report on the final layout: four clusters within 30 um of every register
       outside the west macro channel (run record 16)
   * - B8
     - About 300 row packer registers in the west macro channel have no cluster within
       30 um, because the channel is kept clear.
     - minor
     - Kept: the channel stays free of spares. The plan states that a change there reaches
       a cluster about 65 um away through a spare buffer, at about 80 ps of wire.
     - spare report (registers without four clusters, by unit)
   * - B9
     - Shift holds ``scan_en`` at 1 and functional mode at 0, so neither model carries its
       setup or hold, and the switch between shift and capture is untimed at the cluster.
     - minor
     - The shift models are written with ``scan_en`` timed, and the check requires and
       compares its arcs on clk.
     - model check of the shift views (``make release-1.5-handoff``)

A review of release 1.6's plan (CYCLES saturating with STATUS bit 16 as a metal-only ECO
on release 1.5's spares: the RTL change, the plan file, the planner and the ECO stage, and
the routing of trial 16) checked every new gate function against the patched RTL in every
register state, traced the cones of the eight existing nets that the plan taps, and
compared the trial's routing with release 1.5's net by net. It ran no timing, simulation
or proof. It gave rows C1 to C14, two serious, both about the routing.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 34 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - Nets that already climb to M6 and M7 are left out of the M2 to M5 range, and in
       trial 16 the router joins bit 13's new branch to its M7 wire with a new M6 wire and
       V5 and V6 vias, so a frozen V5 to M9 fails.
     - serious
     - The planner takes such a bit at its far end, where its loads are, and the V6 via and
       the M7 change are gone. The branch still joins on M6 beside the memories' west edge
       (one M6 segment, two V5 vias). Holding the net to M5 routes it anew and moved 87
       other nets (trial 19), so V5 and M6 are listed as changed and V6 to M9 are frozen.
     - sign-off frozen (V6 to M9), ``make release-1.6-masks`` (run record 17)
   * - C2
     - The router moves wires of nets outside the plan, a clock net among them
       (``clknet_0__018236_``, 0.048 um), so ``nets_rerouted`` exceeds the plan's count;
       dont_touch does not stop it.
     - serious
     - Nets that only gain pins keep their wires, blockages keep new routes out of the
       memory channels, a cluster gives at most six cells, and two spares beside a clock
       buffer and a scan wire are left out (``eco/cycles_sat_avoid.txt``). The stage
       compares every net with release 1.5 and stops on any other change. The dont_touch
       hold, which did nothing, is gone.
     - route check of the ECO stage (111 nets changed, all the plan's), sign-off frozen and
       goal ``nets_rerouted`` (run record 17)
   * - C3
     - M5 is vertical, so an M5-only rule for the east to west net cannot hold; the router
       breaks it and takes M4 along the die's north edge, about 195 um against the plan's
       93 um, and the detector path is missing from the report.
     - minor
     - The rule is gone; the blockages send the net around the north end of the memories
       on M4 and M5 on purpose, and the specification gives the detour. The stage reports
       every new register input at SS and FF.
     - ``final_eco_endpoints.rpt`` of the ECO stage (run record 17)
   * - C4
     - The plan quoted setup and hold of older trials, reported functional mode only, cut
       the report at ten endpoints and appended to an old report.
     - minor
     - Figures come from the final database and sign-off; the report is written anew, with
       each new endpoint at both corners. Shift mode is sign-off's timing check.
     - sign-off timing in both modes (run 39)
   * - C5
     - The hold gate could be NAND2(INV(QN0), flag QN), which takes the flag's inverter off
       the chain and gains about 60 ps.
     - note
     - Not taken: the chain meets 909 ps with the AO22 (run record 17), and the plan keeps
       the example change's gate.
     - sign-off timing (run 39)
   * - C6
     - STATUS bit 16 keeps the last batch's value after START while DONE, ERROR and
       ERROR_CODE clear, so a read right after START shows the old batch's saturation.
     - minor
     - Kept: the bit qualifies the CYCLES value that a read returns, and CYCLES keeps the
       last batch's value too. The interface gives this rule and each reset's outcome.
     - saturation test, case of a batch after a saturated one
   * - C7
     - The interface still says CYCLES counts modulo 2^32 and has no bit 16.
     - minor
     - The interface gives CYCLES_SAT, its meaning with CYCLES, and its value after START,
       each reset alone and both; the specification has section Release 1.6.
     - interface, sections Registers and Requests that meet
   * - C8
     - The proof's netlist export drops every spare, the used ones included.
     - minor
     - The export for release 1.6 keeps the plan's spares and their ties and names the
       three spare flops after the registers of the synthesized netlist.
     - ``make release-1.6-equivalence`` (run record 17)
   * - C9
     - A crossing entry with the RTL name of the sticky matches nothing in the final netlist.
     - minor
     - The entry names ``spare_83_flop_0``.
     - sign-off crossings (run 39)
   * - C10
     - No bench run reaches saturation, so mutants of the new logic survive and the set
       lines stay uncovered.
     - minor
     - The sign-off bench may not force the count, so the forced saturation test is an own
       check on the RTL and the netlist. Sign-off's coverage and mutant checks are judged
       as they fall (run 39).
     - sign-off coverage and mutants (run 39), ``make cycles-sat``
   * - C11
     - The test plan lacked cases: a last leaf exactly at the top, a leaf after the hold, a
       second batch, each reset alone after a saturated done, both resets, a reset in mid
       batch and then START.
     - minor
     - ``+test=cycles_sat`` covers each of them on the RTL and the ECO's netlist, and the
       netlist runs also from all-ones and random starts.
     - ``make cycles-sat`` (run record 17)
   * - C12
     - The stage clears dont_touch on every net it reconnects and never restores it.
     - minor
     - It records each net's dont_touch and restores it after routing.
     - ``flow/metal_eco.tcl``
   * - C13
     - No fault: every tapped net has exactly the assumed function, and every new next
       state equals the patched RTL in every state.
     - note
     - None.
     - ``make release-1.6-equivalence``, sign-off equiv
   * - C14
     - No fault: after power-up the sticky is unknown until START and the flag until the
       core reset, and no unknown reaches a read.
     - note
     - None.
     - own four-state reset run on the patched RTL

A review of release 1.7's plan (the three repairs of release 1.6: the row packer's stop on
an abort, the STATUS word while the core enters reset, and the refill after ``presetn``
with synchronizers of busy and done that keep no reset, together with the clock-ratio
limit and the insertion check with the late derate) worked the cases edge by edge on both
clocks in a small model of the pclk rules, with every outcome of the synchronizers' first
stages. It read no RTL and ran no simulation. It gave rows D1 to D5, two serious, both on
the edge where the done and the core's reset meet, and both fixed in the RTL before the
layout.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 34 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - A batch ended by ABORT (code 3), and pclk sees its done rise and the core's reset on
       one edge. The read answered there shows BUSY 0 and LOST 0, which says that the
       capture won, but ERROR and ERROR_CODE still 0 from the registers that the same edge
       loads. The next read shows code 3.
     - serious
     - The synchronized done counts only while the core is not seen in reset, so on that
       edge the reset wins: no capture, BUSY 0 and LOST 1 in the same read, and the
       previous values stay.
     - bench core-reset run (back-to-back STATUS reads through 30 core resets), refill
       unit bench
   * - D2
     - ``presetn`` and ``rst_n`` overlap after a batch with DONE = 1. The unreset done
       synchronizer still holds 1 when the core's reset clears done, and the refill's first
       edge captures the old root, counters, code 3 and CYCLES_SAT, where both resets must
       leave them 0.
     - serious
     - The same rule: the capture needs the core seen out of reset, and the copy of the
       core's reset state reads "in reset" until the refill's last edge, so the capture
       falls there, on settled copies of both.
     - bench both-resets run, refill unit bench
   * - D3
     - The new text "STATUS shows it within 3 pclk edges" after the root is one edge short:
       the first answer with DONE = 1 comes on the 4th edge, the 5th when the first stage
       resolves late.
     - minor
     - The interface gives 4 (5 when the synchronizer resolves late), with the 51 clk
       cycles measured from the root beat to done.
     - measured in simulation (run record 18)
   * - D4
     - The new text that a batch ending during the refill reads BUSY 0 and DONE 1 from the
       first answered read holds only for a done raised before the refill.
     - minor
     - The interface row says so: a done raised before the refill is captured on its last
       edge, one raised later is seen as at any other time.
     - refill unit bench
   * - D5
     - The plan's refill left open whether the "seen in reset" rule applies while the copy
       of the core's reset state still holds its reset value, which would clear a DONE set
       on the refill's first edge and set LOST.
     - minor
     - The refill applies no such rule (it only loads BUSY and sets DONE), and with D2's
       fix the capture falls on the refill's last edge.
     - bench apb-reset run, refill unit bench

The review also found these right: no row beat is taken after the ABORT transfer completes
at a ratio of six or more, an abort request cut by ``presetn`` still reaches the core, an
ABORT and a stream error found late end the batch with one code, the packer's input buffer
is flushed before the next batch, no refill edge sees busy fall before done, a START cannot
meet the refill, the six-to-one derivation holds with margin, the core reset's minimum
length still covers a slow pclk, and the unreset synchronizers settle before the refill
after power-up. Three points it could not settle from the plan were checked in the RTL: the
abort request falls on the capture of the batch's done, on an accepted START or when the
core is seen in reset, each before the next START's request rises; the START handshake
returns to idle on the edge that sees the acknowledge, so the done of a batch is always
seen in idle; and the digest output presents no new beat once the batch has left the run
state, at most 4 clk edges after the ABORT's answering edge.

Not reviewed
============

No review reached these points, so the specification and the testbench cover them
without a review finding:

* the 350 ps insertion cap against the clock pin position, the trunk and the clock gates,
* the static IR drop with the stated macro power (release 1.5's review covered only the
  spares' share of it),
* scan: chain balance, the separate pclk chain and the shift simulation (release 1.5's
  review covered only the spare flops' place in the chains),
* context-entry allocation at CTX_ENTRIES = 6 with a long injected group (the bench passes
  at 6 but misses the rate there; the size chosen is 8 since release 1.2),
* the scheduler's priorities and their effect on the sustained rate.
