Run 04: first full pass to GDS and the first whole sign-off
===========================================================

Commit e4e5fe5 was built from a clean build folder through synthesis, floorplan, power
grid, scan swap, placement, stitching, repair, clock tree, post-tree repair, global and
detailed routing, the ECO round and the final database and GDS (about 10 minutes at four
threads, eight for the router), and then signed off whole with ``make signoff`` (50
minutes in all).

=========================  ==============  ===============  ==============
Stage                      SS setup WNS    Hold SS / FF     Overflow, DRC
=========================  ==============  ===============  ==============
clock tree, before repair  -16.4 ps        -49.4 / -35.6    -
after post-tree repair     +10.4 ps        +38.7 / +19.2    -
global route               +19.1 ps        +44.5 / +20.0    0 overflow
detailed route             +25.8 ps        +34.6 / +8.2     0 violations
ECO and final              +25.8 ps        +44.3 / +17.0    0 violations
=========================  ==============  ===============  ==============

The flow's own figures use its extraction; sign-off's extraction gave +35.6 ps of setup
slack and +16.4 ps of hold slack. Hold repair added about 7,600 buffers, three times the
plan's estimate of 2,500 for the SRAM inputs; the cell area grew from 12,104 um2 after the
scan swap to 13,517 um2, 58% utilization of the frozen core.

Sign-off's summary lines::

    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  electrical   13 of 13 items passed
    PASS  ir           2 of 2 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed   (98 of 486 windows; stock-block rules not judged)
    PASS  lvs          7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    FAIL  structure    fail unread_input: 21 unread inputs not listed under [[allow]]
    FAIL  crossings    fail unlisted/func: 467 crossings with no [[crossing]] entry
    FAIL  gatesim      2 of 24 items passed: an APB output changed between clock edges (at 3700 ps)
    ERROR record       runs/signoff.csv has no row for caribou_mtb
    figures: synth_cells=74647 core_area_um2=44232 cell_area_um2=13517 power_mw=82.734
             setup_slack_ns=0.035577 hold_slack_ns=0.016422
    SIGNOFF FAIL caribou_mtb (not signed off): 25 passed; failed: gatesim, structure, crossings, record

The worst hold path at FF runs inside the scheduler (``slot_index`` to ``level_next``,
+16.4 ps). The first path of the setup report is a crossing bounded by set_max_delay
(``num_matrices`` to the packer's ``desc_used``, +600 ps).

Causes and fixes:

* gatesim: the bench checked the APB outputs from four clk edges after rst_n fell, while
  a gate-level run starts from random states and the APB flops are reset only by presetn's
  synchronizer. The APB checks now start four pclk edges after presetn falls (commit
  aa2978a). The RTL is unchanged.
* structure: the APB byte offset, penable and the write-data bits of no register field
  are unread by design; they are listed with that reason.
* crossings: the reset synchronizers, the handshake and status synchronizers and the two
  qualified word groups (descriptors under the request, root and counters under done)
  are listed (commit 4893180).

The project's own checks on this layout: insertion delay at most 311.9 ps at SS (335.5 ps
with the late derate; limit 350 ps), 185.2 ps at FF, largest sink slew 51.4 ps; SLVT share
4.9%; scan shift through all 16 chains (15 of 1,047 or 1,048 clk flops, one of 492 pclk
flops); no unknown control output after reset in the four-state simulation.
