# Closing ECO on the routed top

# The first ECO round (6_3_eco) left setup misses on input ports behind hold buffers, one hold miss, clock leaves over
# the slew limit at TT and broadcast nets over the slew limit at SS (run top-signoff-3). This round starts from its
# database and repairs each class in a fixed order, then routes the changed nets again as that round does.
if {![info exists ::env(ECO_CLOSE_PHASE)]} {
  puts "eco close: extraction session"
  exec env ECO_CLOSE_PHASE=extract CORNERS=typical openroad -exit -no_init -threads $::env(NUM_CORES) \
    flow/buru_tlas/eco_close.tcl >@ stdout 2>@ stderr
  set ::env(ECO_CLOSE_PHASE) repair
}
set phase $::env(ECO_CLOSE_PHASE)

source flow/common/setup.tcl
set source_db $build/6_3_eco.odb
load_stage $source_db
set ::clock_tree_built 1
read_constraints flow/$level/func.sdc
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
if {![design_is_routed]} {
  error "eco close: $source_db has unrouted nets"
}

# Margins against the specification's limits (ps)
# The first round's extraction read setup 7.0 ps better than sign-off did on the same database (run top-signoff-3),
# and its hold repair at a margin of 5 ps came out of the route 5.6 ps short at FF. A hold margin of 15 ps took 1,754
# delay cells and 22,484 router violations after the first iteration, so 8 ps is used.
set clock_slew_target 55.0
set slew_target 290.0
set slew_limit 320.0
set setup_margin 15
set hold_margin 8
set report_file $build/6_4_close.rpt

proc read_extracted {spef} {
  global platform corners
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
}

proc report_line {line} {
  global report_file
  set report [open $report_file a]
  puts $report $line
  close $report
  puts "eco close: $line"
}

proc report_slack {when} {
  global corners
  foreach corner $corners {
    set scene [sta::find_scene $corner]
    report_line [format "hold_wns_%s_%s_ps %.1f" $when $corner [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
    report_line [format "setup_wns_%s_%s_ps %.1f" $when $corner [sta::time_sta_ui [sta::worst_slack_scene $scene max]]]
  }
}

# Find the clock nets with a register or SRAM pin over the target at TT
# Each such leaf stood up to 78 um from its registers (clkbuf_1_0__f_u_broadcast_centre/data_clk_part24 at y = 157 um
# for registers at y = 80 to 111 um), so its driver moves to the middle of its sinks.
proc clock_moves {target_ps} {
  global micron
  set nets [dict create]
  foreach pin [sta::all_registers -clock_pins] {
    if {[get_property $pin slew_max] > $target_ps} {
      set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
      dict set nets [$net getName] $net
    }
  }
  set moves {}
  dict for {name net} $nets {
    set driver ""
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || [[$iterm getMTerm] getIoType] eq "OUTPUT"} {
        set driver [$iterm getInst]
        continue
      }
      lassign [$iterm getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
    if {$driver eq "" || ![llength $xs]} {
      continue
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set x [expr {([lindex $xs 0] + [lindex $xs end]) / 2}]
    set y [expr {([lindex $ys 0] + [lindex $ys end]) / 2}]
    set box [$driver getBBox]
    set driver_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set driver_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set distance [expr {(abs($driver_x - $x) + abs($driver_y - $y)) / double($micron)}]
    puts [format "eco close: clock net %s, %d sinks, driver %s %.1f um from their middle" $name [llength $xs] \
      [$driver getName] $distance]
    if {$distance > 10.0} {
      lappend moves [list [$driver getName] $x $y]
    }
  }
  return $moves
}

# Extraction phase: SPEF of the routed top and the clock moves at TT
if {$phase eq "extract"} {
  file delete $report_file
  read_extracted $build/6_4_source.spef
  set over 0
  foreach pin [sta::all_registers -clock_pins] {
    if {[get_property $pin slew_max] > 60.0} {
      incr over
    }
  }
  report_line "clock_pins_over_60ps_typical_before $over"
  set moves [clock_moves $clock_slew_target]
  set out [open $build/6_4_clock.moves w]
  foreach move $moves {
    puts $out $move
  }
  close $out
  report_line "clock_drivers_moved [llength $moves]"
  exit
} elseif {$phase ne "repair"} {
  error "eco close: unknown phase $phase"
}

puts "eco close: repair session on $source_db"
foreach corner $corners {
  read_spef -corner $corner $build/6_4_source.spef
}
report_slack before

# Keep the kit's barred cells out of repair, and free the LVT and RVT delay cells
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFHQN*}
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_L */HB*xp67_ASAP7_75t_R}]
set top_layer [lindex [split $::env(ROUTING_LAYERS) -] end]
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock M4-$top_layer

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

