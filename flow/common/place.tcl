# Placement and timing repair

source flow/common/setup.tcl
load_stage $build/4_pdn.odb
read_constraints flow/$level/func.sdc
set block [ord::get_db_block]

# Keep the kit's barred cells out of repair; scan flops stay free to resize
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFHQN*}
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(ROUTING_LAYERS)

# Stop on an unconstrained endpoint, a missing clock or delay, or a loop
sta::redirect_string_begin
check_setup -verbose
set messages [sta::redirect_string_end]
puts -nonewline $messages
if {[string trim $messages] ne ""} {
  error "place: check_setup found unconstrained or unclocked timing"
}

# Stop on an output port that no output delay or path delay constrains
set loose_outputs {}
foreach port [all_outputs] {
  set path_end [lindex [find_timing_paths -to $port -unconstrained -path_delay max] 0]
  if {$path_end ne "" && [$path_end is_unconstrained]} {
    lappend loose_outputs [get_full_name $port]
  }
}
if {[llength $loose_outputs] > 0} {
  error "place: [llength $loose_outputs] unconstrained outputs, such as [lrange $loose_outputs 0 4]"
}

# Search constrained paths again, since the search above leaves the timer counting unconstrained endpoints as violations
find_timing_paths -path_delay max -group_path_count 1

# Stop on a supply pin without a net
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "place: [$inst getName]/[[$iterm getMTerm] getName] has no supply net"
    }
  }
}

# Place the cells, then the pins against them, then the cells again with timing
set density $::env(PLACE_DENSITY)
set placement_options [list -timing_driven -density $density]
if {$::env(ROUTABILITY_DRIVEN)} {
  lappend placement_options -routability_driven
}
global_placement -skip_io -density $density
source flow/$level/pins.tcl
global_placement {*}$placement_options

# Remove the partial blockages that steer global placement only, since the detailed placer treats them as full
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] < 100.0} {
    odb::dbBlockage_destroy $blockage
  }
}

# Stitch the scan chains along the placed flops
source flow/common/stitch.tcl
write_db $build/5_1_global.odb

# Buffer the ports and repair slew, capacitance and fanout
estimate_parasitics -placement
buffer_ports
repair_design
repair_tie_fanout -separation 1 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 1 TIEHIx1_ASAP7_75t_L/H

# Legalize and repair setup
detailed_placement
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -verbose
detailed_placement
optimize_mirroring

# Stop on an illegal cell or macro and on a supply that misses the grid
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

# Report and save
estimate_parasitics -placement
report_cells $build/5_place.cells
set report [open $build/5_place.rpt w]
set core [$block getCoreArea]
set micron [$block getDbUnitsPerMicron]
set core_area [expr {double([$core dx]) * [$core dy] / ($micron * $micron)}]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isFiller]} {
    set used [expr {$used + double([$master getWidth]) * [$master getHeight] / ($micron * $micron)}]
  }
}
puts $report [format "utilization_pct %.1f" [expr {100.0 * $used / $core_area}]]
puts $report [format "setup_wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $report [format "setup_tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
close $report
puts [exec cat $build/5_place.rpt]
report_checks -corner slow -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} \
  -digits 1 > $build/5_place.paths
report_tns
report_wns
write_db $build/5_place.odb
