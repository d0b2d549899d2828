# Transform tile abstract and timing view of one corner

source flow/common/setup.tcl
load_stage $build/$::env(VIEW_SOURCE)
read_constraints flow/xform_tile/model.sdc
estimate_parasitics -placement

# Write the abstract once, from the slow session
set corner [lindex $corners 0]
set kit_corner [dict get $kit_corners $corner]
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/xform_tile.lef
}
write_timing_model -library_name xform_tile_$kit_corner $build/xform_tile_$kit_corner.lib
