# Buru-TLAS top level: sign-off configuration
include = "signoff/buru_tlas.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/buru_tlas/1_synth.v"
odb = "build/buru_tlas/6_final.odb"
gds = "build/buru_tlas/6_final.gds"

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
