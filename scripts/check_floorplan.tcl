# Floorplan and scan check

set level $::env(LEVEL)
set database $::env(CHECK_DB)
read_db $database
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set micron [$block getDbUnitsPerMicron]
set failures 0

proc pass {text} {
  puts "PASS $text"
}

proc fail {text} {
  global failures
  puts "FAIL $text"
  incr failures
}

proc dbu {value} {
  global micron
  return [expr {round($value * $micron)}]
}

proc um {value} {
  global micron
  return [format %.3f [expr {double($value) / $micron}]]
}

# Targets of each level
set targets [dict create \
  xform_tile [dict create utilization {55 65} top_layer M5 supply_layer M5 pin_layers {M3 M5}] \
  buru_tlas [dict create utilization {0 100} top_layer M7 supply_layer M9 pin_layers {M4 M5 M6 M7}]]
set target [dict get $targets $level]
set die [$block getDieArea]
set core [$block getCoreArea]
puts "check: $level from $database, die [um [$die dx]] x [um [$die dy]] um"

# Check the routing layers of the flow's settings and of every signal wire
set top_layer [dict get $target top_layer]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set flow_top [lindex [split $::env(ROUTING_LAYERS) -] end]
if {[[$tech findLayer $flow_top] getRoutingLevel] > $top_level} {
  fail "flow routes signals up to $flow_top, above $top_layer"
} else {
  pass "flow routes signals up to $flow_top"
}

# Find the highest routing level that a wire segment or via reaches
proc shape_level {shape} {
  if {![$shape isVia]} {
    return [[$shape getTechLayer] getRoutingLevel]
  }
  set via [$shape getTechVia]
  if {$via eq "NULL"} {
    set via [$shape getVia]
  }
  return [[$via getTopLayer] getRoutingLevel]
}

# Walk each routed signal net's wire path by path, since this OpenROAD has no dbWire getShapes
set high 0
set high_nets 0
set wired 0
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set piece [odb::dbWirePathShape]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  incr wired
  set net_high 0
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $piece]} {
      if {[shape_level [$piece cget -shape]] > $top_level} {
        incr net_high
      }
    }
  }
  if {$net_high > 0} {
    if {$high_nets < 10} {
      puts "  [$net getName] has $net_high shapes above $top_layer"
    }
    incr high_nets
  }
  incr high $net_high
}
if {$high > 0} {
  fail "$high signal wire and via shapes on $high_nets of $wired routed nets lie above $top_layer"
} else {
  pass "no signal wire or via above $top_layer, over $wired routed nets"
}

# Check utilization of the core by cells, taps and macros
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isFiller]} {
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
  }
}
set utilization [expr {100.0 * $used / (double([$core dx]) * [$core dy])}]
lassign [dict get $target utilization] low high
if {$utilization < $low || $utilization > $high} {
  fail [format "utilization %.1f%% outside %d to %d%%" $utilization $low $high]
} else {
  pass [format "utilization %.1f%%" $utilization]
}

# Find the edge that a pin touches
proc pin_edge {box} {
  global die
  set edges {}
  if {[$box yMin] <= [$die yMin]} { lappend edges south }
  if {[$box yMax] >= [$die yMax]} { lappend edges north }
  if {[$box xMin] <= [$die xMin]} { lappend edges west }
  if {[$box xMax] >= [$die xMax]} { lappend edges east }
  return $edges
}

# Expected edge of each signal port
proc expected_edge {level name} {
  if {$level eq "xform_tile"} {
    return south
  }
  switch -glob -- $name {
    ring_in_* { return west }
    ring_out_* { return east }
    req_* - rsp_* - wr_* { return south }
    default { return north }
  }
}

# Check that every signal pin is placed on its edge and layer
set misplaced 0
set signal_pins 0
set supply_layers {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$bterm getSigType] in {POWER GROUND}} {
        dict set supply_layers $layer 1
        continue
      }
      incr signal_pins
      set expected [expected_edge $level $name]
      if {$expected ni [pin_edge $box] || $layer ni [dict get $target pin_layers]} {
        if {$misplaced < 10} {
          puts "  $name on $layer at ([um [$box xMin]], [um [$box yMin]]), expected $expected on [dict get $target pin_layers]"
        }
        incr misplaced
      }
    }
  }
  if {[llength [$bterm getBPins]] == 0 && [$bterm getSigType] ni {POWER GROUND}} {
    puts "  $name is not placed"
    incr misplaced
  }
}
if {$misplaced > 0} {
  fail "$misplaced of $signal_pins signal pins off their edge or layer"
} else {
  pass "$signal_pins signal pins on their edges and layers"
}
set supply_layer [dict get $target supply_layer]
if {[dict keys $supply_layers] ne [list $supply_layer]} {
  fail "supply pins on [dict keys $supply_layers], expected $supply_layer"
} else {
  pass "supply pins on $supply_layer"
}

