===============================
Caribou-MTB integration notes
===============================

``caribou_mtb`` is delivered as one flat hard macro of 264.06 x 176.04 um in ASAP7, with
signals routed on M2 to M7 and the power grid on M8 and M9. These notes are for the owner of
the cluster that places it. The ports, registers and protocols are described in the
*Caribou-MTB interface*, and the design itself in the *Caribou-MTB specification*.

All views are built from the final layout of release 1.7, laid out anew with release
1.5's outline, pins, macros, power grid and clock entry (section Release 1.7 below), by
``make release-1.7-handoff`` (``make signoff`` runs it) and land in
``build/rel17/handoff/``. Release 1.6's views, release 1.5's layout with a metal-only
change, came from ``make release-1.6-handoff`` at commit 8062515, and release 1.5's come
from ``make release-1.5-handoff`` into ``build/rel15/handoff/``. Release 1.4, the same 1.1 GHz design without spares, gives its
views by ``make release-1.4-handoff`` into ``build/rel14/handoff/``, and release 1.3, the
1.0 GHz release, by ``make release-1.3-handoff`` into ``build/rel13/handoff/``. Releases
1.2 to 1.5 are laid out anew with release 1.0's outline, pins, macros, power grid and clock
entry, so a cluster that placed an earlier release takes the new views in the same place.
Their cells, signal wires and clock trees differ, so the timing models and the clock
figures below are new. Release 1.2's views come from ``make release-1.2-handoff`` into
``build/rel12/handoff/`` and release 1.1's from ``make handoff`` into ``build/handoff/``.

Views
=====

