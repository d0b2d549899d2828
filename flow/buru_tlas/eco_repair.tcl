# Last repairs on the routed top, after the repeater stage

# Two scopes, by ECO_REPAIR_SCOPE:
# - "electrical" (the default, which the finishing stage reads): a repeater midway on each wire whose far pin is still
#   over the slew target. On the repeater stage's layout sign-off found one pin over the 320 ps limit at SS,
#   u_dispatcher/u_broadcast/out_data[586]$_DFF_P_/SI at 324.7 ps (run top-signoff-7): a scan link of 75 um that
#   that stage's hold repair had given a delay cell at its driver's end. In this scope the stage runs no hold repair,
#   since a repeater only adds delay to the paths through it and the repair's delay cells can land at a long wire's
#   driver end; only a register pin whose hold miss the earlier rounds left gets a delay cell, beside the pin.
# - "flat" (a trial): also the repairs that flat timing asks for and sign-off, which times the top against the tile
#   views, does not see (run flat-timing-3). Setup misses at SS by up to 124.1 ps on the broadcast into the tiles'
#   ld_data pins: the broadcast nets run up to 173 um along the spine channel from one BUFx3 or BUFx4 placement buffer
#   to up to six tile pins and reach them with up to 687 ps of slew at SS, and each tile input loses about a third of
#   its input slew in the hold buffer behind the pin (run tile-slew-1), which the views' single-figure setup arcs leave
#   out. The repeater trees of run top-eco-4 on those nets left 117 router violations in the spine band, so this scope
#   sizes the driver of each such net up to BUFx16f instead, which on the repeater stage's layout took the estimate's
#   failing pins from 147 to 26 and its worst from -136.1 to -65.2 ps before legalization (a probe session, not a run
#   of this stage). It also moves clock pads as run top-eco-4 did (see Clock balance), for the skew of 125.0 ps at SS
#   against 100, and repairs hold.
# The changed nets are then routed again. The stage works at SS on the repeater stage's database and extraction.

source flow/common/setup.tcl
set source_db $build/6_5_eco.odb
load_stage $source_db
set ::clock_tree_built 1
read_constraints flow/buru_tlas/func.sdc
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
if {![design_is_routed]} {
  error "eco repair: $source_db has unrouted nets"
}
set report_file $build/6_6_repair.rpt
file delete $report_file

# Limits and margins (ps, um)
# A signal pin over slew_target gets a repeater midway along its wire. A tile net gets its driver sized when one of
# its tile inputs has a slack at SS, less a third of its slew, under tile_margin. On the closing ECO's layout this
# estimate put 161 pins under zero, where flat timing counted 142 failing endpoints on the layout before it (run
# flat-timing-2).
set slew_target 290.0
set slew_limit 320.0
set tile_loss_share 0.33
set tile_margin 30.0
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
  puts "eco repair: $line"
}

proc report_slack {when} {
  global corners
  foreach corner $corners {
    set scene [sta::find_scene $corner]
    report_line [format "hold_wns_%s_%s_ps %.1f" $when $corner [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
    report_line [format "setup_wns_%s_%s_ps %.1f" $when $corner [sta::time_sta_ui [sta::worst_slack_scene $scene max]]]
  }
}

# The repeater stage's extraction holds for every wire, since the threshold swaps after it changed no footprint
foreach corner $corners {
  read_spef -corner $corner $build/6_5_repeat.spef
}
report_slack before

set repair_scope electrical
if {[info exists ::env(ECO_REPAIR_SCOPE)] && $::env(ECO_REPAIR_SCOPE) ne ""} {
  set repair_scope $::env(ECO_REPAIR_SCOPE)
}
if {$repair_scope ni {electrical flat}} {
  error "eco repair: unknown scope $repair_scope"
}
report_line "scope $repair_scope"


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
  error "eco repair: no timer pin for [$inst getName]/[[$iterm getMTerm] getName]"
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
      dict set tile_nets [$net getName] $net
    }
  }
}
report_line "tile_pins_over_320ps_before $tile_pins_over_320"
report_line "tile_pins_under_margin $tile_pins_under"
report_line "tile_nets_under_margin [dict size $tile_nets]"

set inserted 0
proc repeat {net loads xy} {
  global repeater_cell inserted
  incr inserted
  set pins {}
  foreach iterm $loads {
    lappend pins [sta_pin $iterm]
  }
  set options [list -buffer_cell $repeater_cell -load_pins $pins -buffer_name eco_repair_repeat_$inserted \
    -net_name eco_repair_repeat_net_$inserted -location [list [format %.3f [lindex $xy 0]] [format %.3f [lindex $xy 1]]]]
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
    puts "eco repair: $name has no standard cell driver, left alone"
    continue
  }
  set a [pin_xy $driver]
  set b [pin_xy $iterm]
  set xy [list [expr {([lindex $a 0] + [lindex $b 0]) / 2}] [expr {([lindex $a 1] + [lindex $b 1]) / 2}]]
  set inst [repeat $net [list $iterm] $xy]
  puts [format "eco repair: %s on %s, %.1f um from its driver %s, gets %s at (%.1f, %.1f)" $name [$net getName] \
    [distance $a $b] [[$driver getInst] getName] [$inst getName] {*}$xy]
}

