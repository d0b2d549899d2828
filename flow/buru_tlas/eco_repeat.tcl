# Repeaters and clock pads on the routed top, after the closing ECO

# Three misses are left on the closing ECO's database (runs top-eco-3, top-signoff-5 and flat-timing-3):
# - Four placement buffers at the far end of 110 to 130 um wires along the spine take their input over the 320 ps
#   slew limit at SS (place12783/A at 365.4 ps). Sizing their drivers cannot help there.
# - The broadcast nets into the tiles' ld_data pins run up to 173 um along the spine channel from one placement
#   buffer to up to six tile pins, and reach them with up to 687 ps of slew at SS. The tile views' setup arcs are
#   single figures for a sharp edge, but each input loses about a third of its input slew in the hold buffer behind
#   the pin (run tile-slew-1). Flat timing therefore misses setup by up to 124.1 ps on these endpoints (142 of them
#   in run flat-timing-2), where sign-off, which times the top against those views, passes.
# - Flat timing spreads the registers' clock arrivals over 125.0 ps at SS against 100.
# In its "all" scope this stage gives each such net repeaters and moves clock pads (see Clock balance); in its
# "electrical" scope, which the make file sets after the first run's route failed (run top-eco-4), only the pins over
# the slew target get repeaters. It then routes the changed nets again and takes the threshold swaps as the closing
# ECO does. It works at SS on the closing ECO's extracted wires.
source flow/common/setup.tcl
set source_db $build/6_4_eco.odb
load_stage $source_db
set ::clock_tree_built 1
read_constraints flow/buru_tlas/func.sdc
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
if {![design_is_routed]} {
  error "eco repeat: $source_db has unrouted nets"
}
set report_file $build/6_5_repeat.rpt
file delete $report_file

# Limits and margins (ps, um)
# A signal pin over slew_target gets a repeater midway along its wire. A tile input gets its net repaired when its
# slack at SS, less a third of its slew, is under tile_margin. On the closing ECO's layout this estimate puts 161 pins
# under zero, where flat timing counted 142 failing endpoints on the layout before it (run flat-timing-2). A group of
# tile pins nearer to its driver than near_distance keeps the driver.
set slew_target 290.0
set slew_limit 320.0
set tile_loss_share 0.33
set tile_margin 30.0
set group_distance 40.0
set near_distance 30.0
set repeater_cell BUFx4f_ASAP7_75t_L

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
  puts "eco repeat: $line"
}

