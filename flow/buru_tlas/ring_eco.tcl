# Ring clock gate enables on the routed top

source flow/common/setup.tcl
set source_db $build/6_2_route.odb
if {[info exists ::env(RING_ECO_SOURCE)]} {
  set source_db $::env(RING_ECO_SOURCE)
}
load_stage $source_db
set ::clock_tree_built 1
read_constraints flow/$level/func.sdc
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set top_layer [lindex [split $::env(ROUTING_LAYERS) -] end]
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock M4-$top_layer
set_wire_rc -clock -layer M5

# An enable cell this far from its gate is moved, and an input of it that comes this far gets a buffer
set move_distance_um 50.0
set far_buffer BUFx12f_ASAP7_75t_SL

proc net_driver {net} {
  if {$net eq "NULL"} {
    return NULL
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_buffer {inst} {
  return [regexp {^BUF} [[$inst getMaster] getName]]
}

proc inst_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc distance_um {inst other} {
  global micron
  lassign [$inst getLocation] x y
  lassign [$other getLocation] other_x other_y
  return [expr {(abs($x - $other_x) + abs($y - $other_y)) / double($micron)}]
}

# Report the gates' enable paths before the change
estimate_parasitics -global_routing
set gates [get_cells -hierarchical u_ring/*/u_icg]
foreach gate $gates {
  report_checks -corner [lindex $corners 0] -path_delay max -to [get_pins [get_full_name $gate]/ENA] \
    -format end -digits 1
}

# Find each enable cell behind its buffers
# The placer puts the enable logic beside the ring's source mux in the centre block, while the gate and its registers
# stand at the ring's edge. An enable that an edge input feeds then crosses the die twice (the east main gate's, from
# ring_out_ready, missed setup by 67.1 ps at global route), so such a cell is moved to its gate.
set moves {}
foreach gate $gates {
  set icg [sta::sta_to_db_inst $gate]
  set chain {}
  set driver [net_driver [[$icg findITerm ENA] getNet]]
  while {$driver ne "NULL" && [is_buffer [$driver getInst]]} {
    lappend chain [$driver getInst]
    set driver [net_driver [[inst_input [$driver getInst]] getNet]]
  }
  if {$driver eq "NULL"} {
    continue
  }
  set logic [$driver getInst]
  set distance [distance_um $logic $icg]
  puts [format "ring eco: %s enable from %s, %.1f um away, through %d buffers" [$icg getName] [$logic getName] \
    $distance [llength $chain]]
  if {$distance > $move_distance_um} {
    lappend moves [list $icg $driver $chain]
  }
}
if {![llength $moves]} {
  error "ring eco: no enable cell stands more than $move_distance_um um from its gate"
}

# Take out a buffer whose output drives nothing, and so on up its input
proc prune_unloaded {net} {
  global touched
  while {1} {
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads} {
      return
    }
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
      return
    }
    set buffer [$driver getInst]
    set input_net [[inst_input $buffer] getNet]
    puts "ring eco: remove [$buffer getName]"
    odb::dbInst_destroy $buffer
    dict unset touched [$net getName]
    odb::dbNet_destroy $net
    dict set touched [$input_net getName] 1
    set net $input_net
  }
}

# Start the incremental route and take the fill out, so that the moved cells find room
global_route -start_incremental
remove_fillers
set touched [dict create]
set new_cells {}

foreach move $moves {
  lassign $move icg logic_output chain
  set logic [$logic_output getInst]

  # Drive the enable straight from its cell
  set enable_pin [$icg findITerm ENA]
  set enable_net [$enable_pin getNet]
  set output_net [$logic_output getNet]
  if {$enable_net ne $output_net} {
    $enable_pin disconnect
    $enable_pin connect $output_net
    prune_unloaded $enable_net
  }

  # Feed each input that comes from a port from the port's own net
  foreach input [$logic getITerms] {
    if {![$input isInputSignal] || [$input getNet] eq "NULL"} {
      continue
    }
    set net [$input getNet]
    set source $net
    set driver [net_driver $source]
    while {$driver ne "NULL" && [is_buffer [$driver getInst]]} {
      set source [[inst_input [$driver getInst]] getNet]
      set driver [net_driver $source]
    }
    if {$source ne $net && $driver eq "NULL" && [llength [$source getBTerms]]} {
      puts "ring eco: [$logic getName]/[[$input getMTerm] getName] from port net [$source getName]"
      $input disconnect
      $input connect $source
      dict set touched [$source getName] 1
      prune_unloaded $net
    }
  }

  # Place the cell at its gate
  lassign [$icg getLocation] x y
  $logic setLocation $x $y
  $logic setPlacementStatus PLACED

  # Drive each input that its register sends across the die from a strong buffer beside that register's logic
  foreach input [$logic getITerms] {
    if {![$input isInputSignal] || [$input getNet] eq "NULL"} {
      continue
    }
    set driver [net_driver [$input getNet]]
    if {$driver eq "NULL" || [distance_um [$driver getInst] $logic] <= $move_distance_um} {
      continue
    }
    set pin_name [$logic getName]/[[$input getMTerm] getName]
    set buffer_name eco_enable_[[$input getMTerm] getName]
    lassign [[$driver getInst] getLocation] driver_x driver_y
    # Estimate again first, since the edits above left the estimates stale (EST-0104)
    estimate_parasitics -placement
    insert_buffer -buffer_cell $far_buffer -net [get_nets [[$input getNet] getName]] -load_pins [get_pins $pin_name] \
      -location [list [expr {$driver_x / double($micron)}] [expr {$driver_y / double($micron)}]] \
      -buffer_name $buffer_name
    set buffer [[net_driver [$input getNet]] getInst]
    puts "ring eco: [$buffer getName] drives $pin_name from [[$driver getInst] getName]"
    lappend new_cells $buffer
    foreach iterm [$buffer getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
        dict set touched [[$iterm getNet] getName] 1
      }
    }
  }
  foreach iterm [$logic getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      dict set touched [[$iterm getNet] getName] 1
    }
  }
}

# Legalize the moved cells alone
set moved [concat [lmap move $moves {[lindex $move 1] getInst}] $new_cells]
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $moved $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst $moved {
  lassign [$inst getLocation] x y
  puts [format "ring eco: %s at %.3f %.3f" [$inst getName] [expr {$x / double($micron)}] [expr {$y / double($micron)}]]
}

# Fill again, as the routing stage does
set fillers {}
foreach vt {L R SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
check_placement -verbose

# Drop the old wires of every changed net and route them again
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts "ring eco: reroute $name"
}
set incremental_options [list -end_incremental]
if {[info exists ::env(GRT_CONGESTION_ITERATIONS)]} {
  lappend incremental_options -allow_congestion
}
global_route {*}$incremental_options

# Report the gates' enable paths after the change
estimate_parasitics -global_routing
foreach gate $gates {
  report_checks -corner [lindex $corners 0] -path_delay max -to [get_pins [get_full_name $gate]/ENA] \
    -format end -digits 1
}
foreach move $moves {
  foreach corner $corners {
    report_checks -corner $corner -path_delay min_max -to [get_pins [[lindex $move 0] getName]/ENA] \
      -fields {fanout cap slew} -digits 1
  }
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# A trial on the globally routed database stops here (RING_ECO_ROUTE = 0)
if {[info exists ::env(RING_ECO_ROUTE)] && !$::env(RING_ECO_ROUTE)} {
  exit
}

# Route the changed nets in detail
# The router works over every marker that the routing stage left as well, so its iterations are bounded here too
set drt_options [list -output_drc $build/6_2_ring_drc.rpt -verbose 1]
if {[info exists ::env(RING_ECO_END_ITERATION)]} {
  lappend drt_options -droute_end_iter $::env(RING_ECO_END_ITERATION)
}
detailed_route {*}$drt_options
if {![design_is_routed]} {
  error "ring eco: the design has unrouted nets"
}
write_db $build/6_2_ring.odb
set violations 0
if {[file exists $build/6_2_ring_drc.rpt]} {
  set violations [regexp -all -line {^\s*violation type:} [exec cat $build/6_2_ring_drc.rpt]]
}
set report [open $build/6_2_ring.rpt w]
puts $report "ring_eco_cells_moved [llength $moves]"
puts $report "ring_eco_buffers_added [llength $new_cells]"
puts $report "route_violations $violations"
close $report
puts [exec cat $build/6_2_ring.rpt]
