# Scan chain stitching by location

# Trace a clock net back through buffers, inverters and clock gates to its port
proc clock_domain {net} {
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set row_height [expr {round(0.270 * $micron)}]

# Group the scan flops by clock domain
set domains [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set domain [clock_domain [[$inst findITerm CLK] getNet]]
  if {$domain eq ""} {
    error "stitch: [$inst getName] has a clock that reaches no port"
  }
  dict lappend domains $domain $inst
}

# Find first synchronizer stages, whose data comes straight from another domain's flop
proc crosses_in {inst domain} {
  set net [[$inst findITerm D] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      if {[regexp {^(SDF|DFF)} [[$driver getMaster] getName]]} {
        return [expr {[clock_domain [[$driver findITerm CLK] getNet]] ne $domain}]
      }
    }
  }
  return 0
}

# Order each domain's flops row by row, west to east then east to west, and cut it into chains
set report_lines {}
dict for {domain chain_ports} $::env(SCAN_CHAINS) {
  if {![dict exists $domains $domain]} {
    error "stitch: domain $domain has no scan flops"
  }
  set keyed {}
  foreach inst [dict get $domains $domain] {
    lassign [$inst getLocation] x y
    set row [expr {$y / $row_height}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $key $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  set chain_count [llength $chain_ports]
  set total [llength $ordered]
  set length [expr {($total + $chain_count - 1) / $chain_count}]
  if {$length > 2000} {
    error "stitch: $domain needs chains of $length flops, over 2000"
  }
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set port [lindex $chain_ports $chain]
    set members [lrange $ordered [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]

    # Move a first synchronizer stage away from the chain end
    set last [lindex $members end]
    if {[crosses_in $last $domain] && [llength $members] > 1} {
      set members [linsert [lrange $members 0 end-1] end-1 $last]
    }

    # Connect the scan input port, each flop to the next, and the last flop to the scan output port
    set previous [$block findNet "scan_in\[$port\]"]
    if {$previous eq "NULL"} {
      error "stitch: no net for scan_in\[$port\]"
    }
    foreach inst $members {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [[$inst findITerm QN] getNet]
    }
    set scan_out [$block findBTerm "scan_out\[$port\]"]
    set old_net [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous

    # Remove a tie cell that drove only the scan output
    if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
      set loads 0
      foreach iterm [$old_net getITerms] {
        if {![$iterm isOutputSignal]} {
          incr loads
        }
      }
      if {$loads == 0} {
        foreach iterm [$old_net getITerms] {
          odb::dbInst_destroy [$iterm getInst]
        }
        odb::dbNet_destroy $old_net
      }
    }
    lappend report_lines "chain $port $domain [llength $members]"
  }
}
puts [join $report_lines "\n"]