proc report_slack {when} {
  global corners
  foreach corner $corners {
    set scene [sta::find_scene $corner]
    report_line [format "hold_wns_%s_%s_ps %.1f" $when $corner [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
    report_line [format "setup_wns_%s_%s_ps %.1f" $when $corner [sta::time_sta_ui [sta::worst_slack_scene $scene max]]]
  }
}

# The closing ECO's extraction holds for every wire, since its threshold swaps changed no footprint
foreach corner $corners {
  read_spef -corner $corner $build/6_4_close.spef
}
report_slack before

# Scope: "electrical" gives repeaters only to the pins over the slew target. "all" adds the repeater trees on the tile
# nets and the clock balance, whose first run left 117 router violations in the spine band (run top-eco-4).
set repeat_scope electrical
if {[info exists ::env(ECO_REPEAT_SCOPE)] && $::env(ECO_REPEAT_SCOPE) ne ""} {
  set repeat_scope $::env(ECO_REPEAT_SCOPE)
}
if {$repeat_scope ni {electrical all}} {
  error "eco repeat: unknown scope $repeat_scope"
}
report_line "scope $repeat_scope"

proc pin_xy {iterm} {
  global micron
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {$x / double($micron)}] [expr {$y / double($micron)}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# The net's driver as an instance terminal, or "" when a port, a macro or nothing drives it
proc core_driver {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      if {[[[$iterm getInst] getMaster] getType] eq "CORE"} {
        return $iterm
      }
      return ""
    }
  }
  return ""
}

# The timer's pin of an instance terminal
proc sta_pin {iterm} {
  set inst [$iterm getInst]
  set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
  if {[llength $pin] == 1 && [sta::sta_to_db_pin $pin] eq $iterm} {
    return $pin
  }
  foreach cell [get_cells -quiet [$inst getName]] {
    foreach pin [get_pins -of_objects $cell] {
      if {[sta::sta_to_db_pin $pin] eq $iterm} {
        return $pin
      }
    }
  }
  error "eco repeat: no timer pin for [$inst getName]/[[$iterm getMTerm] getName]"
}

# Note each cell's master and place
proc cell_state {inst} {
  return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set cells [dict create]
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [cell_state $inst]
}

# Find the pins over the slew target on standard cells, at SS
set_max_transition $slew_target [current_design]
sta::redirect_string_begin
report_check_types -max_slew -violators -no_line_splits
set text [sta::redirect_string_end]
set_max_transition $slew_limit [current_design]
set slew_pins {}
foreach line [split $text "\n"] {
  if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} {
    continue
  }
  if {[lsearch -exact $slew_pins $name] >= 0} {
    continue
  }
  set pin [get_pins $name]
  if {$pin eq "" || [$pin is_top_level_port]} {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  if {[[[$iterm getInst] getMaster] getType] ne "CORE" || [[$iterm getMTerm] getIoType] ne "INPUT"} {
    continue
  }
  lappend slew_pins $name
}
report_line "slew_pins_over_target [llength $slew_pins]"

# Find the tile inputs whose slack at SS, less the share of their slew that the tile loses, is under the margin
set tile_nets [dict create]
set tile_pins_under 0
set tile_pins_over_320 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "xform_tile"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[[$iterm getMTerm] getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set pin [sta_pin $iterm]
    set slew [get_property $pin slew_max]
    set slack [get_property $pin slack_max]
    if {$slew eq "" || $slack eq "" || $slack eq "INF" || abs($slack) > 1e6} {
      continue
    }
    if {$slew > $slew_limit} {
      incr tile_pins_over_320
    }
    if {$slack - $tile_loss_share * $slew < $tile_margin} {
      incr tile_pins_under
      if {$repeat_scope eq "all"} {
        dict set tile_nets [$net getName] $net
      }
    }
  }
}
report_line "tile_pins_over_320ps_before $tile_pins_over_320"
report_line "tile_pins_under_margin $tile_pins_under"
report_line "tile_nets_repaired [dict size $tile_nets]"

set inserted 0
proc repeat {net loads xy} {
  global repeater_cell inserted
  incr inserted
  set pins {}
  foreach iterm $loads {
    lappend pins [sta_pin $iterm]
  }
  set options [list -buffer_cell $repeater_cell -load_pins $pins -buffer_name eco_repeat_$inserted \
    -net_name eco_repeat_net_$inserted -location [list [format %.3f [lindex $xy 0]] [format %.3f [lindex $xy 1]]]]
  if {[llength $pins] > 1} {
    lappend options -net [get_nets -of_objects [lindex $pins 0]]
  }

  # The new buffer comes back as the timer's instance or the database's, by the number of loads
  set inst [insert_buffer {*}$options]
  if {[catch {$inst getMaster}]} {
    set inst [sta::sta_to_db_inst $inst]
  }
  return $inst
}

# Keep the kit's barred cells out of repair, and free the LVT and RVT delay cells, as the closing ECO does
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFHQN*}
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_L */HB*xp67_ASAP7_75t_R}]
set top_layer [lindex [split $::env(ROUTING_LAYERS) -] end]
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock M4-$top_layer

global_route -start_incremental
remove_fillers

# A repeater midway between the driver and each pin over the slew target
foreach name $slew_pins {
  set iterm [sta::sta_to_db_pin [get_pins $name]]
  set net [$iterm getNet]
  set driver [core_driver $net]
  if {$driver eq ""} {
    puts "eco repeat: $name has no standard cell driver, left alone"
    continue
  }
  set a [pin_xy $driver]
  set b [pin_xy $iterm]
  set xy [list [expr {([lindex $a 0] + [lindex $b 0]) / 2}] [expr {([lindex $a 1] + [lindex $b 1]) / 2}]]
  set inst [repeat $net [list $iterm] $xy]
  puts [format "eco repeat: %s on %s, %.1f um from its driver %s, gets %s at (%.1f, %.1f)" $name [$net getName] \
    [distance $a $b] [[$driver getInst] getName] [$inst getName] {*}$xy]
}

