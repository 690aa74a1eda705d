Runs 39 and later: release 1.6, CYCLES saturating as a metal-only ECO
=====================================================================

Release 1.6 makes CYCLES stop at 2^32 - 1 and sets STATUS bit 16 (CYCLES_SAT) when the
count went past it, and carries the change into release 1.5's routed database on its spare
cells, with release 1.5's base layers (specification, section Release 1.6). The tree stays
release 1.5. The change is ``eco/cycles_sat.patch`` on a copy of the sources, the mapping
``eco/cycles_sat_plan.txt``, and the stage ``flow/metal_eco.tcl`` (``flow/release_1_6.mk``).

The change, gate by gate
------------------------

The plan (``scripts/metal_eco_plan.py`` on release 1.5's final netlist and DEF) uses 48
spares of 12 clusters and moves 149 pins, 4 of them on existing cells. Every new net gets
a name that starts with ``eco_``.

=========================  ==========================  ======================================
Function                   Spares                      Inputs
=========================  ==========================  ======================================
detector, east half        clusters 80, 81, 87, 88:    QN of bits 7 to 12, 15, 25 to 31
                           13 NOR2 and NAND2 forms,
                           ``spare_88_buf_0``
detector, west half and    clusters 52, 82, 83, 84:    QN of bits 1 to 6, 13 and 14 (at their
the two halves             18 NOR2 and NAND2 forms     west ends), 16 to 24; ``_045333_``
                                                       (not counting); ``eco_east_0``
2^32 - 2 while counting    ``spare_61_nand2_1``        ``eco_ones_counting``, bit 0's QN
``cycles_at_max``          ``spare_82_flop_0``, D      own QN, ``eco_at_max_next_n``, clear
                           from ``spare_82_aoi21_0``   ``_041113_``
hold of bit 0              ``spare_83_inv_1``,         bit 0's QN, the flag
                           ``spare_82_mux_0`` as OR2
``cycles_saturated``       ``spare_83_flop_0``, D      own QN, ``spare_51_nand2_1``
                           from ``spare_52_aoi21_0``   (``spare_50_nor2_0``: entered_leaf and
                                                       counting), START ``_031915_``
``cycles_saturated_p``     ``spare_51_pflop_0``, D     ``_031518_`` (capture or APB reset),
                           from ``spare_51_aoi22_0``   the sticky masked by ``net6070``
                           with a NOR2 and two INV     (``spare_51_nor2_1``), own QN
STATUS bit 16              ``spare_60_mux_0`` as OR2,  ``_031526_``, ``_022321_`` (the read
                           ``spare_60_oai21_0``        of STATUS), the pflop, ``_048863_``
=========================  ==========================  ======================================

The spare report of the final layout (``make release-1.6-spare-report``) lists them by
cluster: 39 gates and 2 flops in the scheduler, 4 gates and 1 flop in the crossing unit, 2
gates in the APB block. The existing pins that the plan reconnects::

    connect _072155_ A _010807_ eco_bit0_hold_n          chain root, was bit 0's QN
    connect _094732_ A2 _010807_ eco_bit0_hold_n         bit 0's next state
    connect _105422_ A1 _010807_ eco_bit0_hold_n         bit 1's next state
    connect u_apb_regs.prdata[16]$_SDFFE_PP0P_ D _048864_ eco_status_16_d

Of the spares left, every register outside the row packer's west channel keeps at least
41 spare gates and four spare flops within 30 um::

    unit               registers  gates min  gates mean  flops min  under 40 gates
    u_cdc                    335         42        92.3          8               0
    u_digest_out             800         41        95.7          4               0
    u_row_packer            3259          0       101.4          0             290
    u_scheduler             3821         42        91.9          4               0

Routing trials
--------------

Each trial ran the stage on release 1.5's final database at eight threads into
``build/rel16/tryN`` and compared its DEF with release 1.5's net by net. The first plan
took up the wires of every changed net. The router then moves the wires of other nets to
make room for the new pins, and dont_touch on those nets does not stop it.

=====  =================================================================  ==========
Trial  Plan and stage                                                     Other nets
                                                                          moved
=====  =================================================================  ==========
1      all 106 changed nets routed anew on M2 to M5                       107
2      1, with dont_touch on every other net                              107
4      2, the east to west net on M5 alone                                147
5      nets that only gain pins keep their wires                          2
6      5 without the M5 rule                                              185
10     nets already above M5 keep their range, M5 rule for new nets only  135
8, 9   ``-first_nets`` of the changed nets with ``-no_timing``            48, 79
11     10 with global routing capacity cut over the memories              135
12     10 with blockages over the memories on M2 to M4                    75
14     12 with the blockages 8 um further south                           3
16     14, each flop's D gate first in its own cluster, OAI22 last        2
17     16, two spares left out, bits 13 and 14 taken at their west ends   3
18     17, at most six cells a cluster, no M5 rule (release 1.6)          0
19     18 with bits 13 and 14 held to M2 to M5 as well                    87
=====  =================================================================  ==========

The east to west net through the 0.48 um channel between the stacked memories pushes the
nets that already cross there aside (trials 1 to 11); along the memories' south edge it
meets their pin wires (trial 12); with both blocked it goes around the north end on M4 and
M5. Bits 13 and 14 of the counter already run west on M7: held to M5 they are routed anew
through the channel (trial 19), and taken near their flops the branch joined the M7 wire
through new M6 wire and V5 and V6 vias (trials 5 and 16). Trial 14's three moves were a
clock net's via stack beside cluster 52 (0.048 um), and the scan input wires of two spare
flops whose neighbours gained pins. The plan leaves out two spares that crowded such wires
(``eco/cycles_sat_avoid.txt``) and takes at most six changed cells from a cluster.

Release 1.6's stage run (``make release-1.6-eco``, trial 18's plan and settings, final DEF
SHA-256 ffd5f515, equal in ``build/rel16`` and in a second build in ``build/rel16chk``)::

    metal_eco: 149 pins reconnected, 111 nets to route, 23 of them anew
    metal_eco: 0 router violations
    eco_route_check: 111 nets changed, 111 of the plan's 111, 0 others, 0 removed
    eco_route_check: shapes changed on plan nets by layer: M1=378 M2=930 M3=467 M4=184 M5=41
      M6=1 V1=378 V2=384 V3=126 V4=70 V5=2
    eco_route_check: shapes changed on other nets by layer: none

