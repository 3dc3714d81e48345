# Pins

# Every pin lies inside the die: the floorplan generator places each one half its depth inside
# the edge, since place_pin centres a pin on its location (run 07 had to move 362 pins here).
set block [ord::get_db_block]
set die [$block getDieArea]
set outside {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
          [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        lappend outside [$bterm getName]
      }
    }
  }
}
if {[llength $outside]} {
  error "Pins: [llength $outside] pins reach outside the die, such as [lrange $outside 0 4]"
}
puts "Pins: every pin inside the die"
