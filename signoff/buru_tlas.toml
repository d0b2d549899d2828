# Buru-TLAS top level: sign-off configuration
include = "signoff/buru_tlas.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/buru_tlas/1_synth.v"
odb = "build/buru_tlas/6_final.odb"
gds = "build/buru_tlas/6_final.gds"

# Scan ports: in func they only hold their chain ends, in shift they carry
# the 100 MHz chains
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.40]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.40]

[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 4.0]

# Functional ports keep their functional budgets in shift
[[timing.port]]
name = ["ring_*"]
modes = ["shift"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.65]

[[timing.port]]
name = ["req_*", "rsp_*"]
modes = ["shift"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

[[timing.port]]
name = ["wr_*"]
modes = ["shift"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.50]

[[timing.port]]
name = ["apb_*"]
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[mode]]
name = "func"
sdc = ["flow/buru_tlas/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/buru_tlas/shift.sdc"]

# SRAM macros with their own behavioural models
[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

# Hardened transform tile
[[macro]]
name = "xform_tile"
lef = "build/xform_tile/xform_tile.lef"
gds = "build/xform_tile/6_final.gds"
lib = { slow = "build/xform_tile/xform_tile_SS.lib", typical = "build/xform_tile/xform_tile_TT.lib", fast = "build/xform_tile/xform_tile_FF.lib" }

# Scan chains are stitched after synthesis
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis"

# Branches that no input reaches
[[coverage.exclude]]
module = "build_ctrl"
text = ["default: state <= IDLE"]
reason = "state takes only the five enumerated codes after its synchronous reset, so codes 5 to 7 never occur"

[[coverage.exclude]]
module = "build_ctrl"
text = ["if (job_ready) begin"]
reason = "job_ready is low only while the job queue is busy, from job_accept to job_done, and build_ctrl stays in RUN or FINISH for all of that time, so OFFER always sees job_ready high"

[[coverage.exclude]]
module = "scene_setup"
text = ["default: state <= IDLE"]
reason = "state takes only the 18 enumerated codes after its synchronous reset, so codes 18 to 31 never occur"
