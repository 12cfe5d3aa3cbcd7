# Floorplan and scan check

# Report each check as it runs, and count the misses
set failures 0
proc check {name ok detail} {
  puts [format "%-5s %-34s %s" [expr {$ok ? "pass" : "FAIL"}] $name $detail]
  if {!$ok} { incr ::failures }
}

# Read the settings from the flow configuration. The databases and the
# configuration come from FLOORPLAN_ODB, PLACED_ODB and FLOW_CONFIG, as make
# check-floorplan sets them.
set settings {}
set config [open $::env(FLOW_CONFIG)]
while {[gets $config line] >= 0} {
  if {[regexp {^\s*(?:export\s+)?(\w+)\s*\??=\s*(.*?)\s*$} $line -> key value]} {
    dict set settings $key $value
  }
}
close $config
foreach key {FLOORPLAN_UTILIZATION DIE_ASPECT MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y
             MIN_ROUTING_LAYER MAX_ROUTING_LAYER IQC_TOP_SUPPLY_LAYER SCAN_CHAINS SCAN_PCLK_CHAINS} {
  if {![dict exists $settings $key]} { error "no $key in $::env(FLOW_CONFIG)" }
}

# Open the floorplan and the placed database side by side
proc load {path} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  return [[$db getChip] getBlock]
}
set floorplan [load $::env(FLOORPLAN_ODB)]
set placed [load $::env(PLACED_ODB)]
set dbu [$placed getDbUnitsPerMicron]
proc um {value} { return [format %.3f [expr {double($value) / $::dbu}]] }

# Utilization at floorplan: standard cells, taps and macros over the core
set area 0.0
foreach inst [$floorplan getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
}
set core [$floorplan getCoreArea]
set utilization [expr {100 * $area / ([$core dx] * double([$core dy]))}]
set target [dict get $settings FLOORPLAN_UTILIZATION]
check "utilization at floorplan" [expr {abs($utilization - $target) <= 1.0}] \
  [format "%.2f%% against %s%% +-1" $utilization $target]

# Die aspect, height over width
set die [$placed getDieArea]
set aspect [expr {double([$die dy]) / [$die dx]}]
set planned [dict get $settings DIE_ASPECT]
check "die aspect" [expr {abs($aspect - $planned) <= 0.001}] \
  [format "%.4f for %s x %s um, against %s +-0.001" $aspect [um [$die dx]] [um [$die dy]] $planned]

# Outline on the stacking grid. An instance of a column stands at every
# multiple of the die height, so each horizontal layer's tracks up to the top
# supply layer (every pattern of M2 among them) and the rows must repeat within
# the height, and each vertical signal layer's tracks and the sites within the
# width; the tracks of the instance above then continue those of the one below.
set tech [[$placed getDb] getTech]
set top_signal [[$tech findLayer [dict get $settings MAX_ROUTING_LAYER]] getRoutingLevel]
set top_supply [[$tech findLayer [dict get $settings IQC_TOP_SUPPLY_LAYER]] getRoutingLevel]
set off_grid {}
set steps 0
foreach row [$placed getRows] {
  set site [$row getSite]
  foreach {size step what} [list [$die dy] [$site getHeight] "rows" [$die dx] [$site getWidth] "sites"] {
    incr steps
    if {$size % $step} { lappend off_grid "$what [um $step]" }
  }
  break
}
foreach grid [$placed getTrackGrids] {
  set layer [$grid getTechLayer]
  set level [$layer getRoutingLevel]
  if {[$layer getDirection] eq "HORIZONTAL" && $level <= $top_supply} {
    for {set i 0} {$i < [$grid getNumGridPatternsY]} {incr i} {
      lassign [$grid getGridPatternY $i] origin count step
      incr steps
      if {[$die dy] % $step} { lappend off_grid "[$layer getName] [um $step]" }
    }
  } elseif {[$layer getDirection] eq "VERTICAL" && $level <= $top_signal} {
    for {set i 0} {$i < [$grid getNumGridPatternsX]} {incr i} {
      lassign [$grid getGridPatternX $i] origin count step
      incr steps
      if {[$die dx] % $step} { lappend off_grid "[$layer getName] [um $step]" }
    }
  }
}
check "outline on stacking grid" [expr {$steps > 2 && ![llength $off_grid]}] \
  [expr {$steps <= 2 ? "no track grid read" : [llength $off_grid] ? "[um [$die dx]] x [um [$die dy]] um is off [join $off_grid {, }]" : "[um [$die dx]] x [um [$die dy]] um, whole steps of rows, sites and $steps track patterns"}]