# Check that each ring output sits at its input's offset and layer, so abutted copies meet pin for pin
if {$level eq "buru_tlas"} {
  set unmatched 0
  set pairs 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![string match ring_in_* $name]} {
      continue
    }
    set partner [$block findBTerm [string map {ring_in_ ring_out_} $name]]
    if {$partner eq "NULL" || [llength [$bterm getBPins]] == 0 || [llength [$partner getBPins]] == 0} {
      incr unmatched
      continue
    }
    set west [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set east [lindex [[lindex [$partner getBPins] 0] getBoxes] 0]
    if {[$west yMin] != [$east yMin] || [$west yMax] != [$east yMax] || [[$west getTechLayer] getName] ne "M6" || [[$east getTechLayer] getName] ne "M6"} {
      if {$unmatched < 10} {
        puts "  $name at [um [$west yMin]] on [[$west getTechLayer] getName], [$partner getName] at [um [$east yMin]] on [[$east getTechLayer] getName]"
      }
      incr unmatched
    }
    incr pairs
  }
  if {$unmatched > 0 || $pairs != 258} {
    fail "$unmatched of $pairs ring pin pairs differ in offset or layer, 258 expected"
  } else {
    pass "$pairs ring pin pairs at matching offsets on M6"
  }
}

# Check that no signal pin overlaps a supply strap on its layer
set straps {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia]} {
        lappend straps [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
}
set shorted 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      foreach strap $straps {
        lassign $strap strap_layer x0 y0 x1 y1
        if {$strap_layer eq $layer && [$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
          puts "  [$bterm getName] overlaps a supply strap on $layer"
          incr shorted
        }
      }
    }
  }
}
if {$shorted > 0} {
  fail "$shorted signal pins overlap supply straps"
} else {
  pass "no signal pin overlaps a supply strap"
}

# Check macros: inside the core, apart, with a halo free of cells
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach macro $macros {
  set box [$macro getBBox]
  set name [$macro getName]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is not fixed ([$macro getPlacementStatus])"
  }
  set halo [$macro getHalo]
  if {$halo eq "NULL"} {
    fail "macro $name has no halo"
    continue
  }
  set keep_x0 [expr {[$box xMin] - [$halo xMin]}]
  set keep_y0 [expr {[$box yMin] - [$halo yMin]}]
  set keep_x1 [expr {[$box xMax] + [$halo xMax]}]
  set keep_y1 [expr {[$box yMax] + [$halo yMax]}]
  foreach other $macros {
    if {$other ne $macro} {
      set other_box [$other getBBox]
      if {[$other_box xMin] < [$box xMax] && [$other_box xMax] > [$box xMin] && [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
        fail "macro $name overlaps [$other getName]"
      }
    }
  }
  set intruders 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP}} {
      continue
    }
    lassign [$inst getLocation] x y
    if {$x < $keep_x1 && $x + [$master getWidth] > $keep_x0 && $y < $keep_y1 && $y + [$master getHeight] > $keep_y0} {
      incr intruders
    }
  }
  if {$intruders > 0} {
    fail "$intruders cells inside the halo of $name"
  }
}

# Check that each SRAM pair faces its shared logic column: the west one mirrored, pins east, and the east one upright
set pairs [dict create]
foreach macro $macros {
  set master [[$macro getMaster] getName]
  if {$master eq "xform_tile"} {
    continue
  }
  regsub {gen_bank\\?\[\d+\\?\]} [$macro getName] {gen_bank} key
  dict lappend pairs $key $macro
}
dict for {key members} $pairs {
  if {[llength $members] != 2} {
    fail "SRAM group $key holds [llength $members] macros, not a pair"
    continue
  }
  lassign [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $members] west east
  if {[$west getOrient] ne "MY" || [$east getOrient] ne "R0"} {
    fail "SRAM pair $key is [$west getOrient] and [$east getOrient], expected MY and R0 facing each other"
  }
}
pass "checked [dict size $pairs] SRAM pairs for orientation"

# Check that tiles in a row stand at most 12 um apart, except across the centre block
set tile_rows [dict create]
foreach macro $macros {
  if {[[$macro getMaster] getName] eq "xform_tile"} {
    dict lappend tile_rows [[$macro getBBox] yMin] $macro
  }
}
set wide 0
dict for {row members} $tile_rows {
  set ordered [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $members]
  for {set i 1} {$i < [llength $ordered]} {incr i} {
    set gap [expr {[[[lindex $ordered $i] getBBox] xMin] - [[[lindex $ordered [expr {$i - 1}]] getBBox] xMax]}]
    if {$gap > [dbu 12.0] && $gap < [dbu 80.0]} {
      puts "  [um $gap] um between [[lindex $ordered [expr {$i - 1}]] getName] and [[lindex $ordered $i] getName]"
      incr wide
    }
  }
}
if {$wide > 0} {
  fail "$wide channels between tiles are wider than 12 um"
} else {
  pass "channels between tiles within 12 um"
}

