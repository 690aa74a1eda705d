===============================
Caribou-MTB integration notes
===============================

``caribou_mtb`` is delivered as one flat hard macro of 264.06 x 176.04 um in ASAP7, with
signals routed on M2 to M7 and the power grid on M8 and M9. These notes are for the owner of
the cluster that places it. The ports, registers and protocols are described in the
*Caribou-MTB interface*, and the design itself in the *Caribou-MTB specification*.

All views are built from the final layout by ``make handoff`` and land in
``build/handoff/``.


Views
=====

===================================  ===========  =============================================
File                                 Corner       Contents
===================================  ===========  =============================================
``caribou_mtb.gds``                  all          layout, standard cells merged in
``caribou_mtb.lef``                  all          abstract with pins, supply straps and obstructions
``caribou_mtb.v``                    all          final netlist, without fillers and taps
``caribou_mtb.spef``                 both         extracted parasitics of the final layout
``caribou_mtb_ss.lib``               SS           timing model, 0.63 V, 100 C
``caribou_mtb_ff.lib``               FF           timing model, 0.77 V, 0 C
``caribou_mtb.sdc``                  both         functional constraints after the clock tree
``constraints/*.sdc``                both         the block's own constraint files
===================================  ===========  =============================================

The SRAM macros have no layout in the kit, so they are empty cells in the GDS and must be
filled from the memory views that the cluster uses. The extraction rules describe a single
corner, so the one SPEF serves both timing models.

Each timing model is written in a session that loads only its own corner's libraries.
With both corners loaded, the fast model can get the slow clock-to-output, which would
hide hold misses at the cluster. The models are also written from a copy of the
constraints without ``set_driving_cell``, because the model writer otherwise adds the
driving cell's delay into every arc. The cluster's own drivers take its place. Both models
are for functional mode (``scan_en`` held at 0). The bounds between ``clk`` and ``pclk``
are not in them, which does not matter at the ports because every port is timed against
one clock.

``caribou_mtb.sdc`` is written by the layout tool with propagated clocks. Its port delays
name a register's clock pin as reference, so it can be read without the sign-off
procedures. The files under ``constraints/`` are the originals. They find the reference
pin in the layout that is loaded, through the sign-off tool's ``sdc.tcl``, and they also
contain the scan shift mode.


Supplies
========

Both supplies are pins on M9, as the block's own straps. Each rail has 24 vertical straps of
1.6 um, spaced at 10.8 um and running from y = 2.15 um to y = 173.89 um. A ``VSS`` strap
lies 3.2 um to the left of each ``VDD`` strap. The cluster grid must land on these straps.
Every layer, M9 included, is an obstruction over the whole block in the abstract, so nothing
of the cluster may be routed across it.

The static drop inside the block was 0.46% (3.2 mV) with both rails fed at all of their M9
pins, so the cluster's grid can take most of the 3% budget.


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
``scan_en``, chains 0 to 14        clk      300 ps
APB                                pclk     4500 ps
chain 15                           pclk     3000 ps
=================================  =======  ============

Inputs were driven by ``BUFx4_ASAP7_75t_L`` and outputs loaded with 5 fF.


Clocks
======

``clk`` runs at 1.0 GHz and ``pclk`` at 100 MHz, and the two are asynchronous to each
other. Every crossing between them is synchronized inside the block, so the cluster needs
no relation between the two clocks.

The block has its own clock trees. At the last sign-off the mean insertion delay of
``clk`` was about 277 ps at SS (the latest sink 311.9 ps), and the latest sink at FF was
185.2 ps. Each model gives the tree of ``clk`` and of ``pclk`` as minimum and maximum
clock tree arcs at the clock pin, so a cluster tree builder that reads them can balance
the pin against the cluster's own registers. Its arcs to and from the stream ports already
count from the clock pin, so the insertion delay must not be added a second time.


Scan
====

There are 16 scan chains, each with its own ``scan_in`` and ``scan_out`` bit. Chains 0 to
14 hold the ``clk`` registers and chain 15 the ``pclk`` registers, so chain 15 must be
shifted on ``pclk``. ``scan_en`` switches every chain to shift and holds every clock gate
open, and it must be 0 in functional mode. In shift both clocks run at 100 MHz, as
``constraints/caribou_mtb_shift.sdc`` sets.


Resets
======

``rst_n`` resets the core and ``presetn`` the APB side. Both are active low and
asynchronous at the pins, and each is synchronized by two flops into its own clock, so the
clock must run while the reset is held. The minimum lengths and the behaviour at the ports
during a reset are given in the *Caribou-MTB interface*, section Resets. The wires from both
reset pins to their first synchronizer stage are bounded to 1000 ps.


Estimates
=========

The memories have typical views only. Their delays take 10% each way at both corners, and
the memory timing in both models as well as every power figure that includes the memories
(40.7 mW of the 82.7 mW at sign-off) are estimates.
