# Scan flip-flops

# Swap every flip-flop for its scan twin here, before the power grid: the kit's scan_replace
# crashes once the grid exists. The twins keep the names and connections, and their scan
# enables join scan_en. The scan inputs are stitched after global placement.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_twins {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

# Collect first, since the swap changes the instance list
set flops {}
foreach inst [$block getInsts] {
  if {[dict exists $scan_twins [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}

set swapped 0
foreach inst $flops {
  set name [$inst getName]
  set twin [$db findMaster [dict get $scan_twins [[$inst getMaster] getName]]]
  $inst rename "${name}_unscanned"
  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      [$scan_flop findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  odb::dbInst_destroy $inst
  [$scan_flop findITerm SCE] connect $scan_enable
  incr swapped
}
puts "Scan: swapped $swapped flip-flops for scan flip-flops"

# Flip-flops and latches without a twin stay out of the chains
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^sg13g2_(df|dl[hl])} $master]} {
    utl::warn FLW 910 "Scan: [$inst getName] ($master) has no scan twin and stays out of the chains."
  }
}
