{
  "comment": "Bench runs of release 1.0's sign-off configuration: its twelve tests. make writes them into the design description of release 1.0's rebuilt sources.",
  "plusargs": [
    "+test=workload +seed=1",
    "+test=oneblock +seed=2",
    "+test=mixed +seed=3",
    "+test=extremes +seed=4",
    "+test=backpressure +seed=5",
    "+test=errors +seed=6",
    "+test=abort +seed=7",
    "+test=core_reset +seed=8 +verilator+rand+reset+2",
    "+test=apb_reset +seed=9 +verilator+rand+reset+2",
    "+test=both_resets +seed=10 +verilator+rand+reset+2",
    "+test=start_status +seed=11",
    "+test=kat +seed=12"
  ]
}
