# Sign-off configuration of release 1.7: release 1.6's design with the repairs of the row
# stream after an ABORT, of STATUS at a core reset and of the refill after presetn, laid
# out anew by release 1.5's flow on a patched copy, under the same locked limits. make
# writes the design description of the copy.
include = "signoff/caribou_mtb.limits.toml"
design = "$build17/design.json"

[vars]
build15 = "build/rel15"
build17 = "build/rel17"

[files]
synth = "$build17/synth/caribou_mtb.v"
def = "$build17/layout/final.def"
gds = "$build17/layout/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/caribou_mtb_func_909.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/caribou_mtb_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in and stitched into 16 chains by the layout flow"

# Inputs that no register uses
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_penable", "apb_pwdata[5]", "apb_pwdata[6]", "apb_pwdata[7]", "apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "registers are word-aligned, so the byte offset is unused; no register field sits in those write-data bits; the slave decodes from psel and answers in the access phase, which always follows the setup phase, so penable adds nothing"

# Crossings between clk and pclk
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.stage"]
reason = "the core reset pin enters its two-flop reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset.stage"]
reason = "the APB reset pin enters its two-flop reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.rst_out_n"]
reason = "the core's synchronized reset crosses to pclk through a two-flop synchronizer as the CORE_RESET status"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.abort_req", "u_apb_regs.start_req", "u_scheduler.core_busy", "u_scheduler.core_done", "u_scheduler.start_ack"]
reason = "the START request and acknowledge, the abort request and the core's busy and done levels, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.num_matrices", "u_apb_regs.log2_height", "u_apb_regs.columns"]
reason = "descriptors are held stable by the APB side while start_req is high, and the core loads them on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_digest_out.dig_tdata", "u_scheduler.core_error_code", "u_scheduler.perf_cycles", "u_scheduler.perf_compressions"]
reason = "the root, error code and rate counters hold still while the core's done is high, and pclk captures them on the synchronized done's rising edge"

[[crossing]]
scheme = "qualified"
from = ["u_scheduler.cycles_saturated"]
reason = "the sticky saturation bit of CYCLES changes only while a batch runs and at START, so it holds still while the core's done is high, and pclk captures it on the synchronized done's rising edge, with CYCLES"

# Release 1.5's final layout, for what the cluster sees of the block
[frozen]
start = "$build15/layout/final.def"
keep = ["pins", "pin_order", "outline", "ports"]
layers = ["V7", "M8", "V8", "M9"]
reason = "release 1.7 is placed and routed anew, so its cells and signal wires differ, but a cluster that placed release 1.6 takes it in the same place: the same die and core, pins in the same order and shapes, the same ports, and the power grid above M7 unchanged"

