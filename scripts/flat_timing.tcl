# Flat timing across the tile and the top

set platform $::env(PLATFORM_DIR)
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set top_netlist $::env(FLAT_TOP_NETLIST)
set tile_netlist $::env(FLAT_TILE_NETLIST)
set top_spef $::env(FLAT_TOP_SPEF)
set tile_spef $::env(FLAT_TILE_SPEF)
set macro_libs [split [string trim $::env(FLAT_MACRO_LIBS)]]
set report_file $::env(FLAT_REPORT)
set estimate [expr {[info exists ::env(FLAT_ESTIMATE)] && $::env(FLAT_ESTIMATE) eq "1"}]
set unannotated_limit 10
set insertion_limit 595.0
set skew_limit 100.0
set sram_masters {fakeram7_64x256 fakeram_256x128 fakeregfile_128x64}
set work [file dirname $report_file]
file mkdir $work
set failures {}

proc ps {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

proc judge {name passed text} {
  global failures
  if {$passed} {
    puts "PASS $name $text"
  } else {
    puts "FAIL $name $text"
    lappend failures $name
  }
}

# Check that every input can be read
set kit_corner [dict get {slow SS fast FF} $corner]
foreach file [concat $top_netlist $tile_netlist $top_spef $tile_spef $macro_libs flow/buru_tlas/$mode.sdc] {
  if {![file readable $file]} {
    error "flat timing: cannot read $file"
  }
}
puts "flat timing: mode $mode, $corner corner ($kit_corner)"
puts "flat timing: top $top_netlist with $top_spef"
puts "flat timing: tile $tile_netlist with $tile_spef"
if {$estimate} {
  puts "flat timing: some parasitics are estimates, so every figure below is an estimate"
}

# Read the kit's views of the corner
# OpenSTA passes no rising edge through a clock gate whose ENA or SE is held at 1, which leaves the registers behind
# every gate unclocked in shift; the sequential views are read from copies without that arc condition, as sign-off does
suppress_msg 1212
foreach vt {LVT RVT SLVT} {
  foreach family {AO_211120 INVBUF_220122 OA_211120 SIMPLE_211120} {
    lassign [split $family _] name date
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${name}_${vt}_${kit_corner}_nldm_${date}.lib.gz
  }
  set sequential $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${kit_corner}_nldm_220123.lib
  set file [open $sequential r]
  set text [read $file]
  close $file
  set mended [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
  set copy $work/[file tail $sequential]
  set file [open $copy w]
  puts -nonewline $file $text
  close $file
  puts "flat timing: [file tail $sequential] with $mended clock gate conditions removed"
  read_liberty $copy
}
foreach lib $macro_libs {
  read_liberty $lib
}

# Link the top with every tile instance as the tile's netlist
read_verilog $top_netlist
read_verilog $tile_netlist
link_design buru_tlas
set tiles [get_cells -filter "ref_name == xform_tile" *]
set unlinked 0
foreach tile $tiles {
  if {![get_property $tile is_hierarchical]} {
    incr unlinked
  }
}
if {[llength $tiles] == 0 || $unlinked > 0} {
  error "flat timing: [llength $tiles] tile instances, $unlinked of them not linked to the tile's netlist"
}
if {[info exists ::env(TILE_COUNT)] && [llength $tiles] != $::env(TILE_COUNT)} {
  error "flat timing: [llength $tiles] tile instances, TILE_COUNT is $::env(TILE_COUNT)"
}
set leaf_count [llength [get_cells -hierarchical *]]
puts "flat timing: linked [llength $tiles] tiles, $leaf_count instances in all"

# Read the top's parasitics, then the tile's for each copy
read_spef $top_spef
foreach tile $tiles {
  read_spef -path [get_full_name $tile] $tile_spef
}

# Count drivers whose loaded net has no parasitics
# Dangling outputs (unused SRAM and port bits, the tree's dummy loads) have no net to annotate and are left out
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated {}
set partial 0
set section ""
foreach line [split $annotation \n] {
  if {[regexp {^Found (\d+) unannotated} $line]} {
    set section full
  } elseif {[regexp {^Found (\d+) partially unannotated} $line -> count]} {
    set section partial
    set partial $count
  } elseif {$section eq "full" && [string trim $line] ne ""} {
    set pin [sta::find_pin [string trim $line]]
    if {$pin eq "NULL"} {
      lappend unannotated [string trim $line]
      continue
    }
    set net [$pin net]
    if {$net eq "NULL" && [$pin is_top_level_port]} {
      set net [sta::find_net [string trim $line]]
    }
    if {$net eq "NULL"} {
      continue
    }
    set loads 0
    set connected [$net connected_pin_iterator]
    while {[$connected has_next]} {
      if {[[$connected next] is_load]} {
        incr loads
      }
    }
    $connected finish
    if {$loads > 0} {
      lappend unannotated [string trim $line]
    }
  }
}
foreach name [lrange $unannotated 0 9] {
  puts "  unannotated: $name"
}
judge parasitics [expr {[llength $unannotated] + $partial <= $unannotated_limit}] \
  "[llength $unannotated] loaded nets without parasitics, $partial partially annotated, at most $unannotated_limit"

# Read the mode's constraints with the tree built, so clocks are propagated
set ::clock_tree_built 1
sta::redirect_string_begin
read_sdc flow/buru_tlas/$mode.sdc
set messages [sta::redirect_string_end]
puts -nonewline $messages
if {[regexp {Warning|Error} $messages]} {
  error "flat timing: flow/buru_tlas/$mode.sdc: a name matches nothing or a command failed"
}
set_propagated_clock [all_clocks]

# Report setup and hold
set setup_wns [ps [sta::worst_slack_cmd max]]
set setup_tns [ps [sta::total_negative_slack_cmd max]]
set hold_wns [ps [sta::worst_slack_cmd min]]
set hold_tns [ps [sta::total_negative_slack_cmd min]]
judge setup [expr {$setup_wns >= 0}] "WNS $setup_wns ps, TNS $setup_tns ps"
judge hold [expr {$hold_wns >= 0}] "WNS $hold_wns ps, TNS $hold_tns ps"
set paths [file rootname $report_file].paths
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $paths
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 >> $paths

# Gather the clock arrival at every register, midway between early and late, as sign-off takes it
# Clock gates are no sinks, and the SRAMs are gathered apart
set sinks [::clock_arrival::latencies $sram_masters]
set arrivals [dict create]
if {[dict exists $sinks clk]} {
  dict for {pin corners} [dict get $sinks clk] {
    dict set arrivals [get_full_name $pin] [expr {[lindex $corners 1] * 1e12}]
  }
}
set unclocked 0
set sram_arrivals {}
foreach pin [all_registers -clock_pins] {
  if {[get_property [get_cells -of_objects $pin] ref_name] in $sram_masters} {
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {[dict exists $times clk]} {
      lappend sram_arrivals [expr {[lindex [dict get $times clk] 1] * 1e12}]
    }
    continue
  }
  set vertex [lindex [$pin vertices] 0]
  if {[::clock_arrival::active_edge $vertex] ne "" && [dict size [::clock_arrival::edges $vertex rise max]] == 0} {
    incr unclocked
  }
}
judge clocked [expr {$unclocked == 0}] "$unclocked registers reached by no clock"

# Summarize the arrivals of the tiles' registers and the top's own
# tile_pin is the arrival at each tile's clock pin, and tile_inside each tile register's arrival after its tile's pin
proc spread {values} {
  if {[llength $values] == 0} {
    return [list 0 0.0 0.0 0.0]
  }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list [llength $values] $low $high $mean]
}
set tile_values {}
set top_values {}
dict for {name time} $arrivals {
  if {[regexp {^gen_tile\[\d+\]\.u_tile/} $name]} {
    lappend tile_values $time
  } else {
    lappend top_values $time
  }
}

# Find the arrival at each tile's clock pin, at the first cell inside, to split the tiles' own trees from the top's
set pin_values {}
set inside_values {}
foreach tile $tiles {
  set name [get_full_name $tile]
  set entry ""
  set connected [[[sta::find_pin $name/clk] net] connected_pin_iterator]
  while {[$connected has_next]} {
    set pin [$connected next]
    if {[$pin is_leaf] && [$pin is_load] && [string first $name/ [get_full_name $pin]] == 0} {
      set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
      if {[dict exists $times clk]} {
        set time [expr {[lindex [dict get $times clk] 1] * 1e12}]
        set entry [expr {$entry eq "" ? $time : min($entry, $time)}]
      }
    }
  }
  $connected finish
  if {$entry eq ""} {
    error "flat timing: no clock arrival inside $name"
  }
  lappend pin_values $entry
  dict for {register time} $arrivals {
    if {[string first $name/ $register] == 0} {
      lappend inside_values [expr {$time - $entry}]
    }
  }
}

set out [open $report_file w]
puts $out "mode $mode"
puts $out "corner $corner"
puts $out "estimate $estimate"
puts $out "instances $leaf_count"
puts $out "unannotated_nets [expr {[llength $unannotated] + $partial}]"
puts $out "setup_wns_ps $setup_wns"
puts $out "setup_tns_ps $setup_tns"
puts $out "hold_wns_ps $hold_wns"
puts $out "hold_tns_ps $hold_tns"
foreach {group values} [list all [dict values $arrivals] tile $tile_values top $top_values sram $sram_arrivals \
  tile_pin $pin_values tile_inside $inside_values] {
  lassign [spread $values] count low high mean
  puts [format "clock arrival, %-11s %6d pins, min %.1f, max %.1f, mean %.1f ps" $group $count $low $high $mean]
  puts $out [format "clk_%s_count %d" $group $count]
  puts $out [format "clk_%s_min_ps %.1f" $group $low]
  puts $out [format "clk_%s_max_ps %.1f" $group $high]
  puts $out [format "clk_%s_mean_ps %.1f" $group $mean]
}
lassign [spread [dict values $arrivals]] count low high mean
set skew [expr {$high - $low}]
puts $out [format "clk_insertion_ps %.1f" $high]
puts $out [format "clk_skew_ps %.1f" $skew]
close $out

# Judge the tree over every register of the macro
judge registers [expr {$count > 0 && [llength $tile_values] > 0}] \
  "[llength $tile_values] tile and [llength $top_values] top registers on clk"
judge insertion [expr {$count > 0 && $high <= $insertion_limit}] [format "%.1f ps at the latest register, at most %.0f" $high $insertion_limit]
judge skew [expr {$count > 0 && $skew <= $skew_limit}] [format "%.1f ps, at most %.0f" $skew $skew_limit]
puts "flat timing: wrote $report_file and $paths"

if {[llength $failures] > 0} {
  puts "flat timing: $mode $corner FAIL ([join $failures {, }])"
  exit 1
}
puts "flat timing: $mode $corner PASS"
