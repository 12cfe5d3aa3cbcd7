# Pair outline from the instance size

# Two iqc instances stand one above the other inside a margin of PAIR_MARGIN_UM.
# The margin is rounded up to the stacking grid that iqc's own outline follows:
# whole rows and pitches of every horizontal layer up to the top supply layer in
# y, whole sites and pitches of every vertical signal layer in x. Both
# instances then sit on every layer's grid of the pair, as a column of eight
# instances whose lowest one stands at a multiple of that grid does.
set db [ord::get_db]
set block [ord::get_db_block]
set master [$db findMaster iqc]
if {$master eq "NULL"} { error "Outline: no iqc master, so its LEF is missing" }

# Find the row site
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set site_width [$site getWidth]
set row_height [$site getHeight]

# Round a length up to a whole multiple of every step
proc round_up {length steps} {
  set grid 1
  foreach step $steps {
    set a $grid
    set b $step
    while {$b} { lassign [list $b [expr {$a % $b}]] a b }
    set grid [expr {$grid / $a * $step}]
  }
  return [expr {int(ceil(double($length) / $grid)) * $grid}]
}

set tech [ord::get_db_tech]
set top_signal [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
set top_supply [[$tech findLayer $::env(IQC_TOP_SUPPLY_LAYER)] getRoutingLevel]
set steps_y [list $row_height]
set steps_x [list $site_width]
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  set level [$layer getRoutingLevel]
  if {[$layer getDirection] eq "HORIZONTAL" && $level <= $top_supply} {
    lappend steps_y [$layer getPitch]
  } elseif {[$layer getDirection] eq "VERTICAL" && $level <= $top_signal} {
    lappend steps_x [$layer getPitch]
  }
}
foreach {axis length} [list x [$master getWidth] y [$master getHeight]] {
  if {[round_up $length [set steps_$axis]] != $length} {
    error "Outline: iqc is [ord::dbu_to_microns $length] um in $axis, off the stacking grid"
  }
}
set margin [ord::microns_to_dbu $::env(PAIR_MARGIN_UM)]
set margin_x [round_up $margin $steps_x]
set margin_y [round_up $margin $steps_y]
set die_width [expr {[$master getWidth] + 2 * $margin_x}]
set die_height [expr {2 * [$master getHeight] + 2 * $margin_y}]

# Keep the core inside a margin of whole sites and rows
set core_x [round_up [ord::microns_to_dbu $::env(CORE_MARGIN_UM)] [list $site_width]]
set core_y [round_up [ord::microns_to_dbu $::env(CORE_MARGIN_UM)] [list $row_height]]

puts [format "Outline: iqc %.3f x %.3f um, margin %.3f x %.3f um, die %.3f x %.3f um" \
  [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]] \
  [ord::dbu_to_microns $margin_x] [ord::dbu_to_microns $margin_y] \
  [ord::dbu_to_microns $die_width] [ord::dbu_to_microns $die_height]]

# Hand the outline to the floorplan step
set ::env(DIE_AREA) [lmap value [list 0 0 $die_width $die_height] { ord::dbu_to_microns $value }]
set ::env(CORE_AREA) [lmap value [list $core_x $core_y [expr {$die_width - $core_x}] [expr {$die_height - $core_y}]] { ord::dbu_to_microns $value }]
