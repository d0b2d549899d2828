# Libraries and design loading

set platform $::env(PLATFORM_DIR)
set level $::env(LEVEL)
set build build/$level
if {[info exists ::env(BUILD_DIR)]} {
  set build $::env(BUILD_DIR)
}
set_thread_count $::env(NUM_CORES)

# Quiet the kit's known Liberty warnings
source $platform/liberty_suppressions.tcl

# The RVT fast view of simple gates has arcs that its slow view lacks
suppress_message STA 1111

# Read the technology, the cells of every threshold and the macros
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef [split [string trim $::env(MACRO_LEFS)]] {
  read_lef $lef
}

# Read the views of each corner, slow and fast unless a session names its own
set corners {slow fast}
if {[info exists ::env(CORNERS)] && $::env(CORNERS) ne ""} {
  set corners $::env(CORNERS)
}
set kit_corners [dict create slow SS typical TT fast FF]
define_corners {*}$corners
foreach corner $corners {
  set kit_corner [dict get $kit_corners $corner]
  foreach vt {LVT RVT SLVT} {
    foreach family {AO_211120 INVBUF_220122 OA_211120 SIMPLE_211120} {
      lassign [split $family _] name date
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_${name}_${vt}_${kit_corner}_nldm_${date}.lib.gz
    }
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${kit_corner}_nldm_220123.lib
  }
  foreach lib [split [string trim $::env(MACRO_LIBS_$kit_corner)]] {
    read_liberty -corner $corner $lib
  }
}

# Load a stage's database, or link the netlist for the first stage
proc load_stage {database} {
  global build
  if {[file extension $database] eq ".v"} {
    read_verilog $database
    link_design $::env(DESIGN_NAME)
  } else {
    read_db $database
  }
}

# Read the mode's constraints and fail on any name that matches nothing
proc read_constraints {sdc} {
  sta::redirect_string_begin
  read_sdc $sdc
  set messages [sta::redirect_string_end]
  puts -nonewline $messages
  if {[regexp {WARNING|ERROR} $messages]} {
    error "constraints $sdc: a name matches nothing or a command failed"
  }
  source $::env(PLATFORM_DIR)/setRC.tcl
}

# Count cells, flops, area and the share of each threshold
proc report_cells {file} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set cells 0
  set flops 0
  set area 0.0
  set tally [dict create L 0 R 0 SL 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isPad] || [$master getType] eq "CORE_WELLTAP" || [$master isFiller]} {
      continue
    }
    incr cells
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($micron * $micron)}]
    set name [$master getName]
    if {[regexp {^(DFF|SDF)} $name]} {
      incr flops
    }
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt]} {
      dict incr tally $vt
    }
  }
  set out [open $file w]
  puts $out "cells [format %d $cells]"
  puts $out "flops [format %d $flops]"
  puts $out "cell_area_um2 [format %.1f $area]"
  dict for {vt count} $tally {
    puts $out "share_${vt}VT_pct [format %.1f [expr {100.0 * $count / max($cells, 1)}]]"
  }
  close $out
  puts [exec cat $file]
}