# Find each macro by master and wrapper instance
set core [$placed getCoreArea]
set macros {}
foreach {role master_name wrapper} {
  kernel fakeram7_64x256 u_kernel  acc fakeram7_128x64 u_acc
  ref0 fakeram_256x64 u_ref0       ref1 fakeram_256x64 u_ref1
  obs0 fakeram7_256x32 u_obs0      obs1 fakeram7_256x32 u_obs1
} {
  set found [lmap inst [$placed getInsts] {
    expr {[[$inst getMaster] getName] eq $master_name && [regexp "(^|\[./\])$wrapper\[./\]u_macro\$" [$inst getName]] ? $inst : [continue]}
  }]
  check "macro $wrapper" [expr {[llength $found] == 1}] "[llength $found] instance of $master_name"
  if {[llength $found] == 1} { dict set macros $role [lindex $found 0] }
}
if {[dict size $macros] != 6} {
  puts "check_floorplan: FAIL, macros missing"
  exit 1
}
proc box {role} { return [[dict get $::macros $role] getBBox] }
proc orient {role} { return [[dict get $::macros $role] getOrient] }

# Macros inside the core, fixed, and apart
dict for {role inst} $macros {
  set b [$inst getBBox]
  check "$role inside core" [expr {[$b xMin] >= [$core xMin] && [$b yMin] >= [$core yMin] && [$b xMax] <= [$core xMax] && [$b yMax] <= [$core yMax]}] \
    "[um [$b xMin]] [um [$b yMin]] [um [$b xMax]] [um [$b yMax]]"
  check "$role fixed" [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] [$inst getPlacementStatus]
}
set roles [dict keys $macros]
foreach first $roles {
  foreach second [lrange $roles [expr {[lsearch $roles $first] + 1}] end] {
    set a [box $first]
    set b [box $second]
    set overlap [expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}]
    if {$overlap} { check "$first apart from $second" 0 "overlap" }
  }
}