if {$level eq "xform_tile" && [llength $macros] > 0} {
  fail "the tile holds [llength $macros] macros"
}
pass "checked [llength $macros] macros"

# Check that a third of M7 is left free as full-height north-to-south blockages over the top
if {$level eq "buru_tlas"} {
  set m7 [$tech findLayer M7]
  set blocked 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $m7 && [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
      incr blocked [$box getDX]
    }
  }
  set share [expr {100.0 * $blocked / [$die dx]}]
  if {$share >= 100.0 / 3} {
    pass "M7 blockages keep [format %.1f $share]% of the die width free for the crossbar"
  } else {
    fail "M7 blockages keep only [format %.1f $share]% of the die width free, under a third"
  }
}

# Check that every flop is a scan flop whose enable comes from scan_en
proc through_buffers {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    set iterm [[$driver getInst] findITerm A]
  }
  return ""
}
set plain 0
set scan_flops 0
set loose 0
set synchronizers 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  # Keep reset synchronizer stages out of scan: they need an asynchronous clear, which no scan flop has
  if {[string match DFFASRHQN* $master] && [regexp {(^|[/.])u_[a-z_]*reset[a-z_]*/stage[12]} [$inst getName]]} {
    incr synchronizers
  } elseif {[regexp {^(DFF|DHL|DLL)} $master]} {
    if {$plain < 10} {
      puts "  [$inst getName] is a $master"
    }
    incr plain
  } elseif {[string match SDF* $master]} {
    incr scan_flops
    if {[through_buffers [$inst findITerm SE]] ne "scan_en"} {
      incr loose
    }
  }
}
if {$plain > 0} {
  fail "$plain flops or latches are not scan flops"
} else {
  pass "all $scan_flops flops are scan flops, besides $synchronizers reset synchronizer stages"
}
if {$loose > 0} {
  fail "$loose scan flops take their enable from elsewhere than scan_en"
} else {
  pass "every scan enable comes from scan_en"
}

# Trace a clock pin back to its port
proc clock_port {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set iterm [$inst findITerm A]
    } else {
      return ""
    }
  }
  return ""
}

# Follow a net through buffers to the scan inputs and ports that it reaches
proc scan_sinks {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDF* $master] && $pin eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} {
          lappend pending $out
        }
      }
    }
  }
  return $found
}

# Trace each chain from its scan input port to its scan output port
set chained 0
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
    continue
  }
  set sinks [scan_sinks [$bterm getNet]]
  if {[llength $sinks] == 0} {
    continue
  }
  set length 0
  set domains {}
  set end ""
  set last ""
  while {1} {
    if {[llength $sinks] != 1} {
      fail "chain $index branches or breaks after $length flops at $last: [llength $sinks] sinks [lrange $sinks 0 3]"
      break
    }
    lassign [lindex $sinks 0] kind item
    if {$kind eq "port"} {
      set end $item
      break
    }
    incr length
    set last $item
    dict set domains [clock_port [$item findITerm CLK]] 1
    if {$length > 100000} {
      fail "chain $index loops"
      break
    }
    set sinks [scan_sinks [[$item findITerm QN] getNet]]
  }
  incr chained $length
  if {$end ne "scan_out\[$index\]"} {
    fail "chain $index ends at '$end', not scan_out\[$index\]"
  } elseif {$length > 2000} {
    fail "chain $index holds $length flops, over 2000"
  } elseif {[dict size $domains] != 1 || [dict keys $domains] eq ""} {
    fail "chain $index spans clock domains [dict keys $domains]"
  } else {
    pass "chain $index: $length flops on [dict keys $domains]"
  }
  # Refuse a chain that ends on a first synchronizer stage
  if {$last ne ""} {
    set d_net [[$last findITerm D] getNet]
    foreach iterm [$d_net getITerms] {
      if {[$iterm isOutputSignal] && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
        if {[clock_port [[$iterm getInst] findITerm CLK]] ne [dict keys $domains]} {
          fail "chain $index ends on the first synchronizer stage [$last getName]"
        }
      }
    }
  }
}
if {$chained != $scan_flops} {
  fail "chains hold $chained of $scan_flops scan flops"
} else {
  pass "chains hold all $scan_flops scan flops"
}

# Verdict
if {$failures > 0} {
  puts "check: $failures failures"
  exit 1
}
puts "check: all passed"