# A tree of repeaters for each tile net: its tile pins fall into groups of pins within group_distance of each other,
# each group away from the driver gets a repeater at its middle, and each repeater takes its input from the nearest
# repeater or driver that is nearer to the driver than itself
dict for {name net} $tile_nets {
  set driver [core_driver $net]
  if {$driver eq ""} {
    puts "eco repeat: tile net $name has no standard cell driver, left alone"
    continue
  }
  set origin [pin_xy $driver]
  set groups {}
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] ne "xform_tile" || [[$iterm getMTerm] getIoType] ne "INPUT"} {
      continue
    }
    set xy [pin_xy $iterm]
    set joined {}
    set rest {}
    foreach group $groups {
      set near 0
      foreach member $group {
        if {[distance $xy [pin_xy $member]] <= $group_distance} {
          set near 1
        }
      }
      if {$near} {
        lappend joined {*}$group
      } else {
        lappend rest $group
      }
    }
    set groups [linsert $rest end [linsert $joined end $iterm]]
  }

  # Each group's middle and distance from the driver, nearest first
  set entries {}
  foreach group $groups {
    set xs 0.0
    set ys 0.0
    foreach member $group {
      lassign [pin_xy $member] x y
      set xs [expr {$xs + $x}]
      set ys [expr {$ys + $y}]
    }
    set xy [list [expr {$xs / [llength $group]}] [expr {$ys / [llength $group]}]]
    lappend entries [list [distance $origin $xy] $xy $group]
  }
  set entries [lsort -real -index 0 $entries]
  set parents {}
  set placed {}
  for {set i 0} {$i < [llength $entries]} {incr i} {
    lassign [lindex $entries $i] reach xy group
    set parent -1
    set best $reach
    foreach j $placed {
      set other [distance [lindex $entries $j 1] $xy]
      if {$other < $best} {
        set parent $j
        set best $other
      }
    }
    lappend parents $parent
    if {$reach > $near_distance} {
      lappend placed $i
    }
  }

  # Insert from the farthest group, so that each repeater's children already hang on the net
  set inputs [dict create]
  set line [format "eco repeat: tile net %s from %s (%s), %d pins in %d groups:" $name [[$driver getInst] getName] \
    [[[$driver getInst] getMaster] getName] [llength [concat {*}[lmap entry $entries {lindex $entry 2}]]] [llength $entries]]
  for {set i [expr {[llength $entries] - 1}]} {$i >= 0} {incr i -1} {
    lassign [lindex $entries $i] reach xy group
    set loads $group
    if {[dict exists $inputs $i]} {
      lappend loads {*}[dict get $inputs $i]
    }
    if {[lsearch -exact $placed $i] < 0} {
      append line [format " %d pins at %.1f um stay on the driver;" [llength $group] $reach]
      continue
    }
    set inst [repeat $net $loads $xy]
    append line [format " %s for %d pins at %.1f um" [$inst getName] [llength $group] $reach]
    set parent [lindex $parents $i]
    if {$parent >= 0} {
      dict lappend inputs $parent [$inst findITerm A]
      append line " behind group [expr {$parent + 1}];"
    } else {
      append line ";"
    }
  }
  puts $line
}
report_line "repeaters_inserted $inserted"