# The worst batches with a level-1 group that the model search found for the first
# candidate (run record 12), held to the plain bound, which release 1.2 meets on both.
# Then the review's other batches, which do not fit in the main bench (they would add 13 s
# to its 30 s of RTL simulation and double its gate-level time; W2 runs there, after the
# mixed test): V1 and W1 reach the plain bound and are held to it, V2, W3 and the two that
# showed a spare of two chunks with one held row too few are held to their deducted bound.
# The last is release 1.2's review case X5 (81-block leaves and a spread group of 32-block
# rows at level 2), 94 under the plain bound and held to its deducted bound.
# Every run starts from random register values, as the reset runs do.
[[extra_bench]]
top = "caribou_mtb_tb"
files = ["$build17/source/tb/caribou_mtb_tb.sv"]
inc = ["$build17/source/tb"]
plusargs = [
  "+test=shape +seed=1 +tall_log2=7 +matrices=8 +m0=6 +c0=163 +m1=7 +c1=256 +m2=4 +c2=28 +m3=7 +c3=89 +m4=6 +c4=256 +m5=7 +c5=79 +m6=7 +c6=110 +m7=6 +c7=76 +shape_name=level1_long +plain_bound +verilator+rand+reset+2",
  "+test=shape +seed=1 +tall_log2=10 +matrices=7 +m0=8 +c0=112 +m1=5 +c1=204 +m2=6 +c2=174 +m3=8 +c3=226 +m4=7 +c4=82 +m5=10 +c5=11 +m6=9 +c6=178 +shape_name=level1_short_leaves +plain_bound +verilator+rand+reset+2",
  "+test=shape +seed=1 +tall_log2=6 +matrices=3 +m0=6 +c0=256 +m1=6 +c1=1 +m2=5 +c2=40 +plain_bound +verilator+rand+reset+2",
  "+test=shape +seed=1 +tall_log2=8 +matrices=7 +m5=8 +c5=128 +m6=7 +c6=256 +plain_bound +verilator+rand+reset+2",
  "+test=shape +seed=1 +tall_log2=8 +m6=8 +c6=128 +m7=6 +c7=256 +verilator+rand+reset+2",
  "+test=shape +seed=1 +tall_log2=8 +m7=6 +c7=256 +verilator+rand+reset+2",
  "+test=shape +seed=1 +tall_log2=8 +m6=8 +c6=176 +m7=6 +c7=256 +verilator+rand+reset+2",
  "+test=shape +seed=1 +tall_log2=10 +matrices=8 +m4=8 +c4=256 +m5=8 +c5=256 +m6=6 +c6=256 +m7=6 +c7=256 +verilator+rand+reset+2",
  "+test=shape +seed=1 +tall_log2=8 +matrices=8 +m0=8 +c0=256 +m1=8 +c1=256 +m2=8 +c2=256 +m3=8 +c3=256 +m4=8 +c4=256 +m5=8 +c5=16 +m6=6 +c6=256 +m7=6 +c7=256 +shape_name=x5 +verilator+rand+reset+2"
]

# Sustained rate of each widest-row shape and of W2, from the main bench
[[goal]]
figure = "bench_cycles_per_compression_6_256x8"
max = 10.0

[[goal]]
figure = "bench_cycles_per_compression_6_248x7_4_40"
max = 10.0

[[goal]]
figure = "bench_cycles_per_compression_6_255x7_4_40"
max = 10.0

[[goal]]
figure = "bench_cycles_per_compression_6_256x7_4_40"
max = 10.0

[[goal]]
figure = "bench_cycles_per_compression_6_256x7_4_128"
max = 10.0

[[goal]]
figure = "bench_cycles_per_compression_6_256x7_4_200"
max = 10.0

[[goal]]
figure = "bench_cycles_per_compression_6_250x7_4_255"
max = 10.0

[[goal]]
figure = "bench_cycles_per_compression_6_256x7_5_3"
max = 10.0

[[goal]]
figure = "bench_cycles_per_compression_6_256x7_5_256"
max = 10.0

[[goal]]
figure = "bench_cycles_per_compression_7_256x8"
max = 10.0

[[goal]]
figure = "bench_cycles_per_compression_7_256x7_4_40"
max = 10.0

[[goal]]
figure = "bench_cycles_per_compression_7_256x7_4_100"
max = 10.0

[[goal]]
figure = "bench_cycles_per_compression_7_256x7_5_9"
max = 10.0

[[goal]]
figure = "bench_cycles_per_compression_7_256x7_6_64"
max = 10.0

[[goal]]
figure = "bench_cycles_per_compression_8_256x8"
max = 10.0

[[goal]]
figure = "bench_cycles_per_compression_8_256x7_4_40"
max = 10.0

[[goal]]
figure = "bench_cycles_per_compression_w2"
max = 10.0

# The worst batches of record 11's classes that reach 10.0 in release 1.2, from the main
# bench (seed 146, one-block leaves with a level-1 group, stays at 10.021 and has no goal)
[[goal]]
figure = "bench_cycles_per_compression_q07"
max = 10.0

[[goal]]
figure = "bench_cycles_per_compression_l03"
max = 10.0

# Power of the workload run at 1.1 GHz, held to release 1.3's goal, spares included
[[goal]]
figure = "power_mw"
max = 62.0

# The speed grade's core clock
[[goal]]
figure = "period_ns"
max = 0.909
