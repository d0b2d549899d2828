# Buru-TLAS clock tree

source flow/common/setup.tcl
load_stage $build/5_place.odb
read_constraints flow/buru_tlas/func.sdc
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Keep the kit's barred cells out of the tree and the repairs
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFHQN*}
set_routing_layers -signal M2-M7 -clock M4-M7
set_wire_rc -clock -layer M5

# Take the SRAMs off the clock nets
# The tree builder puts them on the tiles' macro tree, which clocks them well before the flops that they talk to,
# so they are hung on the register tree once it stands
set sram_masters {fakeram7_64x256 fakeram_256x128 fakeregfile_128x64}
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $sram_masters} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {clk rclk wclk}} {
      lappend sram_clocks $iterm [$iterm getNet]
      $iterm disconnect
    }
  }
}
puts "cts: [expr {[llength $sram_clocks] / 2}] SRAM clock pins taken off the tree"

# Give every clock gate the LVT cell of twice the drive, so the gated branches start sooner
set gate_master [[ord::get_db] findMaster ICGx2_ASAP7_75t_L]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
  }
}

# Build both trees from LVT buffers
# The tiles are macro sinks whose views give their own insertion, so the builder reaches their pins that much earlier
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx16f_ASAP7_75t_L \
  -sink_clustering_enable -sink_clustering_size 30 -sink_clustering_max_diameter 40 -repair_clock_nets
set_propagated_clock [all_clocks]

# Hang each SRAM clock pin on the nearest leaf buffer of the register tree of its clock net
# Where the net also feeds macros, the builder names its register tree NET_regs and its macro tree NET
foreach {iterm net} $sram_clocks {
  set net_name [$net getName]
  if {[$block findNet ${net_name}_regs] ne "NULL"} {
    set net_name ${net_name}_regs
  }
  set pin_box [$iterm getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0}]
  set best ""
  set best_distance 1e18
  foreach leaf [$block getInsts] {
    if {![regexp "^clkbuf_leaf_\\d+_[string map {[ \\[ ] \\] . \\.} $net_name]\$" [$leaf getName]]} {
      continue
    }
    set box [$leaf getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2.0 - $x) + abs(([$box yMin] + [$box yMax]) / 2.0 - $y)}]
    if {$distance < $best_distance} {
      set best [$leaf findITerm Y]
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "cts: no leaf buffer of $net_name for [[$iterm getInst] getName]"
  }
  $iterm connect [$best getNet]
  puts [format "cts: %s/%s on %s, %.1f um away" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
    [[$best getNet] getName] [expr {$best_distance / $micron}]]
}

# Buffer the SRAM clock wires that run far from their leaf
repair_clock_nets
estimate_parasitics -placement
detailed_placement

# Read the constraints again, so the port budgets count from the tree's mean arrival
set ::clock_tree_built 1
read_constraints flow/buru_tlas/func.sdc
estimate_parasitics -placement
puts "clock tree built, before repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Buffer the scan enable and the test mode, which reach every flop and every reset bypass
# Case analysis holds them constant in both modes, so repair leaves them alone unless the constants are lifted first
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
read_constraints flow/buru_tlas/func.sdc
estimate_parasitics -placement

# Repair slew and capacitance, then setup and hold at both corners
repair_design
repair_timing -setup -repair_tns 100 -setup_margin 5 -verbose
repair_timing -hold -hold_margin 10 -verbose
detailed_placement
optimize_mirroring
check_placement -verbose

# Report the trees, the tiles' registers included, and the slack of each corner
# A tile's registers see the top's arrival at its clock pin plus the tile's own insertion from its view
estimate_parasitics -placement
report_cells $build/6_1_cts.cells
set report [open $build/6_1_cts.rpt w]
foreach corner $corners {
  set tile_insertion [lindex [exec cat build/xform_tile/6_views_$corner.rpt] 1]
  lassign [::clock_arrival::measure clk] name pins means
  set latencies [lmap {pin times} $pins {sta::time_sta_ui [dict get $times $corner]}]
  set tile_latencies {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "xform_tile"} {
      continue
    }
    set vertex [lindex [[sta::find_pin [$inst getName]/clk] vertices] 0]
    set arrival [dict get [::clock_arrival::at_vertex $vertex rise] clk $corner]
    lappend tile_latencies [expr {[sta::time_sta_ui $arrival] + $tile_insertion}]
  }
  set all [concat $latencies $tile_latencies]
  puts $report [format "clock_insertion_%s_ps %.1f" $corner [mean_clock_arrival clk $corner]]
  puts $report [format "clock_insertion_range_%s_ps %.1f %.1f" $corner [tcl::mathfunc::min {*}$latencies] [tcl::mathfunc::max {*}$latencies]]
  puts $report [format "tile_register_insertion_range_%s_ps %.1f %.1f" $corner [tcl::mathfunc::min {*}$tile_latencies] [tcl::mathfunc::max {*}$tile_latencies]]
  puts $report [format "macro_insertion_max_%s_ps %.1f" $corner [tcl::mathfunc::max {*}$all]]
  puts $report [format "macro_skew_%s_ps %.1f" $corner [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]
  puts $report [format "pclk_insertion_%s_ps %.1f" $corner [mean_clock_arrival pclk $corner]]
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
