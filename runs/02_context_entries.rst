Run 02: choice of CTX_ENTRIES
=============================

CTX_ENTRIES was to be set after the first synthesis to come nearest the 48,000-cell
estimate, within 6 to 12. Every size is over the estimate, so the smallest size that
keeps the sustained rate was taken. The rate figures are the workload run's
cycles_per_compression after the scheduler change of run 03.

=============  ===================  ==================  ==============================
CTX_ENTRIES    Workload figure      Empty passes        Bench runs
=============  ===================  ==================  ==============================
6              10.005 (misses)      17                  all others pass
7              9.999                1                   all pass
8              9.999                0                   all pass
12             9.999                0                   all pass
=============  ===================  ==================  ==============================

At 7 entries (commit 472bbf8) synthesis gave 74,839 cells, 74,642 of them logic cells,
16,204 flops, 9.2% SLVT. Placement at SS with ideal clocks gave +34.7 ps of setup slack
and no negative slack; the worst path runs from the rate-window counter in the scheduler
through its 32-bit increment (893.6 ps arrival against 928.3 ps required). Hold at -10.4
ps is left to the post-tree repair.

The design remains about 56% over the estimate with CTX_ENTRIES at its smallest legal
value that keeps the rate; the count is recorded as it is.
