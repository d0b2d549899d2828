# Hold repair on the routed database

# Extract in a session of its own, then repair in this one
# Extraction drops the router's patches from the database in memory, so the repair loads the database afresh and
# reads the extraction's SPEF
if {![info exists ::env(ECO_HOLD_PHASE)]} {
  puts "eco hold: extraction session"
  exec env ECO_HOLD_PHASE=extract openroad -exit -no_init -threads $::env(NUM_CORES) flow/common/eco_hold.tcl \
    >@ stdout 2>@ stderr
  set ::env(ECO_HOLD_PHASE) repair
}
set phase $::env(ECO_HOLD_PHASE)

source flow/common/setup.tcl
set source_db $build/6_3_eco.odb
if {[info exists ::env(ECO_HOLD_SOURCE)]} {
  set source_db $::env(ECO_HOLD_SOURCE)
}
load_stage $source_db
set ::clock_tree_built 1
read_constraints flow/$level/func.sdc
set block [ord::get_db_block]
if {![design_is_routed]} {
  error "eco hold: $source_db has unrouted nets"
}

# Extract the routed wires and read them back for each corner
proc read_extracted {spef} {
  global platform corners
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
}

# Add the worst slack of each corner to the report
proc report_slack {when} {
  global build corners
  set report [open $build/6_3_hold.rpt a]
  foreach corner $corners {
    set scene [sta::find_scene $corner]
    puts $report [format "hold_wns_%s_%s_ps %.1f" $when $corner [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
    puts $report [format "setup_wns_%s_%s_ps %.1f" $when $corner [sta::time_sta_ui [sta::worst_slack_scene $scene max]]]
  }
  close $report
}

if {$phase eq "extract"} {
  read_extracted $build/6_3_hold_source.spef
  file delete $build/6_3_hold.rpt
  report_slack before
  puts [exec cat $build/6_3_hold.rpt]
  exit
} elseif {$phase ne "repair"} {
  error "eco hold: unknown phase $phase"
}

puts "eco hold: repair session on $source_db"
foreach corner $corners {
  read_spef -corner $corner $build/6_3_hold_source.spef
}

# Keep the kit's barred cells out of repair, and free the LVT and RVT delay cells
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFHQN*}
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_L */HB*xp67_ASAP7_75t_R}]
set top_layer [lindex [split $::env(ROUTING_LAYERS) -] end]
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock M4-$top_layer

# Take out the decap cells along with the fillers
# The fill leaves gaps of three sites at most between decaps, and a delay cell takes four. Filling again puts the
# same cells back wherever the repair placed nothing.
global_route -start_incremental
remove_fillers

# Note each cell's master and place
proc cell_state {inst} {
  return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set cells [dict create]
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [cell_state $inst]
}

# Run the level's own setup repair first, so that its sized cells are legalized and routed with the hold buffers
if {[file exists flow/$level/eco_setup.tcl]} {
  source flow/$level/eco_setup.tcl
}

# Repair hold with setup protected
set margin 5
if {[info exists ::env(ECO_HOLD_MARGIN)]} {
  set margin $::env(ECO_HOLD_MARGIN)
}
repair_timing -hold -hold_margin $margin -verbose

# Legalize the new and changed cells alone
set changed {}
set locked {}
set buffers 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells $name]} {
    lappend changed $inst
    incr buffers
  } elseif {[dict get $cells $name] ne [cell_state $inst]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

# Keep a site free on each side of every new or changed cell, so that the cells beside it keep their pin access
# The top's hold ECO stopped twice in the second iteration of its route with DRT-1231, on pins of cells that it
# had not touched (u_apb_regs/cfg_scene[36]/SE, an SRAM's wd_in[28]), each time after about 45 minutes (run top-eco-1)
foreach inst $changed {
  dpl::set_padding_inst $inst 1 1
}
detailed_placement
foreach inst $changed {
  dpl::set_padding_inst $inst 0 0
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Collect the signal nets on their pins
set touched [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}

# Collect the nets of the cells that abut a new or changed cell as well
# The top's first hold ECO lost a neighbour's pin access (DRT-1231) after two iterations of 18 minutes, and ended with
# 94 violations that the router could not clear, most of them shorts between a new net and an old wire beside it
# (run top-route-4). Their old wires go, so that the router can move them
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set bucket_width [expr {20 * $site_width}]
set buckets [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE" || [$inst isFixed]} {
    continue
  }
  set box [$inst getBBox]
  for {set bucket [expr {[$box xMin] / $bucket_width}]} {$bucket <= [$box xMax] / $bucket_width} {incr bucket} {
    dict lappend buckets [list [$box yMin] $bucket] $inst
  }
}
set neighbours 0
foreach inst $changed {
  set box [$inst getBBox]
  set left [expr {[$box xMin] - $site_width}]
  set right [expr {[$box xMax] + $site_width}]
  for {set bucket [expr {$left / $bucket_width}]} {$bucket <= $right / $bucket_width} {incr bucket} {
    if {![dict exists $buckets [list [$box yMin] $bucket]]} {
      continue
    }
    foreach other [dict get $buckets [list [$box yMin] $bucket]] {
      set other_box [$other getBBox]
      if {$other eq $inst || [$other_box xMax] < $left || [$other_box xMin] > $right} {
        continue
      }
      foreach iterm [$other getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK} && ![dict exists $touched [$net getName]]} {
          dict set touched [$net getName] $net
          incr neighbours
        }
      }
    }
  }
}
puts "eco hold: $buffers cells inserted, [llength $changed] new or changed, [dict size $touched] nets to route again\
  ($neighbours of them on abutting cells)"

