# Placement guides

source $::env(FLOORPLAN_DIR)/guides.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y

# Collect the macro keep-outs
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $halo_x * $dbu}] [expr {[$box yMin] - $halo_y * $dbu}] \
      [expr {[$box xMax] + $halo_x * $dbu}] [expr {[$box yMax] + $halo_y * $dbu}]]
  }
}

# Guide each unit into its part of the core
foreach area $unit_areas {
  lassign $area name box instances
  if {![llength $instances]} continue
  lassign [lmap value $box { expr {round($value * $dbu)} }] x0 y0 x1 y1
  set members {}
  set cell_area 0.0
  set pattern "^([join $instances |])/"
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [regexp $pattern [$inst getName]]} {
      lappend members $inst
      set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
    }
  }

  # Check that the unit fits at the placement density, outside the keep-outs
  set free_area [expr {double($x1 - $x0) * ($y1 - $y0)}]
  foreach keepout $keepouts {
    lassign $keepout kx0 ky0 kx1 ky1
    set dx [expr {min($x1, $kx1) - max($x0, $kx0)}]
    set dy [expr {min($y1, $ky1) - max($y0, $ky0)}]
    if {$dx > 0 && $dy > 0} {
      set free_area [expr {$free_area - double($dx) * $dy}]
    }
  }
  set fill [expr {$cell_area / $free_area}]
  if {$fill > $::env(PLACE_DENSITY)} {
    utl::warn FLW 930 [format "Guide %s left out: %d cells of %s would fill %.0f%% of it." \
      $name [llength $members] $instances [expr {100 * $fill}]]
    continue
  }

  # Make the region and its group
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  puts [format "Guide %s: %d cells of %s, %.0f%% of its free area" $name [llength $members] $instances [expr {100 * $fill}]]
}

# Keep the north-east corner light for revision B
create_blockage -region $revision_b_area -max_density $revision_b_density
puts "Revision B area held to $revision_b_density% density"
