# Instances abutted north to south

# u_lower sits on the margin and u_upper directly on top of it, both unflipped,
# so that each south pin of u_upper meets the north pin of u_lower with the same
# bit at the same x. The instances are placed through odb, because place_macro
# would move u_upper onto the M4 grid and open a gap at the seam.
set block [ord::get_db_block]
set die [$block getDieArea]
set master [[ord::get_db] findMaster iqc]
set margin_x [expr {([$die dx] - [$master getWidth]) / 2}]
set margin_y [expr {([$die dy] - 2 * [$master getHeight]) / 2}]

set y [expr {[$die yMin] + $margin_y}]
foreach name {u_lower u_upper} {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [$inst getMaster] ne $master} { error "Instances: no iqc instance $name" }
  $inst setOrient R0
  $inst setLocation [expr {[$die xMin] + $margin_x}] $y
  $inst setPlacementStatus LOCKED
  set box [$inst getBBox]
  puts [format "Instances: %s R0 at %.3f %.3f to %.3f %.3f" $name \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
  set y [$box yMax]
}

# Every instance of the design must be one of the two
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getName] ni {u_lower u_upper}} {
    error "Instances: unexpected macro [$inst getName]"
  }
}
