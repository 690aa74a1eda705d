{
  "top": "caribou_mtb",
  "files": [
    "rtl/mtb_sync.v",
    "rtl/mtb_reset_sync.v",
    "rtl/mtb_clock_gate.v",
    "rtl/mtb_sram_256x128.v",
    "rtl/mtb_sram_64x256.v",
    "rtl/mtb_apb_regs.v",
    "rtl/mtb_cdc.v",
    "rtl/mtb_row_packer.v",
    "rtl/mtb_block_buffer.v",
    "rtl/mtb_ctx_file.v",
    "rtl/mtb_compress_loop.v",
    "rtl/mtb_level_queue.v",
    "rtl/mtb_digest_out.v",
    "rtl/mtb_scheduler.v",
    "rtl/caribou_mtb.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "pclk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "caribou_mtb_tb",
    "files": ["tb/caribou_mtb_tb.sv"],
    "inc": ["tb"],
    "data": ["tests/cases"],
    "seconds": 40,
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
  },
  "spec": "doc/specification.rst",
  "model": "model/mtb_model.py",
  "macros": ["fakeram_256x128", "fakeram7_64x256"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/caribou_mtb_func.sdc"]},
  "goal": {"figure": "bench_cycles_per_compression", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
