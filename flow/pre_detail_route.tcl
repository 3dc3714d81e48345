# Pins

# Move every pin inside the die. place_pin centres a pin on the location that the floorplan
# gives, which lies on the die edge, so half of each pin stood outside the die.
set block [ord::get_db_block]
set die [$block getDieArea]
set moved 0
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set dx [expr {max(0, [$die xMin] - [$box xMin]) - max(0, [$box xMax] - [$die xMax])}]
      set dy [expr {max(0, [$die yMin] - [$box yMin]) - max(0, [$box yMax] - [$die yMax])}]
      if {$dx == 0 && $dy == 0} {
        continue
      }
      set dbu [$block getDbUnitsPerMicron]
      set x [expr {double([$box xMin] + [$box xMax]) / 2 + $dx}]
      set y [expr {double([$box yMin] + [$box yMax]) / 2 + $dy}]
      place_pin -pin_name [$bterm getName] -layer [[$box getTechLayer] getName] \
        -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] \
        -pin_size [list [expr {double([$box getDX]) / $dbu}] [expr {double([$box getDY]) / $dbu}]]
      incr moved
    }
  }
}
puts "Pins: $moved moved inside the die"
