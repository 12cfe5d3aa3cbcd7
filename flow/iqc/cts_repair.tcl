# SRAM clocks and timing repair on the built tree

set block [ord::get_db_block]

# Follow a tree net back through its buffers to the net that fed the tree
proc tree_source {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} { return [$net getName] }
    set net [[$driver findITerm A] getNet]
  }
}

# Collect the leaf nets of every tree, each with its buffer, by the net that feeds the tree
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver ""
  set registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    if {[string match SDFH* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} { incr registers }
  }
  if {$driver eq "" || !$registers || ![string match BUF* [[$driver getMaster] getName]]} continue
  dict lappend leaves [tree_source $net] [list $net $driver]
}

# Clock each SRAM from a buffer of its own beside its clock pin, driven from
# the net above the nearest leaf of its clock. The macro is then as many levels
# down the tree as the registers that face it, and loads no leaf net.
foreach entry $::iqc_sram_clocks {
  lassign $entry inst_name source
  set inst [$block findInst $inst_name]
  set pin [$inst findITerm clk]
  lassign [$pin getAvgXY] found x y
  if {![dict exists $leaves $source]} { error "Clock tree: no leaf net of $source for $inst_name" }
  set best ""
  foreach leaf [dict get $leaves $source] {
    lassign $leaf net driver
    lassign [$driver getLocation] buffer_x buffer_y
    set distance [expr {abs($buffer_x - $x) + abs($buffer_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $net $driver] }
  }
  lassign $best distance leaf driver
  set parent [[$driver findITerm A] getNet]

  # Place the buffer just outside the 2 um keep-out on the pin's side of the macro
  set box [$inst getBBox]
  set offset [ord::microns_to_dbu 2.5]
  set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
  set buffer_x [expr {$x - [$box xMin] < [$box xMax] - $x ? [$box xMin] - $offset - [$master getWidth] : [$box xMax] + $offset}]
  set name [string map {/ _} [file dirname $inst_name]]
  set buffer [odb::dbInst_create $block $master ${name}_clock_buffer]
  $buffer setLocation $buffer_x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_clock]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $pin connect $net
  puts [format "Clock tree: %s clocked from %s, beside leaf %s" $inst_name [$parent getName] [$driver getName]]
}

# Read the constraints again on the built tree, so that the port budgets count
# from the mean register arrival at each corner
set ::clock_tree_built 1
read_sdc $::env(IQC_FLOW_SDC)
estimate_parasitics -placement
report_clock_latency -include_internal_latency

# Repair setup, then hold, at both corners. Hold repair may use the HB delay
# cells, which the platform's *xp* pattern keeps from every other step: on
# run 11's placement it then inserted 597 cells, nearly all HB4xp67, where
# BUFx2 alone took 1,251 in chains of up to four, for 0.8 ps of setup at the
# slow corner (run 12).
repair_timing_helper -setup
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
repair_timing -hold -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
detailed_placement
check_placement -verbose
estimate_parasitics -placement
puts [format "Clock tree: setup WNS %.1f ps at slow, hold WNS %.1f ps at fast after repair" \
  [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner fast]]
