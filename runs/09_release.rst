Runs 09 and 10: figures recorded, and the release run
=====================================================

Run 08's layout (commit 14ec880) was signed off whole, and its figures were written to
``runs/signoff.csv`` (run 09). The release run (run 10) then rebuilt everything from a
fresh clone of the commit that holds those figures, into an empty build folder, and ran
the sign-off with the release bars, the own checks and the hand-off views.

Run 09: recorded figures
------------------------

``make signoff SIGNOFF_FLAGS=--record`` in the working checkout, on the build of run 08,
at four threads (69 minutes). The sign-off command refuses ``--record`` together with
``--release``, because a release compares its figures with the record, so the figures are
recorded in a run of their own (commit edfaa42 changed ``make release`` accordingly). The
summary::

    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  ir           2 of 2 items passed   (static, ideal supplies over the 24 M9 pin shapes of each rail)
    PASS  drc          3 of 3 items passed   (98 of 486 windows; 92,461 markers in 13 stock-block rules not judged)
    PASS  mutants      2 of 2 items passed   (survivors 1, 15 and 104)
    PASS  goals        3 of 3 items passed
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS caribou_mtb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The own checks ran on this layout in run 08 and were up to date here, so make did not run
them again, except the model check of the hand-off views, which reran because the
integration notes had changed. Their lines, from run 08 and run 09::

    check_clock_tree: ss: 16213 sinks, insertion mean 292.5 ps, largest 312.3 ps (late derate 335.7 ps)
    check_clock_tree: ff: 16213 sinks, insertion mean 168.9 ps, largest 186.0 ps (late derate 200.7 ps)
    slvt_share: 5.4% of 83403 cells (LVT 6890, RVT 72045, SLVT 4468), limit 28%
    scan shift passed on 16 chains
    checked 1161 clk edges and 113 pclk edges, 0 unknown samples
    model check: all 24 figures within 5 ps or explained

Figures from report.json:

=======================  ==================
Figure                   Value
=======================  ==================
setup_slack_ns           0.0376
hold_slack_ns            0.0093 (FF)
clock_latency_ns         0.282
clock_skew_ns            0.033
port_skew_ns             0.012
clock_slew_ps            32.2
utilisation_pct          56.6
cell_area_um2            13,046
power_mw                 81.6 (macros 40.7)
ir_drop_pct              0.38 (2.6 mV)
synth_cells              75,027
lines, branches          97.7%, 97.5%
mutants, control         93.3%, 95.0%
bench time               10.8 s
=======================  ==================

Memory figures (slack, power, IR) rest on typical-only memory views and are estimates.

Run 10: release
---------------

A fresh clone of commit 10903af, with ``build/`` a link to a new empty folder, ran
``make release THREADS=4`` (the router at its fixed 8 threads). It rebuilt synthesis, the
layout, the GDS, the sign-off with ``--release``, the own checks and the hand-off views in
72 minutes (04:37 to 05:49), and make ended with status 0. The summary::

    PASS  mutants      2 of 2 items passed   (survivors 1, 15 and 104)
    PASS  goals        3 of 3 items passed
    PASS  record       17 of 17 items passed
    SIGNOFF PASS caribou_mtb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    check_clock_tree: ss: 16213 sinks, insertion mean 292.4 ps, largest 312.2 ps (late derate 335.4 ps)
    check_clock_tree: ff: 16213 sinks, insertion mean 168.8 ps, largest 186.0 ps (late derate 200.5 ps)
    slvt_share: 5.4% of 83403 cells (LVT 6890, RVT 72045, SLVT 4468), limit 28%
    scan shift passed on 16 chains
    checked 1161 clk edges and 113 pclk edges, 0 unknown samples
    model check: all 24 figures within 5 ps or explained

Every sign-off figure equalled run 09's (setup +37.6 ps, hold +9.3 ps at FF, cell area
13,046 um2, 75,027 synthesized cells, power 81.6 mW, IR drop 0.38%), and the final DEF,
the model check table and the clock figures were identical to those of the working
checkout. The two clock-tree lines differ from run 08's by up to 0.3 ps, because this
check takes the input drivers from a fresh session.

``make ci`` ran in another fresh clone of 10903af as CI does (``.ci/run`` with an empty
HOME): 3 passed, 0 failed, in 17.5 minutes. A first attempt at the release, from a fresh
clone of 4218973, ran the README's commands in order: ``make ci`` passed (3 of 3, 15
minutes), and ``make release`` stopped at once because it passed ``--record`` with
``--release``. Commit edfaa42 fixed the target, and run 09 recorded the figures first.
