# ECO round on the routed block, ECO_INPUT in ECO_SOURCE. The Makefile runs two
# rounds: the first on the base flow's database, the second on the first's.
# The second is needed because the first moves clock buffers before its repair
# and they keep their extraction from before the move until the routed one:
# in run 13 a leaf buffer of the capture tree moved 61.9 um to its 9 sinks,
# which then saw their clock 8.7 ps earlier at slow after routing (293.5 ps
# against 302.2 ps in the repair's view), and a scan link that they launch
# ended at -0.4 ps of hold at fast against the 10 ps that the repair had left.
# Those nets have no honest estimate in the repair's view: their global routes
# still end at the old place (EST-0026), reading back only the other nets'
# extraction strips every net's parasitics, and reconnecting them once the
# resizer watches stops its repair (EST-0104).

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE)/$::env(ECO_INPUT)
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

# Report the block's slack and electrical misses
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

report_state moved
set start_slack [list [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner fast]]

# Give the resizer global-route parasitics, then put the extraction back on
# every net, so that it estimates only the nets that it changes, from their
# incremental global routes. Without an estimate source (EST-0027) it keeps the
# extraction of a net that a hold buffer splits, and the driver then still
# carries the wire to the loads behind the buffer: scan links off such drivers
# lost up to 15 ps of hold to the routed extraction.
remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# Reconnect the moved clock buffers, so that the global router routes their
# nets again. Moved once the resizer is watching, they stop its first repair
# with EST-0104 (inconsistent parasitics state), so they move ahead of it and
# keep their extraction from before the move until the routed one judges them.
foreach name $moved {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    $iterm disconnect
    $iterm connect $net
  }
}
estimate_parasitics -global_routing
foreach corner $::env(CORNERS) { read_spef -corner $corner $spef }
set repair_slack [list [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner fast]]
if {$repair_slack ne $start_slack} { error "ECO: the repair's view ($repair_slack) is not the extraction's ($start_slack)" }
report_state extracted


# Repair slew, then setup and hold, at both corners. Setup repair only sizes,
# swaps pins and Vt and removes buffers: rebuffering builds its trees from the
# global routes, and in a clean rebuild it stopped on a net whose global route
# reached one of its four loads (RSZ-0074), with a fresh global route too.
# The hold margin covers the gap from the global-route estimate of the changed
# nets to the routed extraction. With 10 ps, the endpoints left within 20 ps of
# hold lost at most 6.8 ps after routing (an SRAM write data pin behind new hold
# buffers) and 1.2 ps at the first percentile. As in the tree's repair, the
# hold repair alone may use the HB delay cells.
set_dont_use $::env(DONT_USE_CELLS)
repair_design -slew_margin 10
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_last_gasp -sequence unbuffer,sizeup,swap,vt_swap
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin $::env(SETUP_SLACK_MARGIN)
set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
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
report_state placed

# Count the nets whose pins were added, removed, moved or resized, then take
# the detailed wires off every signal net, the clock nets included, and route
# the block again from its guides. The router does not take kept wires as they
# are: with only the changed nets unrouted, and with guides on those nets only,
# it still found about 500,000 violations a third of the way through its first
# pass, read about 6,500 untouched nets as broken (pin not visited) and crashed.
set changed {}
dict for {name list} [net_pins] {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $list} { lappend changed $name }
}
set added [llength [lmap inst [$block getInsts] { expr {[dict exists $cells_before [$inst getName]] ? [continue] : 1} }]]
puts "ECO: $added cells added, [llength $changed] nets changed"
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
}
global_route -end_incremental

# Route the block. The router can stop on a pin without an access point
# (DRT-1231) on a net that still has a wire. Take that net's wire off too and
# route again, and stop when the named nets have no wire left to take off.
proc route_block {attempts} {
  set block [ord::get_db_block]
  for {set attempt 1} {$attempt <= $attempts} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {
      detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/6_eco_maze.log \
        -droute_end_iter 64 -verbose 1
    } message]
    set log [utl::teeStringEnd]
    if {!$failed} return
    set wired {}
    foreach {line pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $log] {
      set split [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
      if {$inst eq "NULL"} { error "ECO: no cell for pin $pin without access" }
      set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} { dict set wired [$net getName] $net }
    }
    if {![dict size $wired]} { error "ECO: detailed route failed: $message" }
    puts "ECO: route attempt $attempt stopped on pins without access, taking the wires off [join [dict keys $wired] {, }]"
    dict for {name net} $wired { odb::dbWire_destroy [$net getWire] }
  }
  error "ECO: detailed route still stops after $attempts attempts"
}
route_block 3
if {![design_is_routed]} { error "ECO: nets are left unrouted" }

# Fill the rows
filler_placement $::env(FILL_CELLS)
check_placement

# Connect the supplies, the spare gates' too. global_connect passes over a
# dont_touch cell, so the spares are released while it runs.
set kept [lmap inst [$block getInsts] { expr {[$inst isDoNotTouch] ? $inst : [continue]} }]
foreach inst $kept { $inst setDoNotTouch 0 }
global_connect
foreach inst $kept { $inst setDoNotTouch 1 }
puts "ECO: supplies connected, [llength $kept] dont_touch cells among them"

write_db $::env(RESULTS_DIR)/6_1_eco.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc

# Report the result on fresh parasitics
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/6_eco_end.spef
write_spef $spef
file delete $::env(DESIGN_NAME).totCap
foreach corner $::env(CORNERS) { read_spef -corner $corner $spef }
report_state routed
