# Track budget of the top at global route

set database $::env(TRACK_DB)
set work $::env(TRACK_DIR)
set layers {M2 M3 M4 M5 M6 M7}
set routed_db $work/global_route.odb
file mkdir $work
set_thread_count $::env(NUM_CORES)
read_db $database
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
puts "track budget: [$block getName] from $database"

proc um {value} {
  global micron
  return [expr {double($value) / $micron}]
}

# Route globally as the flow does, unless the database holds a global route already
# Congestion is allowed here, so that the overflow is reported rather than stopping the run
proc routed {grid} {
  set m3 [[ord::get_db_tech] findLayer M3]
  if {$grid eq "NULL" || [llength [$grid getGridX]] == 0} {
    return 0
  }
  set used 0
  for {set x 0} {$x < [llength [$grid getGridX]]} {incr x} {
    set used [expr {$used + [$grid getUsage $m3 $x [expr {[llength [$grid getGridY]] / 2}]]}]
  }
  return [expr {$used > 0}]
}
set grid [$block getGCellGrid]
if {[routed $grid]} {
  puts "track budget: using the global route stored in $database"
} else {
  set top_layer [lindex [split $::env(ROUTING_LAYERS) -] end]
  set_routing_layers -signal $::env(ROUTING_LAYERS) -clock M4-$top_layer
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
    }
  }
  set_global_routing_layer_adjustment $::env(ROUTING_LAYERS) $::env(TRACK_ADJUSTMENT)
  if {[info exists ::env(GRT_UPPER_LAYERS)]} {
    set_global_routing_layer_adjustment $::env(GRT_UPPER_LAYERS) 0.0
  }
  pin_access
  set iterations {}
  if {[info exists ::env(TRACK_ITERATIONS)] && $::env(TRACK_ITERATIONS) ne ""} {
    set iterations [list -congestion_iterations $::env(TRACK_ITERATIONS)]
  }
  global_route -congestion_report_file $work/congestion.rpt -verbose -allow_congestion {*}$iterations
  write_db $routed_db
  set grid [$block getGCellGrid]
}

# Dump every GCell's capacity and usage, in tracks, and the macros
# The router counts blocked and derated tracks as used, so the blocked share is found by a second pass without nets
proc dump_gcells {file} {
  global layers
  set block [ord::get_db_block]
  set grid [$block getGCellGrid]
  set grid_x [$grid getGridX]
  set grid_y [$grid getGridY]
  lappend grid_x [[$block getDieArea] xMax]
  lappend grid_y [[$block getDieArea] yMax]
  set dump [open $file w]
  puts $dump "layer,x0,y0,x1,y1,capacity,usage"
  foreach layer_name $layers {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    for {set x 0} {$x < [llength $grid_x] - 1} {incr x} {
      for {set y 0} {$y < [llength $grid_y] - 1} {incr y} {
        puts $dump [format "%s,%.3f,%.3f,%.3f,%.3f,%g,%g" $layer_name \
          [um [lindex $grid_x $x]] [um [lindex $grid_y $y]] [um [lindex $grid_x [expr {$x + 1}]]] [um [lindex $grid_y [expr {$y + 1}]]] \
          [$grid getCapacity $layer $x $y] [$grid getUsage $layer $x $y]]
      }
    }
  }
  close $dump
  puts "track budget: [expr {[llength $grid_x] - 1}] x [expr {[llength $grid_y] - 1}] GCells written to $file"
}
dump_gcells $work/gcells.csv
set dump [open $work/macros.csv w]
puts $dump "name,master,orient,x0,y0,x1,y1"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $dump [format "%s,%s,%s,%.3f,%.3f,%.3f,%.3f" [$inst getName] [[$inst getMaster] getName] [$inst getOrient] \
      [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
}
close $dump

# Route again without signal nets, so that only blockages, power and the adjustment use tracks
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    odb::dbNet_destroy $net
  }
}
puts "track budget: routing again without signal nets"
set top_layer [lindex [split $::env(ROUTING_LAYERS) -] end]
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock M4-$top_layer
set_global_routing_layer_adjustment $::env(ROUTING_LAYERS) $::env(TRACK_ADJUSTMENT)
if {[info exists ::env(GRT_UPPER_LAYERS)]} {
  set_global_routing_layer_adjustment $::env(GRT_UPPER_LAYERS) 0.0
}
global_route -allow_congestion
dump_gcells $work/gcells_blocked.csv
