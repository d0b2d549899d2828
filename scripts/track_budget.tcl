# Track budget of the top at global route

set database $::env(TRACK_DB)
set work $::env(TRACK_DIR)
set layers {M2 M3 M4 M5 M6 M7}
set routed_db $work/global_route.odb
file mkdir $work
set_thread_count $::env(NUM_CORES)
read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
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
  pin_access
  set iterations {}
  if {[info exists ::env(TRACK_ITERATIONS)] && $::env(TRACK_ITERATIONS) ne ""} {
    set iterations [list -congestion_iterations $::env(TRACK_ITERATIONS)]
  }
  global_route -congestion_report_file $work/congestion.rpt -verbose -allow_congestion {*}$iterations
  write_db $routed_db
  set grid [$block getGCellGrid]
}
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set die [$block getDieArea]
lappend grid_x [$die xMax]
lappend grid_y [$die yMax]
puts "track budget: [expr {[llength $grid_x] - 1}] x [expr {[llength $grid_y] - 1}] GCells"

# Find the tile rows, the spine and the centre block from the tiles' places
set north {}
set south {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "xform_tile"} {
    continue
  }
  if {[$inst getOrient] eq "R0"} {
    lappend north [$inst getBBox]
  } else {
    lappend south [$inst getBBox]
  }
}
proc extent {boxes} {
  set x0 [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
  set y0 [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
  set x1 [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
  set y1 [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
  return [list $x0 $y0 $x1 $y1]
}
lassign [extent $north] north_x0 north_y0 north_x1 north_y1
lassign [extent $south] south_x0 south_y0 south_x1 south_y1

# Take the centre block as the widest gap between tile columns
set columns [lsort -integer -unique [lmap box [concat $north $south] {$box xMin}]]
set tile_width [[lindex $north 0] getDX]
set centre_x0 0
set centre_x1 0
for {set i 1} {$i < [llength $columns]} {incr i} {
  set left [expr {[lindex $columns [expr {$i - 1}]] + $tile_width}]
  set right [lindex $columns $i]
  if {$right - $left > $centre_x1 - $centre_x0} {
    set centre_x0 $left
    set centre_x1 $right
  }
}

# Name each region and the cuts at which its tracks are counted
# A row or the spine is cut only over tile columns, where the plan counts the wires that pass a column
set regions [dict create \
  north_row [list [$die xMin] $north_y0 [$die xMax] $north_y1 tiles] \
  spine [list [$die xMin] $south_y1 [$die xMax] $north_y0 tiles] \
  south_row [list [$die xMin] $south_y0 [$die xMax] $south_y1 tiles] \
  centre_block [list $centre_x0 $south_y0 $centre_x1 [$die yMax] all] \
  south_band [list [$die xMin] [$die yMin] [$die xMax] $south_y0 all]]
dict for {name region} $regions {
  lassign $region x0 y0 x1 y1
  puts [format "track budget: %-12s x %.3f to %.3f, y %.3f to %.3f um" $name [um $x0] [um $x1] [um $y0] [um $y1]]
}
proc over_tile {x} {
  global north tile_width
  foreach box $north {
    if {$x >= [$box xMin] && $x < [$box xMax]} {
      return 1
    }
  }
  return 0
}

# Index the GCells of a span by their centres
proc cells_in {edges low high} {
  set found {}
  for {set i 0} {$i < [llength $edges] - 1} {incr i} {
    set centre [expr {([lindex $edges $i] + [lindex $edges [expr {$i + 1}]]) / 2}]
    if {$centre >= $low && $centre < $high} {
      lappend found $i
    }
  }
  return $found
}

# Count the layer's tracks that cross a cut of the region
proc raw_tracks {layer low high} {
  global block
  set track_grid [$block findTrackGrid $layer]
  set positions [expr {[$layer getDirection] eq "HORIZONTAL" ? [$track_grid getGridY] : [$track_grid getGridX]}]
  set count 0
  foreach position $positions {
    if {$position >= $low && $position < $high} {
      incr count
    }
  }
  return $count
}

# Sum capacity and usage across each cut of each region and layer
# A horizontal layer is cut at every GCell column, a vertical one at every GCell row; over the tile rows and the
# spine a vertical layer is cut over one tile's width at a time, as the plan counts tracks over one tile
proc cuts_of {name region layer} {
  global grid_x grid_y north south
  lassign $region x0 y0 x1 y1 over
  set columns [cells_in $grid_x $x0 $x1]
  set rows [cells_in $grid_y $y0 $y1]
  set found {}
  if {[$layer getDirection] eq "HORIZONTAL"} {
    foreach i $columns {
      set centre [expr {([lindex $grid_x $i] + [lindex $grid_x [expr {$i + 1}]]) / 2}]
      if {$over eq "tiles" && ![over_tile $centre]} {
        continue
      }
      lappend found [list [raw_tracks $layer $y0 $y1] [lmap j $rows {list $i $j}]]
    }
  } elseif {$over eq "tiles"} {
    foreach box [expr {$name eq "south_row" ? $south : $north}] {
      set window [cells_in $grid_x [$box xMin] [$box xMax]]
      foreach j $rows {
        lappend found [list [raw_tracks $layer [$box xMin] [$box xMax]] [lmap i $window {list $i $j}]]
      }
    }
  } else {
    foreach j $rows {
      lappend found [list [raw_tracks $layer $x0 $x1] [lmap i $columns {list $i $j}]]
    }
  }
  return $found
}
set table [open $work/track_budget.txt w]
set heading [format "%-12s %-5s %7s %9s %9s %9s %6s %9s" region layer tracks capacity worst_use mean_use use% overflow]
puts $heading
puts $table $heading
dict for {name region} $regions {
  foreach layer_name $layers {
    set layer [$tech findLayer $layer_name]
    set raw 0
    set worst -1
    set capacity 0
    set uses {}
    set overflow 0
    foreach cut [cuts_of $name $region $layer] {
      lassign $cut tracks cells
      set supply 0
      set use 0
      foreach cell $cells {
        lassign $cell x y
        set cell_capacity [$grid getCapacity $layer $x $y]
        set cell_usage [$grid getUsage $layer $x $y]
        set supply [expr {$supply + $cell_capacity}]
        set use [expr {$use + $cell_usage}]
      }
      lappend uses $use
      if {$use > $worst} {
        set worst $use
        set capacity $supply
        set raw $tracks
      }
    }
    lassign $region x0 y0 x1 y1
    foreach x [cells_in $grid_x $x0 $x1] {
      foreach y [cells_in $grid_y $y0 $y1] {
        set overflow [expr {$overflow + max(0, [$grid getUsage $layer $x $y] - [$grid getCapacity $layer $x $y])}]
      }
    }
    set mean [expr {[llength $uses] ? [tcl::mathop::+ {*}$uses] / double([llength $uses]) : 0.0}]
    set share [expr {$capacity > 0 ? 100.0 * $worst / $capacity : 0.0}]
    set line [format "%-12s %-5s %7d %9.0f %9.0f %9.0f %6.1f %9.0f" $name $layer_name $raw $capacity $worst $mean $share $overflow]
    puts $line
    puts $table $line
  }
}
close $table

# Dump every GCell's capacity and usage, and the macros, for the congestion map
set dump [open $work/gcells.csv w]
puts $dump "layer,x0,y0,x1,y1,capacity,usage"
foreach layer_name $layers {
  set layer [$tech findLayer $layer_name]
  for {set x 0} {$x < [llength $grid_x] - 1} {incr x} {
    for {set y 0} {$y < [llength $grid_y] - 1} {incr y} {
      puts $dump [format "%s,%.3f,%.3f,%.3f,%.3f,%g,%g" $layer_name \
        [um [lindex $grid_x $x]] [um [lindex $grid_y $y]] [um [lindex $grid_x [expr {$x + 1}]]] [um [lindex $grid_y [expr {$y + 1}]]] \
        [$grid getCapacity $layer $x $y] [$grid getUsage $layer $x $y]]
    }
  }
}
close $dump
set dump [open $work/macros.csv w]
puts $dump "name,master,x0,y0,x1,y1"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $dump [format "%s,%s,%.3f,%.3f,%.3f,%.3f" [$inst getName] [[$inst getMaster] getName] \
      [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
}
close $dump
puts "track budget: wrote $work/track_budget.txt, gcells.csv and macros.csv"
