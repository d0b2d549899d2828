# Buru-TLAS transform tile: sign-off configuration
include = "signoff/xform_tile.limits.toml"
design = "designs/xform_tile.json"
patience = 3

[files]
synth = "build/xform_tile/1_synth.v"
odb = "build/xform_tile/6_final.odb"
gds = "build/xform_tile/6_final.gds"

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