===================================  ===========  =============================================
File                                 Corner       Contents
===================================  ===========  =============================================
``caribou_mtb.gds``                  all          layout, standard cells merged in
``caribou_mtb.lef``                  all          abstract with pins, supply straps and obstructions
``caribou_mtb.v``                    all          final netlist, without fillers and taps
``caribou_mtb.spef``                 both         extracted parasitics of the final layout
``caribou_mtb_ss.lib``               SS           functional timing model, 0.63 V, 100 C
``caribou_mtb_ff.lib``               FF           functional timing model, 0.77 V, 0 C
``caribou_mtb_shift_ss.lib``         SS           scan shift timing model, 0.63 V, 100 C
``caribou_mtb_shift_ff.lib``         FF           scan shift timing model, 0.77 V, 0 C
``caribou_mtb.sdc``                  both         functional constraints after the clock tree
``constraints/*.sdc``                both         the block's own constraint files
``caribou_mtb_clocks.txt``           both         insertion delay of the block's clock trees
``model_check.txt``                  both         the functional models against the block
``model_check_shift.txt``            both         the shift models against the block
===================================  ===========  =============================================

The SRAM macros have no layout in the kit, so they are empty cells in the GDS and must be
filled from the memory views that the cluster uses. The extraction rules describe a single
corner, so the one SPEF serves all four timing models.

``caribou_mtb.sdc`` is written by the layout tool with propagated clocks. Its port delays
name a register's clock pin as reference, so it can be read without the sign-off
procedures. The files under ``constraints/`` are the originals. They find the reference
pin in the layout that is loaded, through the sign-off tool's ``sdc.tcl``, and they also
contain the scan shift mode.


Release 1.7
===========

Release 1.7 mends three faults of release 1.6 and changes nothing else at the ports
(*Caribou-MTB interface*): no row beat is taken after an ABORT transfer has completed, a
STATUS read that shows CORE_RESET = 1 shows BUSY = 0 and LOST as it will stay, and after
``presetn`` BUSY and DONE come back consistent whichever order the core's busy and done
cross in. The interface also states that the pclk period must be at least six clk
periods, which the rated clocks meet with a ratio of 10 or 11. For a cluster that holds
release 1.6:

* Release 1.7 is a new layout, so every mask is new. The die (264.06 x 176.04 um), the
  pins and their order, the ports and the power grid above M7 are release 1.5's, as the
  sign-off's frozen check shows, so the block drops into the same place.
* Power at the workload is 55.2 mW and the static drop 0.33% (2.3 mV), from release 1.7's
  sign-off (run 44).
* The timing models and the clock figures are written anew from release 1.7's layout.
  Setup at SS keeps 8.6 ps at 909 ps, on the row stream's ready behind its input budget,
  and hold 6.4 ps at FF (run 44). The largest insertion delay is 307.2 ps with the late
  derate at SS.
* The 2,314 spare cells of release 1.5 are placed again, and none is used.

Release 1.6
===========

Release 1.6 is release 1.5's layout with one metal-only change: CYCLES stops at
2^32 - 1 instead of wrapping, and STATUS bit 16 (CYCLES_SAT) tells a held count from an
exact one (*Caribou-MTB interface*, section Registers). Nothing else at the ports changes.
For a cluster that holds release 1.5's masks:

* The base layers and V6 to M9 are release 1.5's. The masks to order again are M1 to M6
  and V1 to V5, the layers that ``make release-1.6-masks`` finds different in a comparison
  of the two GDS files, layer by layer (run record 17). M6 and V5 change by one short
  wire and two vias beside the level queue memories.
* The abstract is release 1.5's byte for byte, so the footprint (264.06 x 176.04 um), the
  pins and the supply straps are unchanged.
* Power at the workload is 55.1 mW, as release 1.5's, and the static drop 0.36% (2.5 mV),
  both from release 1.6's sign-off (run 39).
* The timing models are written anew from release 1.6's layout and checked as below (24
  functional and 156 shift figures within 5 ps or explained, run 39). The worst setup and
  hold slack and the clock insertion delays of release 1.6 (run 39) equal release 1.5's
  (run 35), so the figures of the sections below stand.
* Release 1.6 uses 48 of the 2,314 spare cells (45 gates and 3 flops in 12 clusters).
  Every unit but the row packer's west channel still has at least 41 spare gates and four
  spare flops within 30 um of each register (``make release-1.6-spare-report``).

Supplies
========

Both supplies are pins on M9, as the block's own straps. Each rail has 24 vertical straps of
1.6 um, spaced at 10.8 um and running from y = 2.15 um to y = 173.89 um. A ``VSS`` strap
lies 3.2 um to the left of each ``VDD`` strap. The cluster grid must land on these straps.
Every layer, M9 included, is an obstruction over the whole block in the abstract, so nothing
of the cluster may be routed across it.

The static drop inside the block was 0.33% (2.3 mV) in release 1.7's sign-off (run 44)
with both rails fed at all of their M9 pins, so the cluster's grid can take most of the
3% budget.

Pins
====

Pins sit on three sides. The south edge has none.

=====  =====  ==========================================================================
Side   Layer  Ports
=====  =====  ==========================================================================
west   M4     row stream: ``row_tvalid``, ``row_tready``, ``row_tdata``, ``row_tkeep``,
              ``row_tlast``, ``row_tuser``
east   M4     digest stream: ``dig_tvalid``, ``dig_tready``, ``dig_tdata``, ``dig_tuser``,
              ``dig_tlast``
north  M5     APB (``apb_*``), ``clk``, ``pclk``, ``rst_n``, ``presetn``, ``scan_en``,
              ``scan_in``, ``scan_out``
=====  =====  ==========================================================================

The block was closed against the port budgets below. Each is the share of the period
that the cluster may take outside the block, counted from the mean clock arrival at the
block's registers. Minimum delays are 0 throughout.

=================================  =======  ============
Ports                              Clock    Outside
=================================  =======  ============
row stream inputs, ``row_tready``  clk      450 ps
digest stream                      clk      400 ps
``scan_en``, chains 0 to 14        clk      272.7 ps
APB                                pclk     4500 ps
chain 15                           pclk     3000 ps
=================================  =======  ============

Inputs were driven by ``BUFx4_ASAP7_75t_L`` and outputs loaded with 5 fF. The scan ports'
budget in functional mode is 30% of the period, 272.7 ps at 909 ps (300 ps in the 1.0 GHz
releases).


Clocks
======

``clk`` runs at 1.1 GHz (909 ps) from release 1.4 on and at 1.0 GHz in the earlier
releases, and ``pclk`` at 100 MHz. The two are asynchronous to each other, and every
crossing between them is synchronized inside the block. In functional mode the pclk period
must be at least six clk periods. Within that limit the two clocks need no relation.

The block has its own clock trees. The insertion delay of a register is counted from the
clock pin, midway between the early and late derates, and the mean is taken over the
registers as for the port budgets. On release 1.7's layout (run 44) the trees gave the
figures below. ``make handoff`` writes those of the current layout, with the earliest and
latest sink by name, to ``caribou_mtb_clocks.txt``.

=======  ======  =========  ========  ========  ========
Clock    Corner  Registers  Mean      Earliest  Latest
=======  ======  =========  ========  ========  ========
clk      SS      16,121     250.8 ps  181.2 ps  272.3 ps
clk      FF      16,121     156.4 ps  109.2 ps  171.7 ps
pclk     SS      537        214.1 ps  202.8 ps  222.8 ps
pclk     FF      537        134.1 ps  127.9 ps  140.5 ps
=======  ======  =========  ========  ========  ========

The registers include the spare flops (142 on ``clk``, 42 on ``pclk``). The mean counts
registers only, while the earliest and latest columns count every sink. Each memory's
clock passes its own clock gate, which opens only in the cycles that access the memory.
The earliest ``clk`` sink is the first block buffer memory, which is clocked ahead of
its registers on purpose (181.2 ps at SS, 109.2 ps at FF), as the *Caribou-MTB
specification* explains in section Memory clocks. The other memories took their clock
between 209.0 and 269.8 ps at SS. The latest ``clk`` register at SS was
``u_compress_loop.ir_m[235]``. Release 1.5's trees (run 35) gave a mean of 248.2 ps at SS
and 154.9 ps at FF, release 1.4's (run 30) 250.8 ps and 155.6 ps, release 1.3's (run 23) 250.3 ps and
155.4 ps, release 1.2's (run 19) 283.3 ps and 168.0 ps, and release 1.1's (run 13)
276.3 ps and 162.0 ps.

A cluster tree builder should put the block's clock pins early by about the mean, so that
the block's registers line up with the cluster's own. Each model also carries minimum and
maximum clock tree arcs at the clock pin, without derates, but these were not compared
with the figures above. The model's arcs to and from the ports already count from the
clock pin, so the insertion delay must not be added to them a second time.


Timing models
=============

Each timing model is written from the final layout with its parasitics, in a session that
loads only its own corner's libraries. With both corners loaded, the fast model can get
the slow clock-to-output, which would hide hold misses at the cluster. The models are
written from a copy of the block's constraints without ``set_driving_cell``, because the
model writer would otherwise add the driving cell's delay into every arc, and the
cluster's own drivers take its place. There is one pair of models for each mode.
``caribou_mtb_ss.lib`` and ``caribou_mtb_ff.lib`` (libraries ``caribou_mtb_ss`` and
``caribou_mtb_ff``) come from the functional constraints, with ``scan_en`` held at 0.
``caribou_mtb_shift_ss.lib`` and ``caribou_mtb_shift_ff.lib`` (libraries
``caribou_mtb_shift_ss`` and ``caribou_mtb_shift_ff``) come from
``constraints/caribou_mtb_shift.sdc`` with both clocks at 10 ns. Shift itself holds
``scan_en`` at 1, but the shift models are written with ``scan_en`` left free, so that
they carry its setup and hold arcs and the cluster can time the change between shift and
capture. Every cell is named ``caribou_mtb``. The bounds between ``clk`` and ``pclk`` are
not in the models. This does not matter at the ports, because every port is timed against
one clock, except ``scan_en`` in the shift models, as described below.

An input carries setup and hold constraints against its clock pin, and an output an early
and a late clock-to-output arc (the early one is the group with an ``sdf_cond``). The
tables run over the slew at the clock pin and over the slew at the input or the load on
the output. A pin's capacitance is the block's own net behind it, which the cluster's timer
adds to the load of the net it drives, so an output table is read at the whole net. No arc
holds clock uncertainty, since the cluster applies its own to ``clk`` and ``pclk``.

The model writer leaves the derates out of the delay arcs (clock-to-output and clock tree)
and keeps them in the setup and hold constraints. The cluster's timer puts its own cell
derate on every delay arc of the model, so the cluster must time the block with the 5%
early and late cell derates that the block was closed with, which sign-off asks for at
every level anyway. It must not add a ``-cell_check`` derate, since the constraints already
hold the block's. Every output comes straight from a flop, so no interface path passes a
memory, whose own 10% would otherwise be lost.

The shift models carry the ``scan_in`` and ``scan_out`` arcs of every chain, the setup
and hold arcs of ``scan_en``, and also arcs at the stream and APB ports. The data inputs
of the scan flops are timed in shift as in functional mode, so the stream and APB arcs
match the functional models'. In shift they are harmless, since every port has 3000 ps
outside the block.

``scan_en`` reaches the SE pin of every scan flop and the test enable of each of the 621
clock gates, and 10,027 of the 16,470 registers sit behind a gate. With ``scan_en`` free
the gates pass the clock as in functional mode, and each gate's test enable has a setup
and hold check against the gate's clock. On release 1.5's layout the worst setup of
``scan_en`` was at a clock gate's test enable (the context file's entry 0 gate) and the
worst hold at a synchronizer's first stage. The model arcs against ``clk`` cover both.
``scan_en`` also reaches the SE pins of the 535 ``pclk`` registers, so the shift models
carry its setup and
hold arcs against ``pclk`` as well. The block's constraints bound that path only as a
crossing from ``clk`` to ``pclk``, so these two arcs come from the model writer alone.

Some timers drop the rising arc of an ASAP7 clock gate whose test enable is held at 1 by
case analysis, which leaves every register behind it unclocked (OpenSTA 3.1 on its own
does this, while the layout tool keeps the arc). With ``scan_en`` free this does not arise,
but it would silently remove the arcs of chains whose first or last flop is behind a gate,
which was the case for 11 of the 16 chains in release 1.4. Each shift session therefore
stops if any register clock pin sees no rising clock edge, and the check below fails if a
scan arc is missing.

Check against the block
-----------------------

``make handoff`` checks every model against the block itself and fails on a difference it
cannot account for. For the worst path of each interface (row stream inputs,
``row_tready``, digest stream outputs, ``dig_tready``, APB inputs, APB outputs), on the
setup and on the hold side, it reads the model's arc at the block's own slews at the clock
pin and the port and at the 5 fF load, as the cluster's timer would. It compares that with
the block's own timing of the same path on the final layout, with the final SPEF, one
corner per session and the block's own constraints of the model's mode, counted from the
clock pin and without uncertainty. The functional table is written to ``model_check.txt``
and the shift table to ``model_check_shift.txt``. A difference over 5 ps fails the check
unless it is listed below, and then only outside the range given.

The shift check compares every scan bit as well: the setup and hold constraints of each
``scan_in`` bit and the early and late clock-to-output of each ``scan_out`` bit, on
``clk`` for bits 0 to 14 and on ``pclk`` for bit 15. It compares the setup and hold
constraints of ``scan_en`` on ``clk`` too, from the worst path to any scan flop or clock
gate on ``clk``. It fails when a shift model lacks the rise or fall table of any of these
arcs, or the block's own figures lack the path. The arcs of ``scan_en`` on ``pclk`` have
no block figure, and the check says that they were not compared.

On release 1.7's layout (run 44) every functional figure was within 4.4 ps of the block's
(the setup of ``apb_paddr[11]`` at SS, pessimistic), and the setup of ``row_tvalid`` at SS
was 2.6 ps pessimistic. On release 1.5's layout (run 35) every functional figure was within
5 ps but that setup of ``row_tvalid``, 6.7 ps pessimistic and inside its explained range
below (3.9 ps on release 1.4's layout, run 30). The largest optimistic difference was the
hold of ``row_tdata[29]`` at SS, 1.7 ps. The FF model gave 304.0 ps of late
clock-to-output on the digest stream against 303.9 ps in the block, and the SS model
576.1 ps against 575.7 ps. On release 1.4's layout every figure was within 3.1 ps but the
same ``row_tvalid`` setup, on release 1.3's layout (run 23) within 2.9 ps, and on release
1.2's layout (run 19) within 3.3 ps. On the first candidate's layout (run 18) the setup
of ``dig_tready`` at SS was 5.2 ps over the block's, pessimistic, and failed the check.
Release 1.1's layout (run 13) was within 2.6 ps everywhere. ``model_check.txt`` in the
hand-off folder holds the whole table.

On release 1.7's layout all 156 shift figures were within 5 ps or explained, the scan
ports within 2.7 ps (the hold of ``scan_in[13]`` at SS, optimistic) and ``scan_en`` within
0.1 ps. On release 1.5's layout all 156 were within 5 ps or explained as well. The stream
and APB figures were those of the functional check. On the scan ports the largest
differences were the setup of ``scan_in[0]`` at SS, 2.7 ps pessimistic, and the hold of
``scan_in[13]`` at SS, 2.4 ps optimistic. Every ``scan_out`` figure was within 1.0 ps, and
every ``scan_en`` figure within 0.1 ps: the SS model gave 237.4 ps of setup on ``scan_en``
against 237.5 ps in the block, and 174.1 ps of hold against 174.1 ps. On release 1.4's
layout, where the shift models were first written, all 156 were within 3.9 ps.

============  ======  ===========  ===========  =========  =========
Ports         Corner  Setup (ps)   Hold (ps)    Late (ps)  Early (ps)
============  ======  ===========  ===========  =========  =========
chain 0       SS      -76.0        158.3        440.4      374.4
chain 15      SS      -32.8        104.5        431.4      379.5
``scan_en``   SS      237.5        174.1
chain 0       FF      -63.8        112.4        247.6      213.7
chain 15      FF      -45.0        88.8         257.2      225.9
``scan_en``   FF      149.5        109.0
============  ======  ===========  ===========  =========  =========

The table gives the block's own figures of two chains and of ``scan_en`` on release 1.5's
layout, counted from the clock pin. Setup and hold are those of the ``scan_in`` bit or of
``scan_en`` on ``clk``, late and early the clock-to-output of the ``scan_out`` bit.

==========  =====  ======  ==========  ==========
Interface   Check  Corner  Port        Range (ps)
==========  =====  ======  ==========  ==========
row_in      setup  SS      row_tvalid  0 to 8
==========  =====  ======  ==========  ==========

Both checks read this table of explained differences. It keeps one from the layout of run
05, where the setup constraint of ``row_tvalid`` was 5.1 ps over the block's own at SS
(1.8 ps at FF). On run 08's layout it was 0.0 ps. ``row_tvalid`` and the output of the ``row_tready`` flop meet
in one AND gate, and the timer gives that gate's output the slew of the slower input. The
model writer times the inputs with ``row_tready`` at its largest load (46 fF) rather than
at 5 fF, which slows the ``row_tready`` net and, through the gate, the paths of
``row_tvalid``. Timed with that load, the block gave the model's figure exactly. Neither
``set_load`` nor ``set_max_capacitance`` in the model's constraints changes this. The
difference is pessimistic, so the cluster loses at most a few ps of its 450 ps on
``row_tvalid``. The range ends at 8 ps so that a larger change is seen.

The hold figures at the stream inputs were up to 3.1 ps optimistic on run 05's layout
and 2.6 ps on run 08's, where long wires sit behind the pins (17 fF), so the cluster's
hold margin at the stream inputs should cover a few ps.

Scan
====

There are 16 scan chains, each with its own ``scan_in`` and ``scan_out`` bit. In release
1.5 chains 0 to 14 hold the 15,969 ``clk`` scan flops and the 142 ``clk`` spare flops,
1,074 or 1,075 each, and chain 15 the 493 ``pclk`` registers and the 42 ``pclk`` spare
flops, 535 in all (releases 1.2 to 1.4: 1,064 or 1,065, and 493). Chain 15 is shifted on
``pclk`` and the others on ``clk``. No chain crosses
between the clocks, so in shift the two need no relation either. Every scan flop passes
the chain on from its inverted output, so a chain of odd length returns its bits inverted.
The layout flow writes the order of every chain to ``build/rel15/layout/scan_chains.txt``
(release 1.4: ``build/rel14/layout/scan_chains.txt``, release 1.3:
``build/rel13/layout/scan_chains.txt``, release 1.2:
``build/rel12/layout/scan_chains.txt``, release 1.1: ``build/layout/scan_chains.txt``).

For shift the cluster must do the following:

* Hold ``scan_en`` at 1, which switches every flop to its scan input and holds every clock
  gate inside the block open. In functional mode it must be 0.
* Run ``clk`` and ``pclk`` at 100 MHz at most, and keep open any clock gate of its own in
  front of either pin, through that gate's test enable.
* Give ``scan_in`` and ``scan_out`` the budgets of ``constraints/caribou_mtb_shift.sdc``,
  which are 3000 ps outside the block (30% of the 10 ns period) from the mean clock arrival,
  with a minimum of 0. Bits 0 to 14 are timed on ``clk`` and bit 15 on ``pclk``.
* Change ``scan_en`` a whole shift cycle ahead of the next clock edge.

Sign-off holds ``scan_en`` constant in both modes, so a change of it is never timed there.
The layout was repaired with ``scan_en`` timed as a ``clk`` input with 30% of the period (272.7 ps from release 1.4 on) outside the
block, so a whole shift cycle leaves ample room. The cluster should time shift with the
shift models, ``caribou_mtb_shift_ss.lib`` and ``caribou_mtb_shift_ff.lib``. They are
written with ``scan_en`` free, as described under Timing models, so they also carry its
setup and hold against ``clk`` and ``pclk``, and the cluster times the change between
shift and capture with them. The functional models also carry ``scan_in`` and
``scan_out`` arcs, but with ``scan_en`` at 0 and no arcs of ``scan_en``. In functional
mode every ``scan_out`` bit follows the last flop of its chain and toggles, so the
cluster must not read it there.


Spare cells
===========

From release 1.5 the block carries 142 clusters of spare cells for metal-only changes
(*Caribou-MTB specification*, section Spare cells). Each cluster holds two NAND2, two
NOR2, two inverters, a BUFx2, an AOI21, an OAI21, an AOI22, an OAI22, an AO22 (a 2:1
multiplexer with one of the inverters on the select), an XOR2, a scan flop on ``clk``
and one TIEHI and one TIELO, all RVT. The 42 clusters within 30 um of a ``pclk``
register also hold a scan flop on ``pclk``. Every register but about 300 row packer
registers in the west macro channel has four clusters within 30 um.

Instances are named ``spare_<cluster>_<kind>_<n>`` (``spare_17_nand2_1``,
``spare_17_flop_0``, ``spare_17_pflop_0``), and each cluster's tie cells
``spare_<cluster>_tiehi`` and ``spare_<cluster>_tielo`` drive the nets
``spare_<cluster>_high`` and ``spare_<cluster>_low``. ``make spare-report`` lists the
clusters with their position, the spares by kind, the distance from the registers to the
nearest spare of each kind, and the ties, from the final DEF. Every spare gate input is
on its cluster's tie net and every gate output is open. The spare flops are clocked and
sit in the scan chains: their clock pins hang on the clock tree like any register's, their
scan input and enable are on the chain and ``scan_en``, D is tied low, and QN drives the
next scan input. They appear in ``scan_chains.txt`` and are timed in both modes.

A metal-only change takes the chosen spares' inputs off the tie nets, connects them and
their outputs to the change's nets, and reroutes only the nets whose pins changed, as
release 1.6 does. No
cell moves, and rows, the power grid and the clock tree stay as they are, so the GDS
changes on the metal and via layers alone. A used spare flop keeps its clock leaf, chain
and scan enable, and its QN keeps driving the chain while it drives the new logic, so
the block stays full scan. The flops have no reset pin: a change clears them through
their D logic. Each cluster's constants come from its own tie cells. The cluster will
then deliver new timing models and a new abstract, though the abstract's pins and
obstructions do not change.

Resets
======

``rst_n`` resets the core and ``presetn`` the APB side. Both are active low and
asynchronous at the pins, and each is synchronized by two flops into its own clock, so the
clock must run while the reset is held. The minimum lengths and the behaviour at the ports
during a reset are given in the *Caribou-MTB interface*, section Resets. The wires from both
reset pins to their first synchronizer stage are bounded to one functional ``clk`` period,
909 ps from release 1.4 on and 1000 ps before.


Estimates
=========

The memories have typical views only. Their delays take 10% each way at both corners, and
the memory timing in all four models as well as every power figure that includes the memories
(21.4 mW of the 55.2 mW at release 1.7's sign-off, run 44) are estimates.
