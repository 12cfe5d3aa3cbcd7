# Outline from the netlist area

# Measure the netlist as the floorplan will hold it. Dead logic goes first, and
# each flop counts at the size of the scan flop that replaces it after the floorplan.
eliminate_dead_logic
set db [ord::get_db]
set block [ord::get_db_block]
set cell_area 0
set macro_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [$db findMaster [regsub {^DFFHQN} [$master getName] SDFH]]
  set area [expr {[$twin getWidth] * [$twin getHeight]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Find the row site and the tap cell
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set site_width [$site getWidth]
set row_height [$site getHeight]
set tap [$db findMaster $::env(TAP_CELL_NAME)]
set tap_area [expr {[$tap getWidth] * [$tap getHeight]}]

# Keep the core inside a margin of whole sites and rows
set margin_x [expr {round([ord::microns_to_dbu $::env(CORE_MARGIN_UM)] / double($site_width)) * $site_width}]
set margin_y [expr {round([ord::microns_to_dbu $::env(CORE_MARGIN_UM)] / double($row_height)) * $row_height}]
set tap_pitch [ord::microns_to_dbu $::env(TAP_PITCH_UM)]

# The stacking grid. Instances of a column stand at every multiple of the die
# height, and a chip's columns side by side, so the height is a whole number of
# rows and of the pitch of every horizontal layer up to the top supply layer
# (the M2 pattern repeats with the row), and the width a whole number of sites
# and of the pitch of every vertical signal layer. Each layer's tracks then
# continue from one instance to the next on one chip-level pattern.
proc gcd {a b} { while {$b} { lassign [list $b [expr {$a % $b}]] a b }; return $a }
proc lcm {a b} { return [expr {$a / [gcd $a $b] * $b}] }
set grid_y $row_height
set grid_x $site_width
set tech [ord::get_db_tech]
set top_signal [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
set top_supply [[$tech findLayer $::env(IQC_TOP_SUPPLY_LAYER)] getRoutingLevel]
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  set level [$layer getRoutingLevel]
  if {[$layer getDirection] eq "HORIZONTAL" && $level <= $top_supply} {
    set grid_y [lcm $grid_y [$layer getPitch]]
  } elseif {[$layer getDirection] eq "VERTICAL" && $level <= $top_signal} {
    set grid_x [lcm $grid_x [$layer getPitch]]
  }
}
puts [format "Outline: stacking grid %.3f um high, %.3f um wide" \
  [ord::dbu_to_microns $grid_y] [ord::dbu_to_microns $grid_x]]

# Try die heights in whole grid steps, each with the width in whole grid steps
# nearest the aspect, and keep the one whose utilization comes closest to the target
set target [expr {$::env(FLOORPLAN_UTILIZATION) / 100.0}]
set aspect $::env(DIE_ASPECT)
set guess [expr {int(sqrt(($cell_area + $macro_area) / $target * $aspect) / $grid_y)}]
set best ""
for {set steps [expr {max(1, $guess / 2)}]} {$steps <= 2 * $guess + 2} {incr steps} {
  set die_height [expr {$steps * $grid_y}]
  set die_width [expr {round($die_height / $aspect / $grid_x) * $grid_x}]
  set core_width [expr {$die_width - 2 * $margin_x}]
  set core_height [expr {$die_height - 2 * $margin_y}]
  set taps [expr {($core_height / $row_height) * ($core_width / $tap_pitch + 2)}]
  set utilization [expr {($cell_area + $macro_area + $taps * $tap_area) / double($core_width) / $core_height}]
  set miss [expr {abs($utilization - $target)}]
  if {$best eq "" || $miss < [lindex $best 0]} {
    set best [list $miss $die_width $die_height $utilization $taps]
  }
}
lassign $best miss die_width die_height utilization taps

# Report the sizing
set um2 [expr {pow([$block getDbUnitsPerMicron], 2)}]
puts [format "Outline: cells %.1f um2, macros %.1f um2, about %d taps" \
  [expr {$cell_area / $um2}] [expr {$macro_area / $um2}] $taps]
puts [format "Outline: die %.3f x %.3f um, aspect %.4f, utilization %.2f%%" \
  [ord::dbu_to_microns $die_width] [ord::dbu_to_microns $die_height] \
  [expr {double($die_height) / $die_width}] [expr {100 * $utilization}]]

# Hand the outline to the floorplan step
set ::env(DIE_AREA) [lmap value [list 0 0 $die_width $die_height] { ord::dbu_to_microns $value }]
set ::env(CORE_AREA) [lmap value [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]] { ord::dbu_to_microns $value }]
