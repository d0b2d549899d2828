# Buru-TLAS floorplan

source flow/common/setup.tcl
load_stage $build/1_synth.v
read_constraints flow/buru_tlas/func.sdc

set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]

proc dbu {value} {
  global micron
  return [expr {round($value * $micron)}]
}

proc um {value} {
  global micron
  return [expr {double($value) / $micron}]
}

# Find the instances of a master, in order of the given index patterns
proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc index_of {inst pattern} {
  # Hierarchical names keep their brackets escaped
  if {![regexp "${pattern}\\\\?\\\[(\\d+)\\\\?\\\]" [$inst getName] -> index]} {
    error "floorplan: no $pattern index in [$inst getName]"
  }
  return $index
}

set tiles [instances_of xform_tile]
set staging [instances_of fakeram7_64x256]
set results [instances_of fakeram_256x128]
set bins [instances_of fakeregfile_128x64]
puts "floorplan: [llength $tiles] tiles, [llength $staging] staging, [llength $results] result and [llength $bins] bin SRAMs"

# Take the macro sizes from their abstracts
set tile_master [$db findMaster xform_tile]
set tile_width [um [$tile_master getWidth]]
set tile_height [um [$tile_master getHeight]]
set stage_width [um [[$db findMaster fakeram7_64x256] getWidth]]
set stage_height [um [[$db findMaster fakeram7_64x256] getHeight]]
set result_width [um [[$db findMaster fakeram_256x128] getWidth]]
set result_height [um [[$db findMaster fakeram_256x128] getHeight]]
set bin_width [um [[$db findMaster fakeregfile_128x64] getWidth]]
set bin_height [um [[$db findMaster fakeregfile_128x64] getHeight]]

# Set the regions' sizes and margins
# A 6 um edge keeps port buffers off the macros; 6 um channels between partitions stay under the 12 um limit
set edge 6.0
set channel 6.0
set spine 24.0
set band 60.0
set centre_width 100.0
set tile_count [llength $tiles]
set west_count [expr {$tile_count / 2}]
set east_count [expr {$tile_count - $west_count}]
set west_columns [expr {($west_count + 1) / 2}]
set east_columns [expr {($east_count + 1) / 2}]

# Derive the die from two tile rows, the spine, the centre block and the south band
set die_width [expr {2 * $edge + ($west_columns + $east_columns) * ($tile_width + $channel) + $centre_width}]
set die_height [expr {2 * $edge + $band + $channel + 2 * $tile_height + $spine}]
set die_width [expr {ceil($die_width / 0.432) * 0.432}]
set die_height [expr {ceil($die_height / 0.270) * 0.270}]
puts [format "floorplan: die %.3f x %.3f um, aspect %.2f" $die_width $die_height [expr {$die_width / $die_height}]]

# Make rows inside an eight-row margin
set margin 2.160
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]] \
  -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# Place tiles in two rows, the north row upright with pins south, the south row mirrored with pins north
set south_row [expr {$edge + $band + $channel}]
set north_row [expr {$south_row + $tile_height + $spine}]
set centre_left [expr {$edge + $west_columns * ($tile_width + $channel)}]
set centre_right [expr {$centre_left + $centre_width}]
foreach tile $tiles {
  set index [index_of $tile gen_tile]
  if {$index < $west_count} {
    set column [expr {$index / 2}]
    set x [expr {$edge + $column * ($tile_width + $channel)}]
    set slot $index
  } else {
    set column [expr {($index - $west_count) / 2}]
    set x [expr {$centre_right + $channel + $column * ($tile_width + $channel)}]
    set slot [expr {$index - $west_count}]
  }
  if {$slot % 2 == 0} {
    place_macro -macro_name [$tile getName] -location [list $x $north_row] -orientation R0
  } else {
    place_macro -macro_name [$tile getName] -location [list $x $south_row] -orientation MX
  }
}

# Place the staging SRAMs as one mirrored pair a lane, pins facing a shared logic column
# Two lanes sit west of the centre block and two east, so the dispatcher under the centre reads all four closely;
# neighbouring pairs stand halo to halo, so no row strip without a supply strap is left between them
set halo_gap 4.0
set stage_column 20.0
set pair_width [expr {2 * $stage_width + $stage_column}]
set lane_count [expr {[llength $staging] / 2}]
set west_lanes [expr {$lane_count / 2}]
foreach sram $staging {
  set bank [index_of $sram gen_bank]
  set lane [index_of $sram gen_lane]
  if {$lane < $west_lanes} {
    set pair_left [expr {$centre_left - $channel - ($west_lanes - $lane) * ($pair_width + $halo_gap) + $halo_gap}]
  } else {
    set pair_left [expr {$centre_right + $channel + ($lane - $west_lanes) * ($pair_width + $halo_gap)}]
  }
  if {$bank == 0} {
    place_macro -macro_name [$sram getName] -location [list $pair_left $edge] -orientation MY
  } else {
    place_macro -macro_name [$sram getName] -location [list [expr {$pair_left + $stage_width + $stage_column}] $edge] -orientation R0
  }
}

# Place the result SRAMs in the centre block as one mirrored pair a lane, the pairs halo to halo
set result_column 12.0
set result_pair [expr {2 * $result_width + $result_column}]
set result_left [expr {($centre_left + $centre_right - 2 * $result_pair - $halo_gap) / 2}]
foreach sram $results {
  set bank [index_of $sram gen_bank]
  set lane [index_of $sram gen_lane]
  set pair_left [expr {$result_left + $lane * ($result_pair + $halo_gap)}]
  if {$bank == 0} {
    place_macro -macro_name [$sram getName] -location [list $pair_left $south_row] -orientation MY
  } else {
    place_macro -macro_name [$sram getName] -location [list [expr {$pair_left + $result_width + $result_column}] $south_row] -orientation R0
  }
}

# Place the bin SRAMs halo to halo above them, facing the bin unit between them
set bin_column 30.0
set bin_row [expr {$south_row + $result_height + $halo_gap}]
set centre_middle [expr {($centre_left + $centre_right) / 2}]
foreach sram $bins {
  set bank [index_of $sram gen_bank]
  if {$bank == 0} {
    place_macro -macro_name [$sram getName] -location [list [expr {$centre_middle - $bin_column / 2 - $bin_width}] $bin_row] -orientation MY
  } else {
    place_macro -macro_name [$sram getName] -location [list [expr {$centre_middle + $bin_column / 2}] $bin_row] -orientation R0
  }
}

# Fix every macro and give it a halo: 2 um around SRAMs, 1 um around tiles
foreach inst [concat $tiles $staging $results $bins] {
  $inst setPlacementStatus FIRM
  set halo [expr {[[$inst getMaster] getName] eq "xform_tile" ? [dbu 1.0] : [dbu 2.0]}]
  odb::dbBox_create $inst $halo $halo $halo $halo
}

# Add well taps and end caps outside the macro halos
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 2 -halo_width_y 2

# Place the pins by interface and edge
source flow/buru_tlas/pins.tcl

# Report and save
set report [open $build/2_floorplan.rpt w]
puts $report [format "die_um %.3f %.3f" $die_width $die_height]
puts $report [format "tile_um %.3f %.3f" $tile_width $tile_height]
puts $report [format "centre_block_um %.3f %.3f" $centre_left $centre_right]
puts $report [format "tile_rows_um %.3f %.3f" $south_row $north_row]
close $report
write_db $build/2_floorplan.odb