# Clock balance
# Flat timing spreads the macro's registers over 125.0 ps at SS against 100 (run flat-timing-3). The top's tree
# balances its branches with delay pads (BUFx2 cells named clock_pad_*), and after routing the branches of the
# broadcast copies' clock gates come out latest, while a few of the binner's capture registers come earliest, up to
# 40 ps ahead of the rest. So pads come out of the latest branches, nearest to their registers first, as long as no
# register under a pad falls below the window's floor and the setup slack into those registers covers the pad's delay;
# and the earliest registers get a pad of their own ahead of their clock pins, where the setup slack of the paths that
# they launch covers it. The window is set in this session's figures (SS with the late derate), which run about 7%
# over flat timing's: the tiles' latest register, at 558.6 ps in flat timing, stands near 597 ps here.
# In the electrical scope the clock stays as the closing ECO left it.
set extra_nets [dict create]
if {$repeat_scope eq "all"} {
  set window_floor 500.0
  set window_ceiling 590.0
  set clock_setup_guard 15.0
  set pad_cell BUFx2_ASAP7_75t_L

  # Registers of the top on clk, by clock pin, with their arrival
  proc is_register {master} {
    return [expr {[$master getType] eq "CORE" && [$master isSequential] && ![string match ICG* [$master getName]]}]
  }
  proc clock_arrival {iterm} {
    return [get_property [sta_pin $iterm] arrival_max_rise]
  }

  # The registers and macros below a clock net, through buffers and clock gates
  proc clock_sinks {net} {
    set registers {}
    set macros 0
    set pending [list $net]
    while {[llength $pending]} {
      set net [lindex $pending 0]
      set pending [lrange $pending 1 end]
      foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master getType] ne "CORE"} {
          incr macros
        } elseif {[is_register $master]} {
          lappend registers $iterm
        } else {
          foreach out [$inst getITerms] {
            if {[[$out getMTerm] getIoType] eq "OUTPUT" && [$out getNet] ne "NULL"} {
              lappend pending [$out getNet]
            }
          }
        }
      }
    }
    return [list $registers $macros]
  }

  # The clock pins of the top's registers on clk
  set clock_pins [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![is_register $master]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK" && [[$iterm getMTerm] getIoType] eq "INPUT"} {
        set pin [sta_pin $iterm]
        set clocks [get_property $pin clocks]
        if {[llength $clocks] == 1 && [get_name $clocks] eq "clk"} {
          dict set clock_pins $iterm [get_property $pin arrival_max_rise]
        }
      }
    }
  }
  set arrivals [lsort -real [dict values $clock_pins]]
  report_line [format "clock_registers %d from %.1f to %.1f ps" [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end]]

  # The worst setup slack into a register, and out of it
  proc register_slack {iterm side} {
    set inst [$iterm getInst]
    set worst 1e9
    foreach other [$inst getITerms] {
      set net [$other getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
      }
      set type [[$other getMTerm] getIoType]
      if {($side eq "in" && $type eq "INPUT") || ($side eq "out" && $type eq "OUTPUT")} {
        set slack [get_property [sta_pin $other] slack_max]
        if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
          set worst $slack
        }
      }
    }
    return $worst
  }

  # Take pads out of the branches of the registers over the ceiling, latest first
  set pads_removed 0
  set shifts [dict create]
  proc shifted_arrival {iterm} {
    global clock_pins shifts
    set arrival [dict get $clock_pins $iterm]
    if {[dict exists $shifts $iterm]} {
      set arrival [expr {$arrival - [dict get $shifts $iterm]}]
    }
    return $arrival
  }
  set refused [dict create]
  for {set step 0} {$step < 200} {incr step} {
    set latest ""
    set latest_arrival $window_ceiling
    dict for {iterm arrival} $clock_pins {
      set arrival [shifted_arrival $iterm]
      if {$arrival > $latest_arrival && ![dict exists $refused $iterm]} {
        set latest $iterm
        set latest_arrival $arrival
      }
    }
    if {$latest eq ""} {
      break
    }

    # Walk up from the register to the first pad whose removal keeps every register under it above the floor
    set net [$latest getNet]
    set chosen ""
    while {$net ne "NULL" && $chosen eq ""} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
          set driver $iterm
        }
      }
      if {$driver eq ""} {
        break
      }
      set inst [$driver getInst]
      set input ""
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "INPUT" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
          set input $iterm
        }
      }
      if {$input eq ""} {
        break
      }
      if {[string match clock_pad_* [$inst getName]] && [[$inst getMaster] getName] eq $pad_cell} {
        set load ""
        foreach iterm [$net getITerms] {
          if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
            lappend load $iterm
          }
        }
        set delay [expr {[get_property [sta_pin [lindex $load 0]] arrival_max_rise] - [clock_arrival $input]}]
        lassign [clock_sinks $net] registers macros
        set fits [expr {!$macros && [llength $load] == 1}]
        set lowest 1e9
        set slack_in 1e9
        foreach register $registers {
          if {![dict exists $clock_pins $register]} {
            continue
          }
          set lowest [expr {min($lowest, [shifted_arrival $register] - $delay)}]
          set slack_in [expr {min($slack_in, [register_slack $register in])}]
        }
        puts [format "eco repeat: pad %s, %.1f ps, %d registers, lowest after %.1f ps, setup slack into them %.1f ps" \
          [$inst getName] $delay [llength $registers] $lowest $slack_in]
        if {$fits && $lowest >= $window_floor && $slack_in >= $delay + $clock_setup_guard} {
          set chosen [list $inst $input $net $delay $registers]
        }
      }
      set net [$input getNet]
    }
    if {$chosen eq ""} {
      puts [format "eco repeat: no pad can come out above %s (%.1f ps)" [[$latest getInst] getName] $latest_arrival]
      dict set refused $latest 1
      continue
    }

    # Join the pad's load to its input net, and take the pad and its output net away
    lassign $chosen inst input net delay registers
    set source [$input getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] ne $inst} {
        $iterm disconnect
        $iterm connect $source
      }
    }
    $input disconnect
    puts [format "eco repeat: %s comes out, %d registers %.1f ps earlier" [$inst getName] [llength $registers] $delay]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    dict set extra_nets [$source getName] $source
    foreach register $registers {
      set before 0.0
      if {[dict exists $shifts $register]} {
        set before [dict get $shifts $register]
      }
      dict set shifts $register [expr {$before + $delay}]
    }
    incr pads_removed
  }
  report_line "clock_pads_removed $pads_removed"
  report_line "clock_registers_left_over_ceiling [dict size $refused]"

  # A pad ahead of the registers under the floor, one for each clock net
  set early [dict create]
  dict for {iterm arrival} $clock_pins {
    if {$arrival < $window_floor} {
      set slack_out [register_slack $iterm out]
      if {$slack_out < 20.0 + $clock_setup_guard} {
        puts [format "eco repeat: %s at %.1f ps launches with %.1f ps of setup slack, no pad" [[$iterm getInst] getName] \
          $arrival $slack_out]
        continue
      }
      dict lappend early [[$iterm getNet] getName] $iterm
    }
  }
  set pads_added 0
  dict for {name iterms} $early {
    set xs 0.0
    set ys 0.0
    set pins {}
    foreach iterm $iterms {
      lassign [pin_xy $iterm] x y
      set xs [expr {$xs + $x}]
      set ys [expr {$ys + $y}]
      lappend pins [sta_pin $iterm]
    }
    set options [list -buffer_cell $pad_cell -load_pins $pins -buffer_name eco_clock_pad -net_name eco_clock_pad_net \
      -location [list [format %.3f [expr {$xs / [llength $iterms]}]] [format %.3f [expr {$ys / [llength $iterms]}]]]]
    if {[llength $pins] > 1} {
      lappend options -net [get_nets -of_objects [lindex $pins 0]]
    }
    set inst [insert_buffer {*}$options]
    if {[catch {$inst getMaster}]} {
      set inst [sta::sta_to_db_inst $inst]
    }
    puts "eco repeat: [$inst getName] ahead of [llength $iterms] registers on $name"
    incr pads_added
  }
  report_line "clock_pads_added $pads_added"
  set arrivals {}
  dict for {iterm arrival} $clock_pins {
    if {[$iterm getNet] ne "NULL"} {
      lappend arrivals [clock_arrival $iterm]
    }
  }
  set arrivals [lsort -real $arrivals]
  report_line [format "clock_registers_after %d from %.1f to %.1f ps, before routing" [llength $arrivals] \
    [lindex $arrivals 0] [lindex $arrivals end]]
  report_slack edited
}

