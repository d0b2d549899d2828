# Transform tile pins

# Order every signal pin along the spine edge by wire length, on M3 and M5
place_pins -hor_layers M4 -ver_layers {M3 M5} -exclude left:* -exclude right:* -exclude top:*

# Spread the pins over the whole edge in that order
# Packed two tracks apart in clumps, they left 13,000 router violations within 15 um of the edge
set pin_block [ord::get_db_block]
set pin_micron [$pin_block getDbUnitsPerMicron]
set pin_die [$pin_block getDieArea]

# Read each pin's position, and the size that place_pins gives each layer
set pin_rows {}
set layer_sizes [dict create]
foreach bterm [$pin_block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  lappend pin_rows [list [$bterm getName] [expr {([$box xMin] + [$box xMax]) / 2}]]
  dict set layer_sizes [[$box getTechLayer] getName] \
    [list [expr {double([$box getDX]) / $pin_micron}] [expr {double([$box getDY]) / $pin_micron}]]
}
set pin_rows [lsort -integer -index 1 $pin_rows]

# Read the spans of the M5 supply straps, which no pin may touch
set strap_spans {}
foreach net_name {VDD VSS} {
  foreach swire [[$pin_block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M5" && [$wire getDX] < [$wire getDY]} {
        lappend strap_spans [list [$wire xMin] [$wire xMax]]
      }
    }
  }
}

# List slots every third track of M3 and M5, 1 um in from each corner and 0.1 um clear of the straps
set edge_low [expr {[$pin_die xMin] + $pin_micron}]
set edge_high [expr {[$pin_die xMax] - $pin_micron}]
set strap_clearance [expr {$pin_micron / 10}]
set slots {}
foreach {layer_name offset pitch} {M3 9 36 M5 12 48} {
  set step [expr {3 * $pitch}]
  for {set x [expr {$offset + $step * int(ceil(double($edge_low - $offset) / $step))}]} {$x <= $edge_high} {incr x $step} {
    set clear 1
    foreach span $strap_spans {
      if {$x > [lindex $span 0] - $strap_clearance && $x < [lindex $span 1] + $strap_clearance} {
        set clear 0
      }
    }
    if {$clear} {
      lappend slots [list $layer_name $x]
    }
  }
}
set slots [lsort -integer -index 1 $slots]
foreach layer_name {M3 M5} {
  if {![dict exists $layer_sizes $layer_name]} {
    error "pins: place_pins put no pin on $layer_name, so its pin size is unknown"
  }
}
set pin_count [llength $pin_rows]
set slot_count [llength $slots]
if {$slot_count < $pin_count} {
  error "pins: $pin_count pins and only $slot_count slots on the spine edge"
}

# Take evenly spaced slots and give them to the pins in order
for {set index 0} {$index < $pin_count} {incr index} {
  lassign [lindex $pin_rows $index] name x
  lassign [lindex $slots [expr {int(double($index) * $slot_count / $pin_count)}]] layer_name slot_x
  set location [list [expr {double($slot_x) / $pin_micron}] [expr {double([$pin_die yMin]) / $pin_micron}]]
  place_pin -pin_name $name -layer $layer_name -location $location -pin_size [dict get $layer_sizes $layer_name] \
    -force_to_die_boundary
}
puts "pins: $pin_count pins spread over $slot_count slots on the spine edge"

# Hold the placement density of the band along the pin edge to 55%
# Its input registers, port buffers and the hold cells added after the clock tree filled the first 10 um to 100%,
# and detailed routing left 10,000 violations there
create_blockage -region [list [expr {double([$pin_die xMin]) / $pin_micron}] [expr {double([$pin_die yMin]) / $pin_micron}] \
  [expr {double([$pin_die xMax]) / $pin_micron}] [expr {double([$pin_die yMin]) / $pin_micron + 14.0}]] -max_density 55
