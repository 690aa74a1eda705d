====
Runs
====

Each row is one run of the flow that decided something. Timing is at the SS corner with
5% derates and 30 ps setup uncertainty; placed figures use ideal clocks (before the
tree), so hold is not repaired there. Area is standard-cell area in the database. The
records beside this file give the cause and the fix for each deciding run.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Worst hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - 01
     - ab58946 plus scheduler work in progress (CTX_ENTRIES 8)
     - placement and repair
     - +33.4
     - 0
     - -10.8 (unrepaired)
     - not routed
     - not routed
     - 12,345 after scan swap
     - `01_trial_netlist.rst`
   * - 02
     - 472bbf8 (CTX_ENTRIES 7)
     - placement and repair
     - +34.7
     - 0
     - -10.4 (unrepaired)
     - not routed
     - not routed
     - 12,835 after repair (24,677 with macros)
     - `02_context_entries.rst`
   * - 04
     - e4e5fe5 (CTX_ENTRIES 7)
     - final database, GDS, whole sign-off
     - +35.6 (sign-off)
     - 0
     - +16.4 at FF (sign-off)
     - 0
     - 0 (router), 0 (deck)
     - 13,517 (58% of the core)
     - `04_first_full_pass.rst`
   * - 05
     - 4893180 (layout of e4e5fe5)
     - whole sign-off, SIGNOFF PASS
     - +35.6 (sign-off)
     - 0
     - +16.4 at FF (sign-off)
     - 0
     - 0 (router), 0 (deck)
     - 13,517 (58% of the core)
     - `05_signoff_pass.rst`
   * - 06
     - f52f87d plus the stress test (ab3717d)
     - RTL simulation, 300 random batches, all pass
     - not a layout run
     - 
     - 
     - 
     - 
     - 
     - `06_stress.rst`
   * - 07
     - f52f87d, scratch copies of the RTL
     - RTL simulation of 16 widest-row shapes, cause of the rate misses
     - not a layout run
     - 
     - 
     - 
     - 
     - 
     - `07_rate_misses.rst`
   * - 08
     - 14ec880
     - whole sign-off: 28 passed, record failed (figures moved from run 05)
     - +37.6 (sign-off)
     - 0
     - +9.3 at FF (sign-off)
     - 0
     - 0 (router), 0 (deck)
     - 13,046 (57% of the core)
     - `08_hold_repair.rst`
   * - 09
     - layout of run 08, figures recorded at 10903af
     - whole sign-off with --record, SIGNOFF PASS (28 passed)
     - +37.6 (sign-off)
     - 0
     - +9.3 at FF (sign-off)
     - 0
     - 0 (router), 0 (deck)
     - 13,046 (57% of the core)
     - `09_release.rst`
   * - 10
     - 10903af, fresh clone, empty build folder
     - make release: SIGNOFF PASS with the release bars (29 passed), own checks and hand-off views pass
     - +37.6 (sign-off)
     - 0
     - +9.3 at FF (sign-off)
     - 0
     - 0 (router), 0 (deck)
     - 13,046 (57% of the core)
     - `09_release.rst`

   * - 11
     - f2f9598, fresh clone, empty build folder
     - make signoff, which at that commit covered release 1.0 alone: rebuilt with a final
       DEF equal to run 10's, SIGNOFF PASS (29 passed), own checks and hand-off views pass
     - +37.6 (sign-off)
     - 0
     - +9.3 at FF (sign-off)
     - 0
     - 0 (router), 0 (deck)
     - 13,046 (57% of the core)
     - `10_rate_fix_eco.rst`
   * - 12
     - 393a64f, fresh clone, empty build folder
     - make signoff-1.1: release 1.0, patched synthesis, functional ECO, whole sign-off of
       release 1.1: SIGNOFF FAIL (electrical: six APB inputs without a buffer; record:
       no row yet; goals open on the tool)
     - +25.4 (sign-off)
     - 0
     - +6.2 at FF (sign-off)
     - 0
     - 0 (router), 0 (deck)
     - 13,077 (57% of the core)
     - `10_rate_fix_eco.rst`
   * - 13
     - addfc5d, fresh clone
     - make signoff-1.1 with --record: SIGNOFF OPEN (28 passed, goals open on the tool),
       own checks, equivalence and hand-off views pass
     - +28.3 (sign-off)
     - 0
     - +6.0 at FF (sign-off)
     - 0
     - 0 (router), 0 (deck)
     - 13,077 (57% of the core)
     - `10_rate_fix_eco.rst`
   * - 14
     - 1daf511, fresh clone
     - make signoff-1.1 with --release: build with both final DEFs equal to run 13's;
       SIGNOFF FAIL on the record (16 shape figures new to it), mutant 14 survives at the
       release bars
     - +28.3 (sign-off)
     - 0
     - +6.0 at FF (sign-off)
     - 0
     - 0 (router), 0 (deck)
     - 13,077 (57% of the core)
     - `10_rate_fix_eco.rst`
   * - 15
     - e94502a and the W2 figure's name (committed as 81c9735)
     - sign-off's bench alone with --record: 17 shape figures written to runs/signoff.csv
     - (not run)
     - (not run)
     - (not run)
     - (not run)
     - (not run)
     - (not run)
     - `10_rate_fix_eco.rst`
   * - 16
     - 81c9735, fresh clone
     - make signoff-1.1 with --release: SIGNOFF PASS (30 passed), final DEF equal to run
       13's, own checks, equivalence and hand-off views pass; release 1.1 signed off
     - +28.3 (sign-off)
     - 0
     - +6.0 at FF (sign-off)
     - 0
     - 0 (router), 0 (deck)
     - 13,077 (57% of the core)
     - `10_rate_fix_eco.rst`
   * - 17
     - ea7c8e9 (first candidate for release 1.2)
     - make release-1.2-gds, -checks and -equivalence: release 1.0's flow on the patched
       copy at the same outline, pins, macros, grid and clock entry; checks and proofs pass
     - +22.5 (flow)
     - 0
     - +7.5 at FF (flow)
     - 0
     - 0 (router)
     - 13,214 (57% of the core)
     - `12_release_1_2_candidate.rst`
   * - 18
     - ea7c8e9, build of run 17
     - make signoff-1.2 with --record: SIGNOFF PASS (29 passed); the hand-off model check
       fails on one figure (dig_tready, 5.2 ps)
     - +34.2 (sign-off)
     - 0
     - +7.0 at FF (sign-off)
     - 0
     - 0 (router), 0 (deck)
     - 13,214 (57% of the core)
     - `12_release_1_2_candidate.rst`
   * - 19
     - aa24022 (release 1.2), figures recorded at 90fe1c8
     - make release-1.2-gds, then make signoff-1.2 with --record: SIGNOFF PASS (29 passed),
       own checks and hand-off views pass
     - +39.3 (sign-off)
     - 0
     - +6.6 at FF (sign-off)
     - 0
     - 0 (router), 0 (deck)
     - 13,200 (57% of the core)
     - `13_release_1_2.rst`
   * - 20
     - d3bb400, fresh clone
     - make release: SIGNOFF PASS with the release bars (30 passed), final DEF equal to
       run 19's, own checks, hand-off views and floorplan comparison pass; release 1.2
       signed off
     - +39.3 (sign-off)
     - 0
     - +6.6 at FF (sign-off)
     - 0
     - 0 (router), 0 (deck)
     - 13,200 (57% of the core)
     - `13_release_1_2.rst`
   * - 21
     - 4c361b9, fresh clone (the tree holds release 1.2)
     - make functional-eco-gds release-1.2-gds: final DEFs of releases 1.0, 1.1 and 1.2
       rebuilt from the tree with the patches taken back, each equal by SHA-256 to the
       earlier runs' (11, 16, 20)
     - (not run)
     - (not run)
     - (not run)
     - 0
     - 0 (router)
     - as runs 11, 16 and 20
     - `14_release_1_3.rst`
   * - 22
     - 8373f3c, fresh clone, empty HOME
     - make ci: 7 of 7 parts passed in 18 minutes (lock and design on the older
       configurations)
     - (not run)
     - (not run)
     - (not run)
     - (not run)
     - (not run)
     - (not run)
     - `14_release_1_3.rst`
   * - 23
     - 6a1d119 (release 1.3), figures recorded at d923d28
     - make signoff-1.3 with --record: SIGNOFF PASS (29 passed, goals 23 of 23, power
       50.4 mW), own checks, hand-off views, forced clears and floorplan comparison pass
     - +37.7 (sign-off)
     - 0
     - +6.8 at FF (sign-off)
     - 0
     - 0 (router), 0 (deck)
     - 12,487 (55% of the core)
     - `14_release_1_3.rst`
   * - 24
     - eb74505 (design of 6a1d119), fresh clone outside the workspace
     - make release: SIGNOFF PASS, 29 passed with the release bars, lock not applicable
       there; final DEF equal to run 23's
     - +37.7 (sign-off)
     - 0
     - +6.8 at FF (sign-off)
     - 0
     - 0 (router), 0 (deck)
     - 12,487 (55% of the core)
     - `14_release_1_3.rst`

   * - 25
     - d923d28, fresh clone, empty HOME
     - make ci: 8 of 8 parts passed in 19 minutes, at low priority beside a first start of
       the release run, which the machine's replacement stopped
     - (not run)
     - (not run)
     - (not run)
     - (not run)
     - (not run)
     - (not run)
     - `14_release_1_3.rst`
   * - 26
     - eb74505, fresh clone, new machine
     - final DEFs of releases 1.0, 1.1 and 1.2 rebuilt from release 1.3's tree, equal by
       SHA-256 to runs 11, 16 and 20
     - (not read)
     - (not read)
     - (not read)
     - (not read)
     - (not read)
     - (not read)
     - `14_release_1_3.rst`
   * - 27
     - 79a5b84
     - make schedule-check: the scheduling model gives the RTL's CYCLES and COMPRESSIONS on
       108 of 108 batches
     - not a layout run
     - 
     - 
     - 
     - 
     - 
     - `14_release_1_3.rst`
   * - 28
     - 7056b85, fresh clone, empty HOME
     - make ci: 8 of 8 parts passed in 18.4 minutes, beside run 24 at low priority
     - (not run)
     - (not run)
     - (not run)
     - (not run)
     - (not run)
     - (not run)
     - `14_release_1_3.rst`
   * - 29
     - 84f12b8 (design of 6a1d119), fresh clone beside the lock
     - make release: SIGNOFF PASS, 30 passed with the release bars, lock among them; final
       DEF equal to run 23's
     - +37.7 (sign-off)
     - 0
     - +6.8 at FF (sign-off)
     - 0
     - 0 (router), 0 (deck)
     - 12,487 (55% of the core)
     - `14_release_1_3.rst`
   * - 30
     - 24ff698 (release 1.4), figures recorded at 8f99ca1
     - make signoff (release 1.4) with --record: SIGNOFF PASS (29 passed, goals 24 of 24,
       period 0.909 ns, power 54.8 mW), own checks, hand-off views, forced clears,
       clock-gate checks and floorplan comparison pass; trials a to f before it
     - +38.6 (sign-off, at 909 ps)
     - 0
     - +6.5 at FF (sign-off)
     - 0
     - 0 (router), 0 (deck)
     - 12,606 (55.6% of the core)
     - `15_release_1_4.rst`
   * - 31
     - 77974ac (release 1.4), fresh clone beside the lock
     - make release: SIGNOFF PASS, 30 passed with the release bars, lock among them, goals
       24 of 24, record 37 of 37; final DEF equal to run 30's (34a00e51); own checks,
       hand-off views, forced clears, clock-gate checks and floorplan comparison pass
     - +38.6 (sign-off, at 909 ps)
     - 0
     - +6.5 at FF (sign-off)
     - 0
     - 0 (router), 0 (deck)
     - 12,606 (55.6% of the core)
     - `15_release_1_4.rst`
   * - 32
     - 77974ac, fresh clone, empty HOME
     - make ci: 9 of 9 parts passed in 15.3 minutes, release 1.4 in full, beside run 31
       at low priority
     - (not run)
     - (not run)
     - (not run)
     - (not run)
     - (not run)
     - (not run)
     - `15_release_1_4.rst`
   * - 33
     - 77974ac, fresh clone
     - make release-1.3-gds: release 1.3 rebuilt from release 1.4's tree, final DEF equal
       to run 23's (e73b54c7)
     - (not read)
     - (not read)
     - (not read)
     - (not read)
     - (not read)
     - (not read)
     - `15_release_1_4.rst`
   * - 34
     - 7589d5a's flow with a 20 um grid only (release 1.5 trial a), then trials b to d
     - final database and GDS; sign-off with --only structure, placement, equiv, electrical,
       slack and clocks: all passed (SIGNOFF PARTIAL)
     - +27.1 (sign-off, at 909 ps)
     - 0
     - +5.3 at FF (sign-off)
     - 0
     - 0 (router)
     - 12,781 (sign-off)
     - `16_release_1_5.rst`
   * - 35
     - ca2d03c's flow (release 1.5), figures recorded at f49674d
     - make signoff (release 1.5) with --record: SIGNOFF PASS (29 passed, goals 24 of 24,
       period 0.909 ns, power 55.1 mW), own checks, hand-off views of both modes, forced
       clears, clock-gate checks, spare report and floorplan comparison pass
     - +34.5 (sign-off, at 909 ps)
     - 0
     - +5.4 at FF (sign-off)
     - 0
     - 0 (router), 0 (deck)
     - 12,895 (56.3% of the core)
     - `16_release_1_5.rst`
   * - 36
     - ca2d03c, fresh clone
     - make release-1.4-gds: release 1.4 rebuilt from release 1.5's tree, final DEF equal
       to run 30's (34a00e51)
     - (not read)
     - (not read)
     - (not read)
     - (not read)
     - (not read)
     - (not read)
     - `16_release_1_5.rst`
   * - 37
     - f49674d (release 1.5), fresh clone beside the lock
     - make release: SIGNOFF PASS, 30 passed with the release bars, lock among them, goals
       24 of 24, record 37 of 37; final DEF equal to run 35's (68628bff); own checks,
       hand-off views of both modes, forced clears, clock-gate checks, spare report and
       floorplan comparison pass
     - +34.5 (sign-off, at 909 ps)
     - 0
     - +5.4 at FF (sign-off)
     - 0
     - 0 (router), 0 (deck)
     - 12,895 (56.3% of the core)
     - `16_release_1_5.rst`
   * - 38
     - f49674d, fresh clone, empty HOME
     - make ci: 10 of 10 parts passed in 14.5 minutes, release 1.5 in full, beside run 37
       at low priority
     - (not run)
     - (not run)
     - (not run)
     - (not run)
     - (not run)
     - (not run)
     - `16_release_1_5.rst`
   * - 39
     - d2fd5d4's flow (release 1.6, the ECO on release 1.5's layout), figures recorded at
       0869ffd
     - ECO stage (111 nets rerouted, no other net changed, final DEF ffd5f515), signoff
       run of caribou_mtb_16 with --record: SIGNOFF PASS (29 passed, goals 29 of 29,
       frozen passed); both proofs, own checks, saturation runs, spare report, masks and
       hand-off views of both modes pass on a second build of the same DEF
     - +34.5 (sign-off, at 909 ps); +29.7 through the change (ECO stage)
     - 0
     - +5.4 at FF (sign-off)
     - 0
     - 0 (router), 0 (deck)
     - 12,895 (56.3% of the core)
     - `17_release_1_6.rst`
   * - 40
     - 0869ffd (release 1.6), fresh clone beside the lock
     - make release: release 1.5 built from the tree (final DEF 68628bff), ECO (ffd5f515);
       SIGNOFF PASS, 30 passed with the release bars, lock among them, goals 29 of 29,
       record 37 of 37; both proofs, own checks, saturation runs and their failure on
       release 1.5, spare report, masks, floorplan comparison and hand-off views pass
     - +34.5 (sign-off, at 909 ps)
     - 0
     - +5.4 at FF (sign-off)
     - 0
     - 0 (router), 0 (deck)
     - 12,895 (56.3% of the core)
     - `17_release_1_6.rst`
   * - 41
     - 0869ffd, fresh clone, empty HOME
     - make ci: 12 of 12 parts passed in 13.1 minutes, release 1.6's checks without layout,
       release 1.5's flow to its final layout, the ECO and both proofs, beside run 40 at
       low priority
     - (not run)
     - (not run)
     - (not run)
     - (not run)
     - (not run)
     - (not run)
     - `17_release_1_6.rst`
   * - 42
     - e659587, fresh clone, empty HOME
     - make ci: 12 of 12 parts passed in 11.6 minutes, the machine otherwise idle
     - (not run)
     - (not run)
     - (not run)
     - (not run)
     - (not run)
     - (not run)
     - `17_release_1_6.rst`
   * - 43
     - the first patch of release 1.7, before the review's fix, on the flow of 5068df1
     - final layout (67,053 cells synthesized, no overflow); sign-off --only
       lock,design,slack,electrical,sdc,clocks passed
     - +24.3 (flow), +30.7 (sign-off slack)
     - 0
     - +6.7 at FF (flow), +6.5 (sign-off)
     - 0
     - 0 (router)
     - (not read)
     - `18_release_1_7.rst`
   * - 44
     - a03d8fd's patch on 5068df1's flow (release 1.7), figures recorded at 4b75995
     - final layout (final DEF d2d5ce54), signoff run of caribou_mtb_17 with --record:
       SIGNOFF PASS (29 passed, goals 24 of 24, frozen passed); both proofs, hand-off views
       of both modes, and the own checks after the make fault of 2dc2c77 was mended
     - +8.6 (sign-off, at 909 ps)
     - 0
     - +6.4 at FF (sign-off)
     - 0
     - 0 (router), 0 (deck)
     - 12,946 (56.4% of the core)
     - `18_release_1_7.rst`
   * - 45
     - a738df0 (release 1.7), fresh clone beside the lock
     - make release: release 1.5 built from the tree (final DEF 68628bff), release 1.7
       (d2d5ce54); SIGNOFF PASS, 30 passed with the release bars, lock among them, goals
       24 of 24, record 37 of 37; both proofs, own checks, saturation runs, unit benches,
       repairs-1.6, spare report, floorplan comparison and hand-off views pass
     - +8.6 (sign-off, at 909 ps)
     - 0
     - +6.4 at FF (sign-off)
     - 0
     - 0 (router), 0 (deck)
     - 12,946 (56.4% of the core)
     - `18_release_1_7.rst`
   * - 46
     - a738df0, fresh clone, empty HOME
     - make ci: 12 of 12 parts passed in 20.0 minutes, release 1.7's checks without layout,
       its flow through placement with both proofs, the early sign-off and the unit benches,
       beside run 45 at low priority
     - (not run)
     - (not run)
     - (not run)
     - (not run)
     - (not run)
     - (not run)
     - `18_release_1_7.rst`

The sustained-rate figures come from the bench and are recorded in
`03_sustained_rate.rst` and, for releases 1.1 and 1.2, in `10_rate_fix_eco.rst` and
`13_release_1_2.rst`. Release 1.4's at 909 ps equal release 1.3's, cycle for cycle
(`15_release_1_4.rst`), release 1.5's equal release 1.4's (`16_release_1_5.rst`), and
release 1.6's equal release 1.5's (`17_release_1_6.rst`), and release 1.7's, recorded
in run 44, equal release 1.6's (`18_release_1_7.rst`).
