# Buru-TLAS transform tile: sign-off configuration
include = "signoff/xform_tile.limits.toml"
design = "designs/xform_tile.json"
patience = 3

[files]
synth = "build/xform_tile/1_synth.v"
odb = "build/xform_tile/6_final.odb"
gds = "build/xform_tile/6_final.gds"

# Spine budgets of the tile's ports: the broadcast registers beside the tile
# take 400 ps of each cycle, and at least their 20 ps clock-to-output at the
# fast corner; the result bus to the merge register takes 650 ps
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["ld_*", "rst_n"]
input_ns = [0.02, 0.40]

[[timing.port]]
name = ["res_*"]
output_ns = [0.0, 0.65]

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

[[mode]]
name = "func"
sdc = ["flow/xform_tile/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/xform_tile/shift.sdc"]

# Scan chains are stitched after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis"

# The top's SRAMs, for the top's bench that tests the tile where it stands
[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

# Result bits outside every field
[[allow]]
what = "constant_output"
names = [
  "res_data[121]", "res_data[122]", "res_data[123]", "res_data[124]", "res_data[125]", "res_data[126]", "res_data[127]",
  "res_data[248]", "res_data[249]", "res_data[250]", "res_data[251]", "res_data[252]", "res_data[253]", "res_data[254]",
  "res_data[255]",
]
reason = "the result word fills bits 0 to 120 of its lower lane with the lower corner, index and empty flag, and bits 128 to 247 of its upper lane with the upper corner and Morton code, so bits 121 to 127 and 248 to 255 are tied to 0 (Buru-TLAS design plan, Memories and Tracks)"
