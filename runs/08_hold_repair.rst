Run 08: hold repair at its cause
================================

Run 04 added about 7,600 hold buffers, three times the plan's estimate. The plan had put
them on the memory inputs, whose 50 ps hold time the registers that launch into them
cannot cover at FF. We first counted the buffers of run 05's routed database by the class
of endpoint that each one delays (``make hold-report``, ``scripts/hold_buffers.tcl``). A
buffer counts in a class when every endpoint behind it is of that class, and paths whose
source is an input port count apart:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change
     - Buffers
     - Shift
     - Memory
     - Ports
     - Other
     - Setup SS
     - Hold FF
   * - run 05
     - margins 20/20/10, memories on their leaves
     - 7,682
     - 5,507
     - 679
     - 1,302
     - 194
     - +25.8
     - +17.0
   * - A
     - margins 5/10/10, 45 ps lead from any point of the tree
     - 7,368
     - 3,925
     - 1
     - (1)
     - 3,442
     - +29.9
     - +12.7
   * - B
     - A with the memory buffer at the point's driver
     - 5,820
     - 3,890
     - 139
     - (1)
     - 1,791
     - +59.8
     - +12.4
   * - C
     - points within 50 um of the memory, margins 5/5/3
     - 4,253
     - 2,506
     - 2
     - (1)
     - 1,745
     - +15.9
     - +6.3
   * - D
     - lead only as the worst input needs (to 5 ps), chains reordered by leaf
     - 2,609
     - 342
     - 329
     - 1,311
     - 627
     - +25.2
     - +5.3
   * - E
     - D without any memory lead
     - 2,361
     - 341
     - 660
     - 1,076
     - 284
     - +37.7
     - +5.4
   * - F
     - D with a 20 ps target for the memory lead
     - 1,603
     - 336
     - 5
     - 1,051
     - 211
     - +19.1
     - +6.6

(1) Counted with the other register paths; the split came later. The memory column counts
every buffer with a memory input behind it, and the other column includes buffers that
also delay a shift path.

Attempt A hung two level queues on the root net and four block buffer memories on a
level-1 net. The wire to each memory loaded those nets, the half of the tree below them
was clocked up to 80 ps later than the other half at FF, and the other register paths
took 3,421 buffers. Placing the memory's buffer at the point's driver instead (B) kept
the tree balanced but drove the long wire from there, so some memories came later than
on their leaves. C allows only points whose driver lies within 50 um of the memory, and
with the new margins it halved the shift buffers. D gives each memory only the lead its
worst input needs and reorders the chains after the tree, which cut the hops between
leaves from 7,201 to 711 and the shift buffers from 2,506 to 342. With a target of 5 ps,
though, two block buffer memories stayed on their leaves and took 320 buffers once
routed. F, with the 20 ps target, is what the flow now does.

Run 08
------

Run 08 is the layout of commit 14ec880, which adds the reset fixes of review rows T1, T2
and U2 to the RTL (about 140 more cells). It was built from synthesis with ``make final``
and checked with ``make hold-report``, the own clock-tree check and the sign-off command.

The clock-tree log::

    memory clock: u_block_buffer.u_bank0.u_macro from clknet_3_1_0_clock_tree_root8598, worst input hold -3.1 ps on its leaf, lead 23.1 ps wanted, 31.4 ps given
    memory clock: u_block_buffer.u_bank3.u_macro from clknet_3_3_0_clock_tree_root8598, worst input hold 6.2 ps on its leaf, lead 13.8 ps wanted, 27.8 ps given
    memory clock: u_level_queue.u_bank0.u_macro stays on its leaf, worst input hold 37.5 ps
    scan chains: 7441 hops between leaves before reordering, 747 after

Before and after:

==========================================  ===============================  ===============================
Figure                                      Run 05                           Run 08
==========================================  ===============================  ===============================
hold buffers, shift / memory / ports /      5,507 / 720 / 1,302 / 153        390 / 10 / 1,169 / 279
other register paths
hold buffers in all (area)                  7,682 (608 um2)                  1,848 (156 um2)
cell area, utilization of the core          13,517 um2, 57.7%                 13,046 um2, 56.6%
setup WNS at SS (sign-off)                  +35.6 ps                         +37.6 ps
hold WNS at FF (sign-off)                   +16.4 ps                         +9.3 ps
worst memory input setup slack at SS        118.4 ps (block buffer 0)        85.9 ps (level queue 3)
memory clock arrival at SS, latest          307.3 ps                         311.3 ps
insertion delay at SS, largest sink         311.9 ps                         312.3 ps (335.7 ps late-derated)
skew at the port registers (sign-off)       17.7 ps                          11.9 ps
==========================================  ===============================  ===============================

Memory setup figures rest on the memories' typical-only timing model and are estimates.
The worst memory input setup slack moved to a level queue, which has no lead: its inputs
were placed farther from the macro in this netlist. The four block buffer memories are
clocked 28 to 31 ps early at FF and keep 115 to 121 ps of input setup slack at SS.

What remains are the input-port paths. The constraints give the row and digest streams a
minimum input delay of 0 ps from the mean clock arrival, so every stream input register
misses hold by about the 10 ps uncertainty and its library hold time unless the wire from
the pin covers it. That is the port budget of the specification, not a layout cause, and
it is kept.

The whole sign-off of run 08 (``make signoff``, 61 minutes) passed 28 checks and failed
only ``record``, because the cell area (13,046 against 13,517 um2) and the wire length
(896,412 against 961,030 um) moved by more than 2% from run 05's recorded figures. That is
the change this run made, and the release run records the new figures. The own checks and
the hand-off views, with their check against the block, passed::

    SIGNOFF FAIL caribou_mtb (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults
    fail cell_area_um2: 13046, recorded as 13517 (within 270)
    fail wire_length_um: 8.9641e+05, recorded as 9.6103e+05 (within 1.92e+04)
    check_clock_tree: ss: 16213 sinks, insertion mean 292.5 ps, largest 312.3 ps
    slvt_share: 5.4% of 83403 cells (LVT 6890, RVT 72045, SLVT 4468), limit 28%
    scan shift passed on 16 chains
    model check: all 24 figures within 5 ps or explained

Hold at FF in sign-off fell from 16.4 to 9.3 ps, since the margins no longer pad every
path. The flow's own extraction of the same layout gave 9.4 ps.