# Size the driver of each tile net under the margin up to the strongest buffer, where it is a weaker buffer
set strong_cell BUFx16f_ASAP7_75t_L
set strong_master [[ord::get_db] findMaster $strong_cell]
set drivers_sized 0
set drivers_kept 0
if {$repair_scope ne "flat"} {
  set tile_nets [dict create]
}
dict for {name net} $tile_nets {
  set driver [core_driver $net]
  if {$driver eq ""} {
    puts "eco repair: tile net $name has no standard cell driver, left alone"
    incr drivers_kept
    continue
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {![string match BUFx* $master] || $master eq $strong_cell} {
    puts "eco repair: tile net $name keeps its driver [$inst getName] ($master)"
    incr drivers_kept
    continue
  }
  $inst swapMaster $strong_master
  puts "eco repair: tile net $name, driver [$inst getName] from $master to $strong_cell"
  incr drivers_sized
}
report_line "tile_drivers_sized $drivers_sized"
report_line "tile_drivers_kept $drivers_kept"

# The estimate again after the sizing
set tile_pins_under_after 0
set tile_worst_after 1e9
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
    set estimate [expr {$slack - $tile_loss_share * $slew}]
    if {$estimate < 0} {
      incr tile_pins_under_after
    }
    set tile_worst_after [expr {min($tile_worst_after, $estimate)}]
  }
}
report_line "tile_pins_under_zero_after_sizing $tile_pins_under_after"
report_line [format "tile_worst_estimate_after_sizing_ps %.1f" $tile_worst_after]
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
set extra_nets [dict create]
# In the electrical scope the clock stays as it is.
if {$repair_scope eq "flat"} {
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
        puts [format "eco repair: pad %s, %.1f ps, %d registers, lowest after %.1f ps, setup slack into them %.1f ps" \
          [$inst getName] $delay [llength $registers] $lowest $slack_in]
        if {$fits && $lowest >= $window_floor && $slack_in >= $delay + $clock_setup_guard} {
          set chosen [list $inst $input $net $delay $registers]
        }
      }
      set net [$input getNet]
    }
    if {$chosen eq ""} {
      puts [format "eco repair: no pad can come out above %s (%.1f ps)" [[$latest getInst] getName] $latest_arrival]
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
    puts [format "eco repair: %s comes out, %d registers %.1f ps earlier" [$inst getName] [llength $registers] $delay]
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
        puts [format "eco repair: %s at %.1f ps launches with %.1f ps of setup slack, no pad" [[$iterm getInst] getName] \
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
    puts "eco repair: [$inst getName] ahead of [llength $iterms] registers on $name"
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

# Size for setup, then, in the flat scope, repair hold with setup protected, as the closing ECO does
set setup_before [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
repair_timing -setup -setup_margin 15 -skip_buffering -skip_gate_cloning -skip_buffer_removal -max_passes 100 -verbose
report_line [format "setup_wns_sizing_slow_ps %.1f to %.1f" $setup_before \
  [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]]
if {$repair_scope eq "flat"} {
  repair_timing -hold -hold_margin 8 -setup_margin 10 -verbose
}
report_slack repaired

# A delay cell beside each register pin whose hold miss the earlier rounds left
# Hold repair (repair_timing -hold) in the closing and repeater rounds left one miss at FF on the crossing change's
# layout (RSZ-0064): u_stage/return_data[359] by 2.3 ps, at the end of a long wire from the input buffer of
# rsp_data[359], with 204 ps of setup slack at SS (run top-eco-9). A delay cell at the register's end of the wire adds
# delay to the paths into that pin alone, and leaves the long wire to its old driver, so no weak cell drives it. A pin
# whose hold slack at any corner is under hold_margin gets a cell, where its setup slack covers the guard, and at most
# hold_cells_per_pin of them. The margin allows for sign-off's extraction, which read hold at FF 1.9 ps better than this
# stage on the layout before (+0.7 ps here, +2.6 ps in run top-signoff-8). The timer drops the extracted wire of a net
# whose pins change, so a pin can read worse after its first cell than before and get a second one; the guard is
# checked before each.
set hold_cell HB1xp67_ASAP7_75t_R
set hold_margin 3.0
set hold_setup_guard 40.0
set hold_cells_per_pin 3
set hold_cells 0
set hold_refused [dict create]
for {set round 1} {$round <= $hold_cells_per_pin} {incr round} {
  set ends [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $hold_margin]
  set pins {}
  foreach end $ends {
    set pin [get_property $end endpoint]
    set name [get_full_name $pin]
    if {[$pin is_top_level_port] || [dict exists $hold_refused $name] || $name in $pins} {
      continue
    }
    lappend pins $name
  }
  if {![llength $pins]} {
    break
  }
  foreach name $pins {
    set pin [get_pins $name]
    set hold [get_property $pin slack_min]
    set setup [get_property $pin slack_max]
    if {$setup < $hold_setup_guard} {
      puts [format "eco repair: %s misses hold by %.1f ps with %.1f ps of setup slack, no delay cell" $name [expr {-$hold}] \
        $setup]
      dict set hold_refused $name 1
      continue
    }
    incr hold_cells
    set iterm [sta::sta_to_db_pin $pin]
    set xy [pin_xy $iterm]
    set inst [insert_buffer -buffer_cell $hold_cell -load_pins [list $pin] -buffer_name eco_repair_hold_$hold_cells \
      -net_name eco_repair_hold_net_$hold_cells -location [list [format %.3f [lindex $xy 0]] [format %.3f [lindex $xy 1]]]]
    if {[catch {$inst getMaster}]} {
      set inst [sta::sta_to_db_inst $inst]
    }
    puts [format "eco repair: %s, hold %.1f ps and setup %.1f ps, gets %s, hold now %.1f ps" $name $hold $setup \
      [$inst getName] [get_property [get_pins $name] slack_min]]
  }
}
report_line "hold_cells_inserted $hold_cells"
report_line "hold_pins_refused [dict size $hold_refused]"
report_slack held

if {[info exists ::env(ECO_REPAIR_STOP)] && $::env(ECO_REPAIR_STOP) eq "plan"} {
  puts "eco repair: stopping after the edits and repairs, as ECO_REPAIR_STOP asks"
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
    error "eco repair: no instance $name to clear ahead of the route"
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
set drc_file $build/6_6_repair_drc.rpt
set drt_options [list -output_drc $drc_file -output_maze $build/6_6_repair_maze.log -verbose 1]
if {[info exists ::env(DRT_END_ITERATION)]} {
  lappend drt_options -droute_end_iter $::env(DRT_END_ITERATION)
}
set attempts 10
for {set attempt 1} {$attempt <= $attempts} {incr attempt} {
  file delete $drc_file
  if {![catch {tee -file $build/6_6_repair_route.log [list detailed_route {*}$drt_options]} message]} {
    break
  }
  set pins [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} \
    [exec cat $build/6_6_repair_route.log]]
  if {$message ne "DRT-1231" || ![llength $pins]} {
    error "eco repair: detailed route failed: $message"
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
    puts "eco repair: route again without the wires of [llength $nets] nets of $owner, at $pin"
    foreach net $nets {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      dict set touched [$net getName] $net
    }
  }
}
if {$attempt > $attempts} {
  error "eco repair: the router still found pins without access points after $attempts attempts"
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
  puts "eco repair: the router left $violations violations, so the wires of $ripped nets in them go and the route runs again"
  file delete $drc_file
  tee -file $build/6_6_repair_route_again.log [list detailed_route {*}$drt_options]
  set violations [count_violations]
}
report_line "route_violations $violations"
if {![design_is_routed]} {
  error "eco repair: the design has unrouted nets"
}
if {$violations} {
  write_db $build/6_6_repair_violations.odb
  error "eco repair: the router left $violations violations, see $build/6_6_repair_drc.rpt and the database\
    6_6_repair_violations.odb"
}

# Save the routed database ahead of the extraction, which drops the router's patches in memory
write_db $build/6_6_repair_unchecked.odb
read_extracted $build/6_6_repair.spef
report_slack routed

# Pins over the slew limit at SS after the route, on standard cells and ports alike, for the record
sta::redirect_string_begin
report_check_types -max_slew -violators -no_line_splits
set text [sta::redirect_string_end]
set over {}
foreach line [split $text "\n"] {
  if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name] && $name ni $over} {
    lappend over $name
  }
}
report_line "slew_pins_over_limit_routed [llength $over] [lrange $over 0 9]"

# Stop on a miss left over, unless the level lets it go on to the threshold swaps (ECO_ALLOW_REMAINING = 1)
set allow_remaining [expr {[info exists ::env(ECO_ALLOW_REMAINING)] && $::env(ECO_ALLOW_REMAINING)}]
foreach corner $corners {
  set scene [sta::find_scene $corner]
  foreach {check side} {hold min setup max} {
    set slack [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
    if {$slack < 0 && !$allow_remaining} {
      error [format "eco repair: %s misses by %.1f ps at the %s corner" $check [expr {-$slack}] $corner]
    }
  }
}
file rename -force $build/6_6_repair_unchecked.odb $build/6_6_repair.odb
