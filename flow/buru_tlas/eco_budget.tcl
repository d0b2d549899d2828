# Threshold swaps against the port budgets as counted on the extracted wires, on the last repair round's database

# The constraints count the port budgets from the register whose clock arrival is nearest the mean (at_mean_arrival,
# see flow/buru_tlas/clocks.sdc). Every earlier ECO session reads the constraints before its extraction, so that
# register is chosen on arrivals without wires. On the crossing change's layout the last repair round timed the
# L2 response inputs from u_stage/return_data[346], whose clock arrives at 506.5 ps at SS on the extracted wires, and
# read +16.4 ps of setup. Sign-off chooses on its own extraction: u_ring/u_east/ring_out_data[202] at 532.5 ps at SS,
# and three response bits into u_stage/return_data missed setup by up to 6.7 ps there (run top-signoff-9), each
# through a hold delay cell of about 186 ps at SS that the route stage put in.
# This stage reads the extraction first and the constraints after it, so the budgets count from the mean arrival on
# the extracted wires. It then swaps cells on each path under the setup margin to a faster threshold of the same
# footprint (delay cells too), where the cell's output keeps the hold margin, and on each path under the hold margin
# to a slower one where the output keeps the setup margin. A swap keeps the cell's footprint and pins, so no wire
# changes and the extraction still holds. The swaps are kept only if neither worst slack gets worse.
source flow/common/setup.tcl
set source_db $build/6_6_eco.odb
load_stage $source_db
set block [ord::get_db_block]
if {![design_is_routed]} {
  error "eco budget: $source_db has unrouted nets"
}
foreach corner $corners {
  read_spef -corner $corner $build/6_6_repair.spef
}
set ::clock_tree_built 1
read_constraints flow/buru_tlas/func.sdc
set report_file $build/6_7_budget.rpt
file delete $report_file

# Margins (ps): a path under the setup margin gets faster cells, one under the hold margin slower cells, and a cell
# is swapped only where its output keeps the other check's guard
set setup_margin 10.0
set hold_margin 3.0
set guard 25.0
set rounds 6

proc report_line {line} {
  global report_file
  set report [open $report_file a]
  puts $report $line
  close $report
  puts "eco budget: $line"
}

proc worst {check} {
  global corners
  set side [expr {$check eq "setup" ? "max" : "min"}]
  set values {}
  foreach corner $corners {
    lappend values [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $side]]
  }
  return [tcl::mathfunc::min {*}$values]
}

proc report_slack {when} {
  global corners
  foreach corner $corners {
    set scene [sta::find_scene $corner]
    report_line [format "hold_wns_%s_%s_ps %.1f" $when $corner [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
    report_line [format "setup_wns_%s_%s_ps %.1f" $when $corner [sta::time_sta_ui [sta::worst_slack_scene $scene max]]]
  }
}

# The reference register that the budgets count from, as chosen in this session
if {[array exists ::clock_arrival::chosen]} {
  foreach name [lsort [array names ::clock_arrival::chosen]] {
    report_line "reference_register $name"
  }
}
report_slack before

# The same cell in the next threshold, or "" where there is none
set faster [dict create R L L SL]
set slower [dict create SL L L R]
proc swap_target {inst direction} {
  global faster slower
  set master [[$inst getMaster] getName]
  if {![regexp {^(\w+_ASAP7_75t)_(L|R|SL)$} $master -> family vt]} {
    return ""
  }
  if {[regexp {^(ICG|DHL|DLL|TIE)} $master]} {
    return ""
  }
  set table [expr {$direction eq "faster" ? $faster : $slower}]
  if {![dict exists $table $vt]} {
    return ""
  }
  set target ${family}_[dict get $table $vt]
  if {[[ord::get_db] findMaster $target] eq "NULL"} {
    return ""
  }
  return $target
}

# Swap the cells on each path under a check's margin whose output keeps the other check's guard
proc swap_paths {check} {
  global setup_margin hold_margin guard
  if {$check eq "setup"} {
    set ends [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -slack_max $setup_margin]
    set direction faster
    set other slack_min
  } else {
    set ends [find_timing_paths -path_delay min -group_path_count 2000 -endpoint_path_count 1 -slack_max $hold_margin]
    set direction slower
    set other slack_max
  }

  # Collect the data pins first, since a slack query below retimes and frees the paths found
  set pins {}
  foreach end $ends {
    foreach pin [[$end path] pins] {
      if {[get_property $pin direction] eq "output" && ![$pin is_top_level_port]} {
        lappend pins [get_full_name $pin]
      }
    }
  }
  set swaps {}
  set done [dict create]
  foreach name $pins {
    set pin [get_pins $name]
    if {[llength [get_property $pin clocks]]} {
      continue
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {$inst eq "NULL" || [dict exists $done [$inst getName]]} {
      continue
    }
    dict set done [$inst getName] 1
    set target [swap_target $inst $direction]
    if {$target eq ""} {
      continue
    }
    set other_slack [get_property $pin $other]
    if {$other_slack eq "INF" || $other_slack < $guard} {
      continue
    }
    lappend swaps [list $inst $target]
  }
  foreach swap $swaps {
    lassign $swap inst target
    puts "eco budget: [$inst getName] from [[$inst getMaster] getName] to $target ($check)"
    $inst swapMaster [[ord::get_db] findMaster $target]
  }
  return [list [llength $ends] [llength $swaps]]
}

set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set setup_before [worst setup]
set hold_before [worst hold]
for {set round 1} {$round <= $rounds} {incr round} {
  lassign [swap_paths setup] setup_paths setup_swaps
  lassign [swap_paths hold] hold_paths hold_swaps
  report_line [format "round %d: %d setup and %d hold endpoints under their margins, %d and %d cells swapped,\
    setup %.1f ps, hold %.1f ps" $round $setup_paths $hold_paths $setup_swaps $hold_swaps [worst setup] [worst hold]]
  if {$setup_swaps + $hold_swaps == 0} {
    break
  }
}

# Keep the swaps only if neither worst slack got worse
set count 0
if {[worst setup] < $setup_before || [worst hold] < $hold_before} {
  report_line "the swaps made a worst slack worse, none is kept"
  foreach inst [$block getInsts] {
    set master [dict get $masters [$inst getName]]
    if {[[$inst getMaster] getName] ne $master} {
      $inst swapMaster [[ord::get_db] findMaster $master]
    }
  }
} else {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne [dict get $masters [$inst getName]]} {
      incr count
    }
  }
}
report_line "swaps_kept $count"
report_slack after
write_db $build/6_7_eco.odb
