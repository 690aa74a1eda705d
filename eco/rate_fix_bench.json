{
  "comment": "Bench runs of release 1.1's sign-off configuration: release 1.0's twelve tests, with the 16 widest-row shapes and the review's batch of two groups of short rows after them in the runs they share. make writes them into the patched copy's design description.",
  "plusargs": [
    "+test=workload +seed=1",
    "+test=oneblock +seed=2 +shapes=8_256x8 +plain_bound",
    "+test=mixed +seed=3 +tall_log2=8 +matrices=8 +m5=8 +c5=64 +m6=7 +c6=256 +m7=6 +c7=256 +shape_name=w2 +plain_bound",
    "+test=extremes +seed=4",
    "+test=backpressure +seed=5 +shapes=6_256x7_4_40,6_256x7_4_128 +plain_bound",
    "+test=errors +seed=6 +shapes=7_256x7_4_100,7_256x7_5_9 +plain_bound",
    "+test=abort +seed=7 +shapes=7_256x8,7_256x7_4_40 +plain_bound",
    "+test=core_reset +seed=8 +verilator+rand+reset+2",
    "+test=apb_reset +seed=9 +shapes=6_256x7_4_200,6_250x7_4_255,6_256x7_5_3 +plain_bound +verilator+rand+reset+2",
    "+test=both_resets +seed=10 +shapes=7_256x7_6_64,6_256x8 +plain_bound +verilator+rand+reset+2",
    "+test=start_status +seed=11 +shapes=8_256x7_4_40 +plain_bound",
    "+test=kat +seed=12 +shapes=6_248x7_4_40,6_255x7_4_40,6_256x7_5_256 +plain_bound"
  ]
}