# Drop the wires of the changed nets and route them globally
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set incremental_options [list -end_incremental]
if {[info exists ::env(GRT_CONGESTION_ITERATIONS)]} {
  lappend incremental_options -allow_congestion
}
global_route {*}$incremental_options

# Fill again before the detailed route, as the routing stage does, so the router sees the decap cells' M1
set fillers {}
foreach vt {L R SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
global_connect
check_placement -verbose

# Route the changed nets in detail
# The router can stop with DRT-1231 (a pin without access point) on a net that the repair left alone, when it takes
# the net up with its old wires. That net then loses its wires as well, and the route starts again.
set drt_options [list -output_drc $build/6_3_hold_drc.rpt -output_maze $build/6_3_hold_maze.log -verbose 1]
if {[info exists ::env(DRT_END_ITERATION)]} {
  lappend drt_options -droute_end_iter $::env(DRT_END_ITERATION)
}
set attempts 10
for {set attempt 1} {$attempt <= $attempts} {incr attempt} {
  file delete $build/6_3_hold_drc.rpt
  if {![catch {tee -file $build/6_3_hold_route.log [list detailed_route {*}$drt_options]} message]} {
    break
  }
  set pins [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} [exec cat $build/6_3_hold_route.log]]
  if {$message ne "DRT-1231" || ![llength $pins]} {
    error "eco hold: detailed route failed: $message"
  }
  foreach {line pin} $pins {
    regexp {^(.*)/([^/]+)$} $pin -> owner terminal
    if {$owner eq "PIN"} {
      set net [[$block findBTerm $terminal] getNet]
    } else {
      set net [[[$block findInst $owner] findITerm $terminal] getNet]
    }
    puts "eco hold: route again without the wires of [$net getName], at $pin"
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    dict set touched [$net getName] $net
  }
}
if {$attempt > $attempts} {
  error "eco hold: the router still found pins without access points after $attempts attempts"
}

# Route again once without the wires of every net in a violation, if the router left any
proc count_violations {} {
  global build
  if {![file exists $build/6_3_hold_drc.rpt]} {
    return 0
  }
  return [regexp -all -line {^\s*violation type:} [exec cat $build/6_3_hold_drc.rpt]]
}
set violations [count_violations]
if {$violations} {
  set ripped 0
  foreach {line name} [regexp -all -inline -line {net:(\S+)} [exec cat $build/6_3_hold_drc.rpt]] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ {}} $name]]
    }
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
      continue
    }
    odb::dbWire_destroy [$net getWire]
    dict set touched [$net getName] $net
    incr ripped
  }
  puts "eco hold: the router left $violations violations, so the wires of $ripped nets in them go and the route runs again"
  file delete $build/6_3_hold_drc.rpt
  tee -file $build/6_3_hold_route_again.log [list detailed_route {*}$drt_options]
  set violations [count_violations]
}
set report [open $build/6_3_hold.rpt a]
puts $report "hold_margin_ps $margin"
puts $report "hold_buffers_inserted $buffers"
puts $report "nets_rerouted [dict size $touched]"
puts $report "route_violations $violations"
close $report
if {![design_is_routed]} {
  error "eco hold: the design has unrouted nets"
}
if {$violations} {
  error "eco hold: the router left $violations violations"
}

# Save the routed database ahead of the extraction, under a name of its own until the last check passes
write_db $build/6_3_hold_unchecked.odb

# Report with the new wires extracted
read_extracted $build/6_3_hold.spef
report_slack after
puts [exec cat $build/6_3_hold.rpt]

# Stop on a hold miss left over, unless the level lets its first pass go on (ECO_ALLOW_REMAINING = 1)
set allow_remaining [expr {[info exists ::env(ECO_ALLOW_REMAINING)] && $::env(ECO_ALLOW_REMAINING)}]
foreach corner $corners {
  set hold [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]]
  if {$hold < 0 && !$allow_remaining} {
    error [format "eco hold: hold misses by %.1f ps at the %s corner" [expr {-$hold}] $corner]
  }
}

# Release the checked database
file rename -force $build/6_3_hold_unchecked.odb $build/6_3_hold.odb