# Move the clock leaf drivers
set source [open $build/6_4_clock.moves r]
foreach line [split [string trim [read $source]] "\n"] {
  if {$line eq ""} {
    continue
  }
  lassign $line name x y
  set inst [$block findInst $name]
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}
close $source

# Find the signal nets with a cell pin over the slew target at SS, as driver instances
# The target stands in the session as the design's transition limit while the drivers are sized.
proc slew_drivers {} {
  global block
  set drivers [dict create]
  sta::redirect_string_begin
  report_check_types -max_slew -violators -no_line_splits
  set text [sta::redirect_string_end]
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} {
      continue
    }
    set pin [get_pins $name]
    if {$pin eq ""} {
      error "eco close: no pin $name"
    }

    # Skip the tiles' and SRAMs' pins, whose views set no transition limit
    if {![$pin is_top_level_port] && [[[sta::sta_to_db_inst [$pin instance]] getMaster] getType] ne "CORE"} {
      continue
    }
    set net [get_nets -of_objects $pin]
    foreach driver [get_pins -of_objects $net -filter "direction==output"] {
      set inst [sta::sta_to_db_inst [$driver instance]]
      if {[[$inst getMaster] getType] eq "CORE" && ![llength [get_property $driver clocks]]} {
        dict set drivers [$inst getName] $inst
      }
    }
  }
  return [dict values $drivers]
}

# Find the next stronger cell of the same function and threshold
proc stronger {master} {
  if {![regexp {^([A-Za-z0-9]+?)x(\d+)f?_ASAP7_75t_(L|R|SL)$} $master -> family drive vt]} {
    return ""
  }
  set best ""
  set best_drive 1000
  foreach lib [[ord::get_db] getLibs] {
    foreach candidate [$lib getMasters] {
      set name [$candidate getName]
      if {[regexp "^${family}x(\\d+)f?_ASAP7_75t_${vt}\$" $name -> other] && $other > $drive && $other < $best_drive} {
        if {[string match *x1p* $name] || [string match DFFHQ* $name]} {
          continue
        }
        set best $name
        set best_drive $other
      }
    }
  }
  return $best
}

# Size up the drivers of the nets over the slew target, a step a round
set_max_transition $slew_target [current_design]
set sized 0
for {set round 1} {$round <= 4} {incr round} {
  set drivers [slew_drivers]
  report_line "slew_drivers_round_$round [llength $drivers]"
  set changed_this_round 0
  foreach inst $drivers {
    set target [stronger [[$inst getMaster] getName]]
    if {$target eq ""} {
      puts "eco close: [$inst getName] ([[$inst getMaster] getName]) has no stronger cell"
      continue
    }
    $inst swapMaster [[ord::get_db] findMaster $target]
    incr changed_this_round
  }
  incr sized $changed_this_round
  if {!$changed_this_round} {
    break
  }
}
set drivers [slew_drivers]
report_line "slew_drivers_sized $sized"
report_line "slew_drivers_left [llength $drivers]"
foreach inst $drivers {
  puts "eco close: still over the slew target: [$inst getName] ([[$inst getMaster] getName])"
}

set_max_transition $slew_limit [current_design]

