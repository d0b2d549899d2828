# Transform tile clock tree

source flow/common/setup.tcl
load_stage $build/5_place.odb
read_constraints flow/xform_tile/func.sdc
set block [ord::get_db_block]

# Keep the kit's barred cells out of the tree and the repairs
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFHQN*}

# Free the LVT and RVT delay cells for hold repair
# Every input and scan link needs 20 to 40 ps at the fast corner, which takes one delay cell or three buffers
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_L */HB*xp67_ASAP7_75t_R}]
set_routing_layers -signal M2-M5 -clock M4-M5

# Estimate clock wires on M5, where the router puts them
# The platform's clock estimate of 51 ohm/um is for thin layers; M5 has 19
set_wire_rc -clock -layer M5

# Give every clock gate the LVT cell of twice the drive, so the gated branches start sooner
# The gates are barred from repair, so they keep the cell chosen here
set gate_master [[ord::get_db] findMaster ICGx2_ASAP7_75t_L]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
  }
}

# Build the tree from LVT buffers, which keep its insertion short
# Clusters of up to 30 flops within 40 um take one leaf level less than the default
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx12f_ASAP7_75t_L \
  -sink_clustering_enable -sink_clustering_size 30 -sink_clustering_max_diameter 40 -repair_clock_nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement
detailed_placement

# Read the constraints again, so the port budgets count from the tree's mean arrival
set ::clock_tree_built 1
read_constraints flow/xform_tile/func.sdc
estimate_parasitics -placement
puts "clock tree built, before repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Buffer the scan enable, which reaches every flop
# Case analysis holds it constant in both modes, so repair leaves it alone unless the constant is lifted first
unset_case_analysis [get_ports scan_en]
repair_design
read_constraints flow/xform_tile/func.sdc
estimate_parasitics -placement

# Repair slew and capacitance, then setup and hold at both corners
# Hold is repaired 10 ps past the limit, because flat timing reads it 4 to 6 ps worse than the tile alone
repair_design
repair_timing -setup -repair_tns 100 -setup_margin 5 -verbose
repair_timing -hold -hold_margin 10 -verbose
detailed_placement
optimize_mirroring
check_placement -verbose

# Report the tree and the slack of each corner
estimate_parasitics -placement
report_cells $build/6_1_cts.cells
set report [open $build/6_1_cts.rpt w]
foreach corner $corners {
  set arrival [mean_clock_arrival clk $corner]
  puts $report [format "clock_insertion_%s_ps %.1f" $corner $arrival]
  lassign [::clock_arrival::measure clk] name pins means
  set latencies [lmap {pin times} $pins {sta::time_sta_ui [dict get $times $corner]}]
  puts $report [format "clock_insertion_range_%s_ps %.1f %.1f" $corner [tcl::mathfunc::min {*}$latencies] [tcl::mathfunc::max {*}$latencies]]
  puts $report [format "setup_wns_%s_ps %.1f" $corner [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] max]]]
  puts $report [format "hold_wns_%s_ps %.1f" $corner [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]]]
}
puts $report [format "setup_tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
close $report
puts [exec cat $build/6_1_cts.rpt]
report_clock_skew -digits 1
report_checks -corner slow -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $build/6_1_cts.paths
report_checks -corner fast -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 >> $build/6_1_cts.paths
write_db $build/6_1_cts.odb