# Planned order and orientation. One row west to east: u_kernel MY, C1, u_ref0 R0,
# u_obs0 MY, C2, u_obs1 R0, u_ref1 MY, C3. Where the row is too narrow, each
# observation macro sits under its reference macro instead. u_acc MY under u_kernel.
# Edges may sit one M4 track (48 nm) off, where the macro pins were put on track.
set tolerance [expr {round(0.048 * $dbu)}]
proc near {a b} { return [expr {abs($a - $b) <= $::tolerance}] }
set stacked [expr {[[box obs0] yMax] <= [[box ref0] yMin]}]
if {$stacked} {
  set row {kernel MY ref0 R0 ref1 MY}
} else {
  set row {kernel MY ref0 R0 obs0 MY obs1 R0 ref1 MY}
}
set previous ""
foreach {role planned} $row {
  check "$role orientation" [expr {[orient $role] eq $planned}] "[orient $role], planned $planned"
  check "$role flush north" [near [[box $role] yMax] [$core yMax]] "top [um [[box $role] yMax]], core top [um [$core yMax]]"
  if {$previous ne ""} {
    check "$previous west of $role" [expr {[[box $previous] xMax] <= [[box $role] xMin]}] ""
  }
  set previous $role
}
check "kernel flush west" [near [[box kernel] xMin] [$core xMin]] "left [um [[box kernel] xMin]]"
if {$stacked} {
  check "obs0 orientation" [expr {[orient obs0] eq "R0"}] "[orient obs0], planned R0"
  check "obs0 under ref0" [expr {[near [[box obs0] yMax] [[box ref0] yMin]] && [[box obs0] xMin] == [[box ref0] xMin]}] ""
  check "obs1 orientation" [expr {[orient obs1] eq "MY"}] "[orient obs1], planned MY"
  check "obs1 under ref1" [expr {[near [[box obs1] yMax] [[box ref1] yMin]] && [[box obs1] xMax] == [[box ref1] xMax]}] ""
  check "ref0 back to back with ref1" [expr {[[box ref0] xMax] == [[box ref1] xMin]}] ""
  set channels [list C1 [[box kernel] xMax] [[box ref0] xMin] C3 [[box ref1] xMax] [$core xMax]]
} else {
  check "ref0 back to back with obs0" [expr {[[box ref0] xMax] == [[box obs0] xMin]}] ""
  check "obs1 back to back with ref1" [expr {[[box obs1] xMax] == [[box ref1] xMin]}] ""
  set channels [list C1 [[box kernel] xMax] [[box ref0] xMin] C2 [[box obs0] xMax] [[box obs1] xMin] C3 [[box ref1] xMax] [$core xMax]]
}
check "acc orientation" [expr {[orient acc] eq "MY"}] "[orient acc], planned MY"
check "acc flush west under kernel" [expr {[near [[box acc] xMin] [$core xMin]] && [near [[box acc] yMax] [[box kernel] yMin]]}] \
  "left [um [[box acc] xMin]], top [um [[box acc] yMax]]"

# Keep-outs: no row within the halo of a macro, less one site or row for rounding
set halo_x [expr {round([dict get $settings MACRO_ROWS_HALO_X] * $dbu)}]
set halo_y [expr {round([dict get $settings MACRO_ROWS_HALO_Y] * $dbu)}]
set rows [$placed getRows]
set site_width [[lindex $rows 0] getSpacing]
set row_height [[[lindex $rows 0] getSite] getHeight]
set intrusions 0
foreach row $rows {
  set r [$row getBBox]
  dict for {role inst} $macros {
    set b [$inst getBBox]
    if {[$r xMin] < [$b xMax] + $halo_x - $site_width && [$b xMin] - $halo_x + $site_width < [$r xMax] &&
        [$r yMin] < [$b yMax] + $halo_y - $row_height && [$b yMin] - $halo_y + $row_height < [$r yMax]} {
      incr intrusions
    }
  }
}
check "macro keep-outs" [expr {$intrusions == 0}] "$intrusions rows inside a halo of [um $halo_x] x [um $halo_y] um"

# Channels beside the frame macros hold rows and taps
set band_bottom [[box ref0] yMin]
foreach {name low high} $channels {
  set channel_rows 0
  foreach row $rows {
    set r [$row getBBox]
    if {[$r xMin] >= $low && [$r xMax] <= $high && [$r yMin] >= $band_bottom} { incr channel_rows }
  }
  set taps 0
  foreach inst [$placed getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_WELLTAP"} continue
    lassign [$inst getLocation] x y
    if {$x >= $low && $x < $high && $y >= $band_bottom} { incr taps }
  }
  check "channel $name" [expr {$high - $low > 2 * $halo_x && $channel_rows > 0 && $taps >= $channel_rows}] \
    "[um [expr {$high - $low}]] um wide, $channel_rows rows, $taps taps"
}

