# Scan flop replacement

source flow/common/setup.tcl
load_stage $build/2_floorplan.odb

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan: no scan_en net in $level"
}

# Replace each plain flop by the scan flop of the same drive and threshold
# dbInst swapMaster refuses masters with more pins, so each flop is rebuilt under its own name
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regsub {^DFFHQN} $name SDFH scan_name]} {
    continue
  }
  set scan_master [$db findMaster $scan_name]
  if {$scan_master eq "NULL"} {
    error "scan: no scan twin $scan_name for [$inst getName]"
  }
  set inst_name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $inst_name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan: replaced $swapped flops"

# Hold each scan input at its own output until the chains are stitched
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set si [$inst findITerm SI]
    if {[$si getNet] eq "NULL"} {
      $si connect [[$inst findITerm QN] getNet]
    }
  }
}

# Count what is left unscanned
set plain 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(DFF|DHL|DLL)} [$master getName]]} {
    puts "scan: [$inst getName] stays a [$master getName]"
    incr plain
  }
}

# Report and save
set report [open $build/3_scan.rpt w]
puts $report "scan_flops $swapped"
puts $report "plain_flops $plain"
close $report
write_db $build/3_scan.odb
