# Engineering change on the routed database: clock drivers over the clock slew limit
#
# Every clock pin of a register or SRAM is checked at the corners of the session (the typical one, at which the
# specification limits clock slew to 60 ps) with wires extracted from the routed layout. The buffer that drives a pin
# over the limit takes the next faster threshold of the same cell (RVT to LVT, LVT to SLVT), which has the same
# footprint and pins, so no wire changes. The check is repeated after the swap, and the stage fails if a pin is still
# over the limit. The stage's extraction gave the worst pin 61.7 ps, the figure that sign-off gave, so the limit is
# checked without a margin. Where nothing is over it, the database is written unchanged.
#
# The stage runs as two sessions, since extraction drops the router's patches from the database in memory: the find
# phase extracts, writes the SPEF and the list of swaps; the apply phase swaps on a fresh copy of the routed database,
# writes it, and checks again on that SPEF (a swap of threshold changes no wire).
#
# Sizing the buffer up instead moves its pins, and the router's incremental pass on the routed tile then found
# hundreds of nets without guides and crashed.

source flow/common/setup.tcl
set source_db $build/6_2_route.odb
if {[info exists ::env(ECO_SOURCE)]} {
  set source_db $::env(ECO_SOURCE)
}
load_stage $source_db
set ::clock_tree_built 1
read_constraints flow/$level/func.sdc
set block [ord::get_db_block]
set phase $::env(ECO_PHASE)

set limit_ps 60.0

# A level's bounded first pass may go on with pins left over the limit (ECO_ALLOW_REMAINING = 1); sign-off then
# reports them
set allow_remaining [expr {[info exists ::env(ECO_ALLOW_REMAINING)] && $::env(ECO_ALLOW_REMAINING)}]
set faster [dict create R L L SL]

# Find the clock pins over the limit, as {pin slew_ps driver}
# The property is the worst over the corners loaded
proc clock_pins_over {limit_ps} {
  set over {}
  foreach pin [sta::all_registers -clock_pins] {
    set worst [get_property $pin slew_max]
    if {$worst > $limit_ps} {
      set driver ""
      foreach other [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
        set driver [[sta::sta_to_db_inst [$other instance]] getName]
      }
      lappend over [list [get_full_name $pin] $worst $driver]
    }
  }
  return $over
}

if {$phase eq "find"} {
  # Extract the routed wires and read them back for each corner, since the extraction alone left the timer on
  # estimated wires (no pin over the limit, against 7 with the SPEF read)
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/6_3_eco.spef
  foreach corner $corners {
    read_spef -corner $corner $build/6_3_eco.spef
  }
  set over [clock_pins_over $limit_ps]
  puts [format "eco: %d clock pins over %.0f ps before the change" [llength $over] $limit_ps]
  set report [open $build/6_3_eco.rpt w]
  puts $report "clock_pins_over_limit_before [llength $over]"

  # Swap each driver once to the next faster threshold
  set drivers [dict create]
  foreach item $over {
    lassign $item pin slew driver
    puts [format "eco: %s %.1f ps from %s" $pin $slew $driver]
    if {$driver eq ""} {
      close $report
      error "eco: nothing drives $pin"
    }
    dict set drivers $driver 1
  }
  set swaps [open $build/6_3_eco.swaps w]
  foreach name [dict keys $drivers] {
    set master [[[$block findInst $name] getMaster] getName]
    if {![regexp {^(\w+_ASAP7_75t)_(L|R|SL)$} $master -> family vt] || ![dict exists $faster $vt]} {
      if {$allow_remaining} {
        puts "eco: $name is a $master, which has no faster threshold; left as it is"
        puts $report "unchanged $name $master"
        continue
      }
      close $report
      error "eco: $name is a $master, which has no faster threshold"
    }
    set swapped ${family}_[dict get $faster $vt]
    puts "eco: $name $master -> $swapped"
    puts $report "swapped $name $master $swapped"
    puts $swaps [list $name $swapped]
  }
  close $swaps
  close $report
} elseif {$phase eq "apply"} {
  # Swap on the routed database as loaded, with its patches, and write it before any timing
  set source [open $build/6_3_eco.swaps r]
  set lines [split [string trim [read $source]] "\n"]
  close $source
  foreach line $lines {
    if {$line eq ""} {
      continue
    }
    lassign $line name swapped
    if {![[$block findInst $name] swapMaster [[ord::get_db] findMaster $swapped]]} {
      error "eco: $name could not take $swapped"
    }
  }
  write_db $build/6_3_eco.odb

  # Check again on the find phase's wires
  foreach corner $corners {
    read_spef -corner $corner $build/6_3_eco.spef
  }
  set over [clock_pins_over $limit_ps]
  foreach item $over {
    puts [format "eco: still %s %.1f ps" {*}[lrange $item 0 1]]
  }
  set report [open $build/6_3_eco.rpt a]
  puts $report "clock_pins_over_limit_after [llength $over]"
  close $report
  puts [exec cat $build/6_3_eco.rpt]
  if {[llength $over] && !$allow_remaining} {
    error "eco: [llength $over] clock pins stay over $limit_ps ps"
  }
} else {
  error "eco: unknown phase $phase"
}
