# Transform tile power grid

source flow/common/setup.tcl
load_stage $build/3_scan.odb

# Join every cell's supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Build rails on M1 and M2 and straps on M5, which are the tile's supply pins
# The 5.4 um strap pitch matches the top's M8 drop pitch
define_pdn_grid -name tile -pins M5
add_pdn_stripe -grid tile -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.35
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
pdngen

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
