# Scan simulation netlist

read_db $::env(SCAN_DB)
set block [ord::get_db_block]

# Leave out taps, fill, decaps and other cells without logic
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {$name in $physical} {
    continue
  }
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {$signals == 0 || [$master isFiller] || [$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNA}
      || [string match ENDCAP* [$master getType]]} {
    lappend physical $name
  }
}
puts "scan netlist: leaving out [join [lsort $physical] {, }]"

write_verilog -remove_cells $physical $::env(SCAN_NETLIST)
puts "scan netlist: wrote $::env(SCAN_NETLIST) from $::env(SCAN_DB)"