# Size for setup, then repair hold with setup protected, as the closing ECO does
set setup_before [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
repair_timing -setup -setup_margin 15 -skip_buffering -skip_gate_cloning -skip_buffer_removal -max_passes 100 -verbose
report_line [format "setup_wns_sizing_slow_ps %.1f to %.1f" $setup_before \
  [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]]
repair_timing -hold -hold_margin 8 -setup_margin 10 -verbose
report_slack repaired

if {[info exists ::env(ECO_REPEAT_STOP)] && $::env(ECO_REPEAT_STOP) eq "plan"} {
  puts "eco repeat: stopping after the edits and repairs, as ECO_REPEAT_STOP asks"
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

# Keep a site free on each side of every new or changed cell, as the earlier rounds do, to avoid DRT-1231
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

# Collect the nets on the changed cells, clock nets included, and the clock nets that lost a pad
set touched $extra_nets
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

# The detailed route stopped on DRT-1231 at the write-data pins of this result SRAM in the closing ECO's first try
# (run top-eco-3) and again in run top-eco-4, on nets that neither edit had touched, and each time routed once that
# SRAM's nets had lost their wires, about 35 minutes later. So those wires go before the first try.
foreach name {u_results/gen_bank[1].gen_lane[0].u_ram/u_ram} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "eco repeat: no instance $name to clear ahead of the route"
  }
  set cleared 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
      incr cleared
    }
  }
  report_line "nets_cleared_at [$inst getName] $cleared"
}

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
# again, as in the closing ECO, whose first try stopped twice at the pins of one result SRAM (run top-eco-3).
set drc_file $build/6_5_repeat_drc.rpt
set drt_options [list -output_drc $drc_file -output_maze $build/6_5_repeat_maze.log -verbose 1]
if {[info exists ::env(DRT_END_ITERATION)]} {
  lappend drt_options -droute_end_iter $::env(DRT_END_ITERATION)
}
set attempts 10
for {set attempt 1} {$attempt <= $attempts} {incr attempt} {
  file delete $drc_file
  if {![catch {tee -file $build/6_5_repeat_route.log [list detailed_route {*}$drt_options]} message]} {
    break
  }
  set pins [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} \
    [exec cat $build/6_5_repeat_route.log]]
  if {$message ne "DRT-1231" || ![llength $pins]} {
    error "eco repeat: detailed route failed: $message"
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
    puts "eco repeat: route again without the wires of [llength $nets] nets of $owner, at $pin"
    foreach net $nets {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      dict set touched [$net getName] $net
    }
  }
}
if {$attempt > $attempts} {
  error "eco repeat: the router still found pins without access points after $attempts attempts"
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
  puts "eco repeat: the router left $violations violations, so the wires of $ripped nets in them go and the route runs again"
  file delete $drc_file
  tee -file $build/6_5_repeat_route_again.log [list detailed_route {*}$drt_options]
  set violations [count_violations]
}
report_line "route_violations $violations"
if {![design_is_routed]} {
  error "eco repeat: the design has unrouted nets"
}
if {$violations} {
  write_db $build/6_5_repeat_violations.odb
  error "eco repeat: the router left $violations violations, see $build/6_5_repeat_drc.rpt and the database\
    6_5_repeat_violations.odb"
}

# Save the routed database ahead of the extraction, which drops the router's patches in memory
write_db $build/6_5_repeat_unchecked.odb
read_extracted $build/6_5_repeat.spef
report_slack routed

# Stop on a miss left over, unless the level lets it go on to the threshold swaps (ECO_ALLOW_REMAINING = 1)
set allow_remaining [expr {[info exists ::env(ECO_ALLOW_REMAINING)] && $::env(ECO_ALLOW_REMAINING)}]
foreach corner $corners {
  set scene [sta::find_scene $corner]
  foreach {check side} {hold min setup max} {
    set slack [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
    if {$slack < 0 && !$allow_remaining} {
      error [format "eco repeat: %s misses by %.1f ps at the %s corner" $check [expr {-$slack}] $corner]
    }
  }
}
file rename -force $build/6_5_repeat_unchecked.odb $build/6_5_repeat.odb