# Size for setup, then repair hold with setup protected
# Only sizing and pin swaps run for setup, so every net keeps its routed topology. Hold repair keeps 10 ps of setup for
# the gap to sign-off, whose clock gate views take no 'when' condition.
set setup_before [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
repair_timing -setup -setup_margin $setup_margin -skip_buffering -skip_gate_cloning -skip_buffer_removal \
  -max_passes 100 -verbose
report_line [format "setup_wns_sizing_slow_ps %.1f to %.1f" $setup_before \
  [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]]
repair_timing -hold -hold_margin $hold_margin -setup_margin 10 -verbose
report_slack repaired

if {[info exists ::env(ECO_CLOSE_STOP)] && $::env(ECO_CLOSE_STOP) eq "repair"} {
  puts "eco close: stopping after the repairs, as ECO_CLOSE_STOP asks"
  exit
}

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

# Keep a site free on each side of every new or changed cell, as the first round does, to avoid DRT-1231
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

# Collect the nets on the changed cells, clock nets included
set touched [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}

# Collect the signal nets of the cells that abut a changed cell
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
report_line "cells_inserted $buffers"
report_line "cells_changed [llength $changed]"
report_line "nets_rerouted [dict size $touched]"
report_line "nets_rerouted_beside $neighbours"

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

# Fill again before the detailed route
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
# On DRT-1231 every net of the cell or SRAM whose pin has no access point loses its old wires, and the route starts
# again. With one net at a time, the first try of this stage stopped at the start of its third iteration twice, on
# rd_out[38] and then rd_out[39] of u_results/gen_bank[1].gen_lane[0].u_ram, about 50 minutes each time.
set drc_file $build/6_4_close_drc.rpt
set drt_options [list -output_drc $drc_file -output_maze $build/6_4_close_maze.log -verbose 1]
if {[info exists ::env(DRT_END_ITERATION)]} {
  lappend drt_options -droute_end_iter $::env(DRT_END_ITERATION)
}
set attempts 10
for {set attempt 1} {$attempt <= $attempts} {incr attempt} {
  file delete $drc_file
  if {![catch {tee -file $build/6_4_close_route.log [list detailed_route {*}$drt_options]} message]} {
    break
  }
  set pins [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} \
    [exec cat $build/6_4_close_route.log]]
  if {$message ne "DRT-1231" || ![llength $pins]} {
    error "eco close: detailed route failed: $message"
  }
  foreach {line pin} $pins {
    regexp {^(.*)/([^/]+)$} $pin -> owner terminal
    if {$owner eq "PIN"} {
      set nets [list [[$block findBTerm $terminal] getNet]]
    } else {
      set nets {}
      foreach iterm [[$block findInst $owner] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
          lappend nets $net
        }
      }
    }
    puts "eco close: route again without the wires of [llength $nets] nets of $owner, at $pin"
    foreach net $nets {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      dict set touched [$net getName] $net
    }
  }
}
if {$attempt > $attempts} {
  error "eco close: the router still found pins without access points after $attempts attempts"
}

# Route again once without the wires of every net in a violation, if the router left any
proc count_violations {} {
  global drc_file
  if {![file exists $drc_file]} {
    return 0
  }
  return [regexp -all -line {^\s*violation type:} [exec cat $drc_file]]
}
set violations [count_violations]
if {$violations} {
  set ripped 0
  foreach {line name} [regexp -all -inline -line {net:(\S+)} [exec cat $drc_file]] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ {}} $name]]
    }
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
      continue
    }
    odb::dbWire_destroy [$net getWire]
    incr ripped
  }
  puts "eco close: the router left $violations violations, so the wires of $ripped nets in them go and the route runs again"
  file delete $drc_file
  tee -file $build/6_4_close_route_again.log [list detailed_route {*}$drt_options]
  set violations [count_violations]
}
report_line "route_violations $violations"
if {![design_is_routed]} {
  error "eco close: the design has unrouted nets"
}
if {$violations} {
  error "eco close: the router left $violations violations"
}

# Save the routed database ahead of the extraction, which drops the router's patches in memory
write_db $build/6_4_close_unchecked.odb
read_extracted $build/6_4_close.spef
report_slack routed

# Stop on a miss left over, unless the level lets it go on to the threshold swaps (ECO_ALLOW_REMAINING = 1)
set allow_remaining [expr {[info exists ::env(ECO_ALLOW_REMAINING)] && $::env(ECO_ALLOW_REMAINING)}]
foreach corner $corners {
  set scene [sta::find_scene $corner]
  foreach {check side} {hold min setup max} {
    set slack [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
    if {$slack < 0 && !$allow_remaining} {
      error [format "eco close: %s misses by %.1f ps at the %s corner" $check [expr {-$slack}] $corner]
    }
  }
}
file rename -force $build/6_4_close_unchecked.odb $build/6_4_close.odb
