# Transform tile floorplan

source flow/common/setup.tcl
load_stage $build/1_synth.v
read_constraints flow/xform_tile/func.sdc

# Estimate the cell area once every flop is a scan flop
set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  regsub {^DFFHQN} [$master getName] SDFH scan_name
  set scan_master [$db findMaster $scan_name]
  if {$scan_master ne "NULL"} {
    set master $scan_master
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($micron * $micron)}]
}

# Size the core for 60% after placement; port buffers and repair have so far taken about what timing-driven
# placement saves, so the scan netlist's area stands for the placed area
set utilization 0.60
set core_area [expr {$cell_area / $utilization}]

# Choose the aspect for a die of about 2:1
# Two tile rows of COLUMNS tiles, a 24 um spine, a 60 um south band, a 100 um centre block and
# 64 um of west-to-east and 26 um of south-to-north channels give width 6w + 164 and height 2h + 110
# for six columns, so a 2:1 die needs columns x w = 4h + 56 with w x h the tile area
set columns [expr {($::env(TILE_COUNT) + 1) / 2}]
set height [expr {(-56.0 + sqrt(56.0 * 56.0 + 16.0 * $columns * $core_area)) / 8.0}]
set width [expr {$core_area / $height}]

# Snap to whole rows and a multiple of the M5 pitch
set row_height 0.270
set column_pitch 0.432
set height [expr {ceil($height / $row_height) * $row_height}]
set width [expr {ceil($width / $column_pitch) * $column_pitch}]
puts [format "tile: cell area %.0f um2 with scan flops, core %.3f x %.3f um" $cell_area $width $height]

# Make rows inside a margin of four rows, so the outer rails and their vias stay inside the die
set margin_y 1.080
set margin_x 0.864
set die_width [expr {$width + 2 * $margin_x}]
set die_height [expr {$height + 2 * $margin_y}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $width}] [expr {$margin_y + $height}]] \
  -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# Keep signal routing on M1 to M5
set_routing_layers -signal M2-M5 -clock M2-M5

# Put every signal pin on the spine edge, on M3 and M5
place_pins -hor_layers M4 -ver_layers {M3 M5} -exclude left:* -exclude right:* -exclude top:*

# Add well taps and end caps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L

# Report and save
set report [open $build/2_floorplan.rpt w]
puts $report [format "die_um %.3f %.3f" $die_width $die_height]
puts $report [format "core_um %.3f %.3f" $width $height]
puts $report [format "estimated_cell_area_um2 %.1f" $cell_area]
puts $report [format "estimated_utilization_pct %.1f" [expr {100.0 * $cell_area / ($width * $height)}]]
close $report
write_db $build/2_floorplan.odb
