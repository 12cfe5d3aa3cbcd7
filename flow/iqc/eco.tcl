# ECO round on the routed block

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(IQC_FLOW_SDC)
set block [ord::get_db_block]

# Extract as sign-off does and annotate both corners from the same rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/6_eco_start.spef
write_spef $spef
file delete $::env(DESIGN_NAME).totCap
foreach corner $::env(CORNERS) { read_spef -corner $corner $spef }

# Report the routed block's slack and electrical misses
proc report_state {label} {
  puts [format "ECO %s: setup WNS %.1f ps, TNS %.1f ps at slow, hold WNS %.1f ps at fast, %d slew misses" $label \
    [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow] \
    [sta::worst_slack -min -corner fast] [sta::max_slew_violation_count]]
}
report_state start

# Record each net's pins with their cells, sizes and places, and each cell's
# master and placement status
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set list {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend list [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    dict set pins [$net getName] [lsort $list]
  }
  return $pins
}
set pins_before [net_pins]
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus]]
}

# Move the clock buffers whose sinks see the slowest edges into the middle of
# their sinks, and upsize them. Sign-off holds clock pins to 60 ps at the
# typical corner. The tree builder left a leaf buffer of the capture tree 70 um
# from its sinks, whose leaf wire alone then gave 64 ps there. The same pins
# read about 5 ps more at the slow corner, which is the one loaded here.
set upsize {BUFx8_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set drivers {}
foreach pin [all_registers -clock_pins] {
  if {[get_property $pin slew_max] <= 55.0} continue
  foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
  }
}
set moved {}
foreach name [dict keys $drivers] {
  set inst [sta::sta_to_db_inst [get_cells $name]]
  set master [[$inst getMaster] getName]
  if {![dict exists $upsize $master]} { error "ECO: no larger clock buffer for $name ($master)" }
  $inst swapMaster [[ord::get_db] findMaster [dict get $upsize $master]]
  set net [[$inst findITerm Y] getNet]
  set sum_x 0
  set sum_y 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] eq $inst} continue
    lassign [$iterm getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
    incr loads
  }
  lassign [$inst getLocation] old_x old_y
  $inst setLocation [expr {$sum_x / $loads}] [expr {$sum_y / $loads}]
  lappend moved [$inst getName]
  puts [format "ECO: %s %s upsized to %s and moved %.1f um to its %d sinks" $name $master [dict get $upsize $master] \
    [ord::dbu_to_microns [expr {abs($sum_x / $loads - $old_x) + abs($sum_y / $loads - $old_y)}]] $loads]
}

# Repair slew, then setup and hold, at both corners. Hold is repaired to a
# larger margin than in the flow, because these parasitics come from global
# routes: SRAM write data pins lost 10 ps of hold from them to sign-off's
# extraction on the stacking-grid outline. Setup repair only sizes,
# swaps pins and Vt and removes buffers: rebuffering builds its trees from the
# global routes, and in a clean rebuild it stopped on a net whose global route
# reached one of its four loads (RSZ-0074), with a fresh global route too.
remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)
repair_design -slew_margin 10
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_last_gasp -sequence unbuffer,sizeup,swap,vt_swap
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
report_state repaired

# Legalize the new and resized cells only: every other cell is locked while
# the placer runs, then gets its own status back
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name] || $name in $moved} continue
  lassign [dict get $cells_before $name] master status
  if {$master ne [[$inst getMaster] getName] || $status ni {PLACED}} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement

# Count the nets whose pins changed, moved or were resized, then take the
# detailed wires off every signal net and route the block again from its
# guides. Routed over kept wires, the router reads thousands of untouched nets
# as broken (pin not visited) and stops.
set changed 0
dict for {name list} [net_pins] {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $list} { incr changed }
}
set added [llength [lmap inst [$block getInsts] { expr {[dict exists $cells_before [$inst getName]] ? [continue] : 1} }]]
puts "ECO: $added cells added, $changed nets changed"
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
}
global_route -end_incremental

# Route, fill the rows and connect the supplies of the new cells
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/6_eco_maze.log \
  -droute_end_iter 64 -verbose 1
if {![design_is_routed]} { error "ECO: nets are left unrouted" }
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc

# Report the result on fresh parasitics
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/6_eco_end.spef
write_spef $spef
file delete $::env(DESIGN_NAME).totCap
foreach corner $::env(CORNERS) { read_spef -corner $corner $spef }
report_state routed
