# Hardened block abstract and timing view of one corner

source flow/common/setup.tcl
load_stage $build/6_final.odb
set design [[ord::get_db_block] getName]
set corner [lindex $corners 0]
set kit_corner [dict get $kit_corners $corner]

# Extract the routed wires before the constraints, so the reference register is chosen on the real tree
extract_parasitics -ext_model_file $platform/rcx_patterns.rules

# Read constraints without port drivers, since a driving cell on the clock port would count into every arc
set ::clock_tree_built 1
read_constraints flow/$level/model.sdc

# Record the insertion that the top balances its tree to
set insertion [mean_clock_arrival clk $corner]
set report [open $build/6_views_$corner.rpt w]
puts $report [format "clock_insertion_%s_ps %.1f" $corner $insertion]
close $report
puts [format "clock insertion at the %s corner: %.1f ps" $corner $insertion]

# Write the abstract once, from the slow session
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/$design.lef
}
write_timing_model -library_name ${design}_$kit_corner $build/${design}_$kit_corner.lib
