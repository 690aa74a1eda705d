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
    {"port": "clk", "period_ns": 0.909, "target_ns": 0.909},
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
      "+test=oneblock +seed=2 +shapes=8_256x8 +plain_bound",
      "+test=mixed +seed=3 +tall_log2=8 +matrices=8 +m5=8 +c5=64 +m6=7 +c6=256 +m7=6 +c7=256 +shape_name=w2 +plain_bound",
      "+test=extremes +seed=4 +tall_log2=8 +matrices=5 +m0=8 +c0=110 +m1=8 +c1=211 +m2=6 +c2=109 +m3=4 +c3=93 +m4=7 +c4=254 +shape_name=q07 +plain_bound",
      "+test=backpressure +seed=5 +shapes=6_256x7_4_40,6_256x7_4_128 +plain_bound",
      "+test=errors +seed=6 +shapes=7_256x7_4_100,7_256x7_5_9 +plain_bound",
      "+test=abort +seed=7 +shapes=7_256x8,7_256x7_4_40 +plain_bound",
      "+test=core_reset +seed=8 +tall_log2=6 +matrices=8 +m0=6 +c0=256 +m1=6 +c1=256 +m2=6 +c2=256 +m3=6 +c3=256 +m4=6 +c4=256 +m5=6 +c5=256 +m6=5 +c6=150 +m7=5 +c7=150 +shape_name=l03 +plain_bound +verilator+rand+reset+2",
      "+test=apb_reset +seed=9 +shapes=6_256x7_4_200,6_250x7_4_255,6_256x7_5_3 +plain_bound +verilator+rand+reset+2",
      "+test=both_resets +seed=10 +shapes=7_256x7_6_64,6_256x8 +plain_bound +verilator+rand+reset+2",
      "+test=start_status +seed=11 +shapes=8_256x7_4_40 +tall_log2=5 +matrices=8 +m0=4 +c0=12 +m1=4 +c1=90 +m2=4 +c2=195 +m3=4 +c3=48 +m4=4 +c4=256 +m5=4 +c5=35 +m6=5 +c6=8 +m7=4 +c7=9 +shape_name=seed146 +plain_bound",
      "+test=kat +seed=12 +shapes=6_248x7_4_40,6_255x7_4_40,6_256x7_5_256 +plain_bound"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/mtb_model.py",
  "macros": ["fakeram_256x128", "fakeram7_64x256"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/caribou_mtb_func_909.sdc"]},
  "goal": {"figure": "bench_cycles_per_compression", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
