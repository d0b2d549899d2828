# Buru-TLAS clock tree

source flow/common/setup.tcl
load_stage $build/5_place.odb
read_constraints flow/buru_tlas/func.sdc

# Move the ring's edge cells beside their pins
source flow/buru_tlas/ring_edges.tcl
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Keep the kit's barred cells out of the tree and the repairs
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFHQN*}

# Free the LVT and RVT delay cells for hold repair
# The return port's inputs and every SRAM input need 30 to 60 ps at both corners, one delay cell or up to five buffers
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_L */HB*xp67_ASAP7_75t_R}]
set_routing_layers -signal M2-M7 -clock M4-M7
set_wire_rc -clock -layer M5

source flow/buru_tlas/clock_tree.tcl
set sram_masters {fakeram7_64x256 fakeram_256x128 fakeregfile_128x64}
set register_clock_pins [dict create]
foreach pin [sta::all_registers -clock_pins] {
  dict set register_clock_pins [sta::sta_to_db_pin $pin] 1
}
set distribution [dict create]

# Give every clock gate the LVT cell of four times the drive
# A gate drives up to 8 registers without a tree of its own. With ICGx2, gates of u_bin and the broadcast registers
# gave their clock pins 63.9 to 103.9 ps of slew at TT on the routed wires, against the limit of 60 (run top-route-5)
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
  }
}

# Split each clock gate's registers into parts of at most 60 um, each behind its own copy of the gate
# A gate then sits among its registers, and every register ends a short local tree under a gate or a group buffer
set local_nets {}
set block_pins {}
foreach port {clk pclk} {
  set clock_net [[$block findBTerm $port] getNet]
  set ungated {}
  foreach load [loads_of $clock_net] {
    set inst [$load getInst]
    if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] ni $sram_masters} {
      lappend block_pins $load
    } elseif {[drives_clock $inst]} {
      lappend local_nets {*}[split_gate $inst [expr {60 * $micron}] 1]
    } else {
      lappend ungated $load
    }
  }

  # Group the ungated registers and the SRAMs the same way, behind a buffer of about a gate's delay
  # A BUFx4 group buffer gave 80.0 ps of slew at TT on the routed wires (run top-route-5)
  lappend local_nets {*}[group_registers $clock_net $ungated [expr {60 * $micron}] 1 BUFx8_ASAP7_75t_L]
}
puts "cts: [llength $local_nets] local clock nets, [llength $block_pins] block clock pins"

# Build the local trees from LVT buffers, where a gate or group buffer drives more than 8 registers
# The builder gives even 3 registers a root and a leaf level, and around an SRAM those two levels came out 80 ps late
# Clusters of up to 20 registers within 30 um take one leaf level less than the default. Clusters of 30 within 40 um
# left BUFx16f leaves at 64.8 to 80.2 ps of slew at TT on the routed wires (run top-route-5)
set tree_nets {}
foreach name $local_nets {
  if {[llength [loads_of [$block findNet $name]]] > 8} {
    lappend tree_nets $name
  }
}
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
clock_tree_synthesis -clk_nets [join $tree_nets] -buf_list $clock_buffers -root_buf BUFx16f_ASAP7_75t_L \
  -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 30 -no_insertion_delay
detailed_placement

# Reach the gates and group buffers from each clock pin through taps of 50 um and a trunk with a node every 80 um
# The tiles get a trunk of their own, so that their pins can be reached early by the tiles' own insertion
# Each tile pair's clock pins hang on a BUFx16f tap of their own rather than on a trunk node: a tile clock pin takes
# 16.4 fF at SS, and with two of them on each node a stage of the trunk took 60 to 70 ps where it takes about 45 with
# the tap; the farthest tile pin came 270.5 ps after clk at SS on the placement estimate, against 311.0 without taps
# (run top-cts-7). A BUFx16f trunk was slower (280.2 ps), and so were nodes every 60 um (305.0 ps) and, with a
# BUFx16f trunk, every 100 um (272.8 ps)
foreach port {clk pclk} {
  set sinks {}
  foreach load [loads_of [[$block findBTerm $port] getNet]] {
    if {$load ni $block_pins} {
      lappend sinks $load
    }
  }
  build_distribution $port $sinks clock_$port 50 80 50 BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L
}
build_distribution clk $block_pins clock_blocks 40 80 50 BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L
set_propagated_clock [all_clocks]

# Balance the branches at the slow corner against the latest one, the tiles' registers included
# A pad stage adds about 19 ps. Legalizing moves the new buffers, so each round measures again after it and only
# adds stages where a branch still falls short
set tile_insertion [lindex [exec cat build/xform_tile/6_views_slow.rpt] 1]
set pad_count 0
set block_pad_master BUFx12f_ASAP7_75t_L
foreach port {clk pclk} {
  set units [dict create]
  find_units [[$block findBTerm $port] getNet]
  set port_units($port) $units
}
for {set round 0} {$round < 4} {incr round} {
  detailed_placement
  estimate_parasitics -placement
  foreach port {clk pclk} {
    set units $port_units($port)
    measure_units slow $tile_insertion
    if {$round == 0} {
      set target($port) [tcl::mathfunc::max {*}[dict values $unit_latency]]
    }
    pad_branches [[$block findBTerm $port] getNet] $target($port) 0 19 0.4 BUFx2_ASAP7_75t_L
    puts [format "cts: round %d, %s balanced to %.1f ps with %d pad stages in all" $round $port $target($port) $pad_count]
  }
}
detailed_placement

# Read the constraints again, so the port budgets count from the tree's mean arrival
# Reading them resets the clock wires to the platform's estimate, so the M5 estimate is set again each time
set ::clock_tree_built 1
read_constraints flow/buru_tlas/func.sdc
set_wire_rc -clock -layer M5
estimate_parasitics -placement
puts "clock tree built, before repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Buffer the scan enable and the test mode, which reach every flop and every reset bypass
# Case analysis holds them constant in both modes, so repair leaves them alone unless the constants are lifted first
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
read_constraints flow/buru_tlas/func.sdc
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Repair slew and capacitance, then setup and hold at both corners
# Hold gets 10 ps of margin here. With 25, the repair put 8,381 delay cells (855 um2) into the tree's database, most
# of them on the scan links between neighbouring flops, and setup TNS fell to -347 ps; with 10 it put 4,300 (438 um2)
# and setup TNS was -235 ps (run top-cts-7). What routing takes from hold is left to the routed ECO stage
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
