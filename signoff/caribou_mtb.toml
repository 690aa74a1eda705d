# Sign-off configuration of release 1.0 of caribou_mtb (flat hard macro). Its sources are
# rebuilt from the tree, and make writes their design description.
include = "signoff/caribou_mtb.limits.toml"
design = "build/rel10/design.json"

[files]
synth = "build/synth/caribou_mtb.v"
def = "build/layout/final.def"
gds = "build/layout/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/caribou_mtb_func.sdc"]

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