# Pins on their planned edges and layers
set planned_edges {
  west {^(din_|cfg_|clk$|rst_n$|pclk$|presetn$|scan_|test_mode$|paddr|psel$|penable$|pwrite$|pwdata|pstrb|pprot|prdata|pready$|pslverr$|irq$)}
  east {^dout_}
  north {^north_}
  south {^south_}
}
set planned_layers {west M4 east M4 north M5 south M5}
set pins {}
set misplaced {}
set supply_pins {}
foreach bterm [$placed getBTerms] {
  set name [$bterm getName]
  set bpins [$bterm getBPins]
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach bpin $bpins {
      foreach b [$bpin getBoxes] { dict set supply_pins [[$b getTechLayer] getName] 1 }
    }
    continue
  }
  if {![llength $bpins]} {
    lappend misplaced "$name unplaced"
    continue
  }
  set b [lindex [[lindex $bpins 0] getBoxes] 0]
  if {[$b xMin] == [$die xMin]} {
    set edge west
  } elseif {[$b xMax] == [$die xMax]} {
    set edge east
  } elseif {[$b yMax] == [$die yMax]} {
    set edge north
  } elseif {[$b yMin] == [$die yMin]} {
    set edge south
  } else {
    set edge inside
  }
  set layer [[$b getTechLayer] getName]
  dict for {planned pattern} $planned_edges {
    if {[regexp $pattern $name]} break
    set planned none
  }
  if {$edge ne $planned || $layer ne [dict get $planned_layers $planned]} {
    lappend misplaced "$name on $edge $layer"
  }
  dict set pins $name [list [expr {([$b xMin] + [$b xMax]) / 2}] [expr {([$b yMin] + [$b yMax]) / 2}]]
}
check "pin edges and layers" [expr {![llength $misplaced]}] \
  "[expr {[dict size $pins] - [llength $misplaced]}] of [dict size $pins] signal ports as planned [lrange $misplaced 0 4]"
check "supply pins on M9" [expr {[dict keys $supply_pins] eq {M9}}] [dict keys $supply_pins]

# West pins in order south to north, none beside u_kernel or u_acc
proc pin_span {pattern} {
  set ys [lmap {name xy} [dict filter $::pins script {name xy} { regexp $pattern $name }] { lindex $xy 1 }]
  return [list [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]]
}
set west_groups {
  din_b {^din_b_} din_a {^din_a_} cfg {^cfg_} clock {^(clk|rst_n)$} scan {^(scan_|test_mode$)}
  pclk {^pclk$} presetn {^presetn$} apb {^(paddr|psel|penable|pwrite|pwdata|pstrb|pprot|prdata|pready|pslverr|irq)}
}
set previous ""
set ordered 1
dict for {group pattern} $west_groups {
  set span [pin_span $pattern]
  if {$previous ne "" && [lindex $span 0] <= [lindex $previous 1]} { set ordered 0 }
  set previous $span
}
check "west pin order" $ordered [join [dict keys $west_groups] ", "]
check "west pins clear of kernel and acc" [expr {[lindex $previous 1] < [[box acc] yMin]}] \
  "highest [um [lindex $previous 1]], u_acc bottom [um [[box acc] yMin]]"

# East pins face the lanes in the south half, band B below band A
set band_b [pin_span {^dout_b_}]
set band_a [pin_span {^dout_a_}]
check "east pins in south half" [expr {[lindex $band_a 1] <= [$die yMin] + [$die dy] / 2 && [lindex $band_b 1] < [lindex $band_a 0]}] \
  "dout_b [um [lindex $band_b 0]] to [um [lindex $band_b 1]], dout_a [um [lindex $band_a 0]] to [um [lindex $band_a 1]]"

# North pin k and south pin k at the same x, in the middle third
set unaligned 0
set outside 0
set north [dict filter $pins script {name xy} { string match north_* $name }]
dict for {name xy} $north {
  set twin [regsub {^north_} $name south_]
  if {![dict exists $pins $twin] || [lindex [dict get $pins $twin] 0] != [lindex $xy 0]} { incr unaligned }
  if {[lindex $xy 0] < [$die xMin] + [$die dx] / 3 || [lindex $xy 0] > [$die xMax] - [$die dx] / 3} { incr outside }
}
check "north and south pins aligned" [expr {$unaligned == 0}] "$unaligned of [dict size $north] apart"
check "chained pins in middle third" [expr {$outside == 0}] "$outside outside"