The plan's ``net`` lines list the 111 nets: 45 new ones, 21 tie nets of the used
clusters, and 45 existing nets, of which bit 0's QN and ``_048864_`` lose pins and the
others, the spare flops' QN nets among them, gain them. The route check was seen to fail on the trials (trial 16: ``eco_route_check: 108
nets changed, 106 of the plan's 106, 2 others``). The spare report with the plan fails on
release 1.5's layout (100 offenders, the plan's nets missing) and without it on release
1.6's (146 offenders, the used spares off their ties), and passes with the plan on release
1.6's.

Masks
-----

``make release-1.6-masks`` compares release 1.6's GDS with release 1.5's layer by layer
(the top cell's shapes and its placed via and standard cells)::

    layer        gds         changes       area um2  placed cells that differ
    M1           19/0            326         0.0000  VIA_VIA12
    M2           20/0            995         2.5655  VIA_VIA12, VIA_VIA23
    V1           21/0            326         0.0000  VIA_VIA12
    V2           25/0            374         0.0000  VIA_VIA23
    M3           30/0            726         4.4882  VIA_VIA23, VIA_VIA34
    V3           35/0            126         0.0000  VIA_VIA34
    M4           40/0            293         9.6978  VIA_VIA34, VIA_VIA45
    V4           45/0             70         0.0000  VIA_VIA45
    M5           50/0            110         5.9165  VIA_VIA45, VIA_VIA56
    V5           55/0              2         0.0000  VIA_VIA56
    M6           60/0              3         0.1254  VIA_VIA56
    mask_layers: 11 of 40 layers differ: M1 M2 V1 V2 M3 V3 M4 V4 M5 V5 M6

No standard cell differs, so the base layers are unchanged. M1 changes by the via cells'
M1 pads, and M6 and V5 by bit 13's branch. V6 to M9 are unchanged and sign-off's frozen
table holds them.

The test
--------

``make cycles-sat`` runs ``+test=cycles_sat`` of the patched bench with the forcing module
on the patched RTL and on the ECO's netlist. In each forced batch the module moves the
window count from 16 to a value that puts the last leaf's snapshot where the case needs
it, taken from an unforced run of the same batch (779 cycles, CYCLES 0x30B). Both passed.
The netlist run, excerpt::

    past the top: after DONE STATUS=0x10002 (... cycles_sat 1), CYCLES 0xffffffff, COMPRESSIONS 79
    last leaf on the top: after DONE STATUS=0x002 (... cycles_sat 0), CYCLES 0xffffffff
    last leaf one below the top: after DONE STATUS=0x002 (... cycles_sat 0), CYCLES 0xfffffffe
    last leaf one past the top: after DONE STATUS=0x10002 (... cycles_sat 1), CYCLES 0xffffffff
    unforced after saturation: after DONE STATUS=0x002 (... cycles_sat 0), CYCLES 0x0000030b
    rst_n in a saturated batch: first STATUS read after rst_n, 0 wait cycles: STATUS=0x10018
      (... core_reset 1 lost 1 code 0 cycles_sat 1)
    presetn in a saturated batch: first STATUS read after presetn, 5 wait cycles: STATUS=0x001
    presetn idle after saturation: first STATUS read after presetn, 5 wait cycles: STATUS=0x10002
    both resets in a saturated batch: first STATUS read after the resets, 5 wait cycles: STATUS=0x000
    CYCLES SAT PASS
    BENCH PASS

``make cycles-sat`` also runs the netlist from all flops at 1 and from a random draw
(``cycles-sat-starts``), as sign-off's gate-level runs start; both passed.

``make cycles-sat-1.5`` runs the same bench on the tree's RTL and on release 1.5's final
netlist, and passes only when both fail. Both failed at the first batch past the top::

    past the top: CYCLES 0x00000248 40 pclk cycles after the root
    BENCH FAIL cycles_sat: STATUS read 0x00000002 has CYCLES_SAT 0, expected 1 (at 6074700 ps)

The twelve sign-off bench runs pass on the patched RTL, where every STATUS read expects bit
16 from the bench's model (0 in all of them), and the own four-state reset run passes on
it. The cycle model (``model/mtb_schedule.py`` in the copy) saturates by the same rules; its
``--self-test`` passes and fails on a copy with the saturation taken out.

Equivalence
-----------

The copy's synthesis is proved against the copy's RTL (EQUIVALENT, mode replace, registers
free), and the ECO's netlist against that synthesis register by register
(``make release-1.6-equivalence``)::

    layout_netlist: 2242 spare cells left out, 72 kept
    layout_netlist: spare_82_flop_0 named u_scheduler.cycles_at_max$_SDFFE_PP0P_
    layout_netlist: spare_83_flop_0 named u_scheduler.cycles_saturated$_DFFE_PP_
    layout_netlist: spare_51_pflop_0 named u_cdc.cycles_saturated_p$_SDFFE_PP0P_
    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode strict,
      register by register, assuming inputs held at constants: scan_en=0; control_rule: off;
      clock_gates: as_enables

The first try without ``clock_gates: as_enables`` stopped as INCONCLUSIVE on 49 and 53
clock gates without a partner, because synthesis numbered them anew for the patched RTL
(601 gates against release 1.5's 605). Sign-off's own equivalence check passed on the
final netlist with its spares.

Sign-off
--------

Run 39, ``signoff run signoff/caribou_mtb_16.toml -D build15=build/rel15 -D
build16=build/rel16 -j 10 --record`` on the ECO layout (final DEF ffd5f515) of commit
d2fd5d4, gave SIGNOFF PASS caribou_mtb_16, 29 passed (not applicable: antenna, rebuilt,
levels, faults, record), 35 figures recorded (0869ffd), in 44 minutes. The stage file in
that commit differs from the released one in the restored dont_touch of the reconnected
nets and in its reports, and gives the same DEF. The frozen check passed on the base
layers, pins, pin order, outline, ports and V6 to M9, with ``nets_rerouted`` 111 and no
cell added, removed, moved or resized; crossings passed with the sticky listed as
qualified. The own checks ran on the second build of the same DEF (``build/rel16chk``):
the clock tree, SLVT share, scan shift through 16 chains (16,646 scan flops), four-state
reset, the saturation runs, the spare report, the mask comparison, the floorplan
comparison and the hand-off views of both modes with their model checks, all passed, and
the abstract equals release 1.5's byte for byte.

==============================  ================  ================
Figure                          release 1.5       release 1.6
                                (run 35)          (run 39)
==============================  ================  ================
setup at SS, 909 ps             +34.5 ps          +34.5 ps
hold at FF, at SS               +5.4, +19.1 ps    +5.4, +19.1 ps
insertion at SS, late derate    307.0 ps          307.0 ps
insertion midpoint, at FF       286.1, 190.4 ps   286.1, 190.4 ps
clock skew, port skew           39.3, 16.1 ps     39.3, 16.1 ps
power at the workload           55.111 mW         55.113 mW
static IR drop                  0.36% (2.5 mV)    0.36% (2.5 mV)
wire length, vias               928,646 um,       929,441 um,
                                959,806           960,140
SLVT share                      10.2%             10.2%
placed cells                    78,889            78,889
==============================  ================  ================

The worst paths of the block are the loop's, as in release 1.5. The worst setup path
through the change at SS, from the stage's own timing on the extracted layout, runs from
the flag through its inverter and the AO22 into the carry chain, 29.7 ps::

    Startpoint: spare_82_flop_0 (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_scheduler.last_leaf_cycles[31]$_SDFFE_PP0P_
                          262.4  262.4   clock network delay (propagated)
         3    3.0   61.9  107.3  369.8 ^ spare_82_flop_0/QN (SDFHx1_ASAP7_75t_R)
         2    5.0   65.0   52.1  421.9 v spare_83_inv_1/Y (INVx1_ASAP7_75t_R)
         3    2.8   39.7   72.1  493.9 v spare_82_mux_0/Y (AO22x1_ASAP7_75t_R)
         2    1.5   39.2   22.1  516.0 ^ _072155_/Y (NOR2x1_ASAP7_75t_L)
                                1076.9   data arrival time
                                1106.7   data required time
                                  29.7   slack (MET)

The inverter and the AO22 add 124 ps ahead of the chain, which kept 145.1 ps in release
1.5, and the flag's clock leaf is later than that of bit 0's clock gate. The
detector path into the flag keeps 187.3 ps at SS. The worst hold on a new connection at
FF is the flag's own loop through its AOI21, 37.6 ps::

    Startpoint: spare_82_flop_0 (rising edge-triggered flip-flop clocked by clk)
    Endpoint: spare_82_flop_0 (rising edge-triggered flip-flop clocked by clk)
     140.1  140.1   clock network delay (propagated)
      45.2  185.3 ^ spare_82_flop_0/QN (SDFHx1_ASAP7_75t_R)
       9.8  195.0 v spare_82_aoi21_0/Y (AOI21x1_ASAP7_75t_R)
             157.4   data required time
             -195.1   data arrival time
              37.6   slack (MET)

The pclk flop's own loop keeps 47.2 ps of hold at FF and the STATUS read 55.4 ps; the
capture from clk is a crossing, bounded by the existing one-period maximum delay (662.4
ps of slack at SS) and not timed for hold, as ``cycles_p``'s.

The picture of the changed region, drawn from the GDS of both releases (``make
release-1.6-picture``), shows the level queue memories in green, the 48 used spares framed
in cyan with their cluster numbers, and the wires that changed by layer: M1 to M3 amber,
M4 pink, M5 green, M6 red.

.. image:: ../doc/images/eco_1_6.png
   :width: 1000
   :alt: Region of release 1.6's change with the used spare clusters and the new wires

Run 40, ``make release THREADS=4 SIGNOFF_JOBS=10`` in a fresh clone of 0869ffd standing
beside the lock, built release 1.5 from the tree (final DEF 68628bff, run 35's), the copy's
synthesis and the ECO (final DEF ffd5f515, run 39's), and gave SIGNOFF PASS caribou_mtb_16
with the release bars, 30 passed with the lock among them, goals 29 of 29 and record 37 of
37, in 53 minutes with the builds. Both proofs, the own checks, the saturation runs and
their failure on release 1.5, the spare report, the mask comparison, the floorplan
comparison and the hand-off views of both modes passed there too, and its abstract equals
release 1.5's. Run 41, ``make ci`` through ``.ci/run`` in a clean clone of 0869ffd with an
empty HOME, passed all twelve parts in 13.1 minutes beside run 40 at low priority, the ECO
stage and both of release 1.6's proofs among them, and run 42 on e659587 in 11.6 minutes.

Mutants
-------

Sign-off's draw on the patched RTL left three survivors (93.3% and 95.0%): 15 and 104 as
in release 1.5, and 27, the clear of the filler counters (``table_clear || !window_on``
stuck at 0 in ``filler_update``), which release 1.5's draw did not hold. None of them is
in the change's logic. A copy of the patched RTL with mutant 27 put in by hand was run
through the comparison of the scheduling model with the RTL (``scripts/model_vs_rtl.py``
on the 108 shapes of ``make schedule-check``): 71 batches failed in the testbench (l04,
7:256 x 5 and 4:256 x 3, hung with 9 digests out), and 16 more gave other CYCLES and
COMPRESSIONS than the model (l03: 63,761 against 63,521 cycles); the counters start unknown
in this simulator and are never cleared. So an existing own check, and any of those shape
runs, catch it. Neither is a run of the
sign-off bench: its twelve runs are the locked design description's, and a run added to
the configuration's extra bench would have changed the configuration that runs 39 and 40
signed off, so that is left to the next release.

Not run
-------

* A sign-off of the trials; they were judged on the route check and the stage's timing.
* A formal proof of the saturation properties beside the equivalence proofs.
