Run 05: whole sign-off passes
=============================

The final layout of run 04 (commit e4e5fe5; the RTL and the layout scripts are unchanged
since) was signed off whole again after the three fixes that run 04 called for: the
bench's APB monitor start (aa2978a), and the crossing and unread-input entries of the
sign-off configuration (4893180). The run also wrote ``runs/signoff.csv`` (``--record``).
It took 52 minutes at four threads.

Excerpt of the run's summary::

    PASS  structure    7 of 7 items passed   (unread inputs that are listed: 21)
    PASS  crossings    8 of 8 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed   (98 of 486 windows; 96,856 markers in 13 stock-block rules not judged)
    PASS  mutants      2 of 2 items passed   (4 survivors noted)
    PASS  goals        1 of 1 items passed
    SIGNOFF PASS caribou_mtb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures from report.json:

=======================  ==============
Figure                   Value
=======================  ==============
setup_slack_ns           0.0356
hold_slack_ns            0.0164
clock_latency_ns         0.277
clock_skew_ns            0.035
port_skew_ns             0.018
clock_slew_ps            38.6
utilisation_pct          57.7
power_mw                 82.7 (macros 40.7)
ir_drop_pct              0.46 (3.2 mV)
synth_cells              74,647
=======================  ==============

The IR figure feeds each rail over its 24 M9 pin shapes with ideal supplies, as the
block's pins are its M9 straps; the share of the 3% that the cluster's own grid takes is
outside this block. Memory power and timing rest on typical-only views and are estimates.

The project's own checks ran on the same layout in run 04 and passed: insertion delay at
most 311.9 ps at SS, SLVT share 4.9%, scan shift through all 16 chains, and no unknown
control output after reset.

A confirming ``make signoff`` ran from a clean clone of commit 4c1bcad (a fresh build
folder: CI's flow through placement, then routing, the whole sign-off and the own checks,
about 60 minutes). It gave ``SIGNOFF PASS caribou_mtb: 29 passed`` (record now compared
and passing, 17 of 17 figures within 2%) with the same figures (setup 35.6 ps, hold 16.4
ps, 74,647 cells), and every own check passed: insertion at most 311.9 ps at SS (335.5 ps
late-derated), SLVT 4.9%, scan shift through all 16 chains, and 0 unknown samples over
1,161 clk and 113 pclk edges after reset.
