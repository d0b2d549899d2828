# Buru-TLAS power grid

source flow/common/setup.tcl
load_stage $build/3_scan.odb

# Join the supply pins of cells, SRAMs and tiles
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Build rails on M1 and M2, M5 straps over the logic, and M8 and M9 over the whole die, with supply pins on M9
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.35
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8}
# Space the M8 to M9 cuts at 114 nm, since the default array breaks the deck's spacing
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Drop the M8 straps onto each tile's M5 straps
define_pdn_grid -name tiles -macro -cells xform_tile -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid tiles -layers {M5 M8}

# Cross each SRAM's M4 supply pins with M5 straps, joined to M8 above
define_pdn_grid -name srams -macro -cells {fakeram7_64x256 fakeram_256x128 fakeregfile_128x64} \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M8}
pdngen

# Leave a third of M7 to the cluster crossbar as north-to-south blockages, 4 um in every 12 um
# They are laid after the grid, since pdngen refuses vias through them and leaves the straps unconnected
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set m7 [[[ord::get_db] getTech] findLayer M7]
for {set x [$die xMin]} {$x + 4 * $micron <= [$die xMax]} {incr x [expr {12 * $micron}]} {
  odb::dbObstruction_create $block $m7 $x [$die yMin] [expr {$x + 4 * $micron}] [$die yMax]
}

# Check both supplies
check_power_grid -net VDD
check_power_grid -net VSS

# Report and save
set report [open $build/4_pdn.rpt w]
foreach net {VDD VSS} {
  set swires [[[ord::get_db_block] findNet $net] getSWires]
  puts $report "${net}_special_wires [llength $swires]"
}
close $report
write_db $build/4_pdn.odb