# Signals on M1 to M7, supplies on the rails and on M8 and M9, with via stacks
# (and their min-area patches) between
set tech [[$placed getDataBase] getTech]
set top_level [[$tech findLayer [dict get $settings MAX_ROUTING_LAYER]] getRoutingLevel]
check "signal layers" [expr {[dict get $settings MAX_ROUTING_LAYER] eq "M7" && [$placed getMaxRoutingLayer] == $top_level && $top_level == 7}] \
  "[dict get $settings MIN_ROUTING_LAYER] to [dict get $settings MAX_ROUTING_LAYER], block limit M[$placed getMaxRoutingLayer]"
set supply_layers {}
foreach net [$placed getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach b [$swire getWires] {
      if {![$b isVia] && [$b getWireShapeType] ne "DRCFILL"} { dict set supply_layers [[$b getTechLayer] getName] 1 }
    }
  }
}
check "supply layers" [expr {[lsort [dict keys $supply_layers]] eq {M1 M2 M8 M9}}] [lsort [dict keys $supply_layers]]

# Scan chains: follow each from scan_in through buffers and flops to scan_out
proc clock_port {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver [$other getInst] }
    }
    if {$driver eq ""} { return "" }
    set iterm [$driver findITerm [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]]
    if {$iterm eq "NULL"} { return "" }
  }
  return ""
}

# The scan inputs and scan_out ports that a net reaches through buffers, delay
# cells and the scan_out gates
proc scan_loads {net {depth 0}} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} { lappend found [$bterm getName] }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || $depth > 8} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend found $inst
    } elseif {[regexp {^(BUF|HB)} $master] || ([string match AND2* $master] && $depth < 2)} {
      lappend found {*}[scan_loads [[$inst findITerm Y] getNet] [expr {$depth + 1}]]
    }
  }
  return $found
}

set pclk_chains [dict get $settings SCAN_PCLK_CHAINS]
set chain_count [dict get $settings SCAN_CHAINS]
set chained {}
set bad_chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set bterm [$placed findBTerm "scan_in\[$chain\]"]
  set next [expr {$bterm eq "NULL" ? {} : [scan_loads [$bterm getNet]]}]
  set domains {}
  set length 0
  while {[llength $next] == 1 && ![string match scan_out* [lindex $next 0]]} {
    set flop [lindex $next 0]
    if {[dict exists $chained [$flop getName]]} break
    dict set chained [$flop getName] $chain
    dict set domains [clock_port [$flop findITerm CLK]] 1
    incr length
    set next [scan_loads [[$flop findITerm QN] getNet]]
  }
  set planned [expr {$chain in $pclk_chains ? "pclk" : "clk"}]
  set ok [expr {$next eq [list "scan_out\[$chain\]"] && [dict keys $domains] eq [list $planned] && $length > 0}]
  if {!$ok} { lappend bad_chains $chain }
  puts [format "      chain %2d: %4d flops on %s" $chain $length [join [dict keys $domains] ,]]
}
check "scan chains complete" [expr {![llength $bad_chains]}] "$chain_count chains, broken: [expr {[llength $bad_chains] ? $bad_chains : "none"}]"

# Every flop of each domain on a chain, and no flop without a scan twin
set counts {clk {0 0} pclk {0 0}}
set other_storage 0
foreach inst [$placed getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|SDFL|DHL|DLL)} $master]} { incr other_storage }
  if {![string match SDFH* $master]} continue
  set domain [clock_port [$inst findITerm CLK]]
  if {![dict exists $counts $domain]} { dict set counts $domain {0 0} }
  lassign [dict get $counts $domain] total on_chain
  dict set counts $domain [list [incr total] [expr {$on_chain + [dict exists $chained [$inst getName]]}]]
}
dict for {domain pair} $counts {
  lassign $pair total on_chain
  check "$domain flops on chains" [expr {$total == $on_chain && $total > 0}] "$on_chain of $total"
}
check "no flop without scan" [expr {$other_storage == 0}] "$other_storage other storage cells"

if {$failures} {
  puts "check_floorplan: FAIL, $failures checks missed"
  exit 1
}
puts "check_floorplan: PASS"
