# Spare cell map

# Report each check as it runs, and count the misses
set failures 0
proc check {name ok detail} {
  puts [format "%-5s %-34s %s" [expr {$ok ? "pass" : "FAIL"}] $name $detail]
  if {!$ok} { incr ::failures }
}

# Read the database that SPARE_ODB names. Every point of the rows must be
# within SPARE_REACH_UM of a cluster, sampled on a grid of SPARE_GRID_UM.
set reach_um [expr {[info exists ::env(SPARE_REACH_UM)] ? $::env(SPARE_REACH_UM) : 20.0}]
set grid_um [expr {[info exists ::env(SPARE_GRID_UM)] ? $::env(SPARE_GRID_UM) : 1.0}]
if {![info exists ::env(SPARE_ODB)] || $::env(SPARE_ODB) eq ""} {
  puts "spare_map: FAIL, SPARE_ODB is not set"
  exit 1
}
if {![file exists $::env(SPARE_ODB)]} {
  puts "spare_map: FAIL, no database $::env(SPARE_ODB)"
  exit 1
}
read_db $::env(SPARE_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [format %.1f [expr {double($value) / $::dbu}]] }
puts "spare_map: $::env(SPARE_ODB)"

# Follow a clock pin back through buffers, inverters and clock gates to its port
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

# The master of the cell that drives a net, or nothing
proc driver_master {net} {
  if {$net eq "NULL"} { return "" }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [[[$iterm getInst] getMaster] getName] }
  }
  return ""
}

# Sort the spare cells into clusters and roles by name and master
set clusters {}
set counts {}
set bad_cells {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_(\w+)$} [$inst getName] -> cluster type]} continue
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    set role "flop on [clock_port [$inst findITerm CLK]]"
  } elseif {![regexp {^(INV|NAND2|NOR2|AOI22|OAI22|XOR2|XNOR2|BUF|TIELO|TIEHI)x} $master -> role]} {
    set role other
  }
  dict lappend clusters $cluster [list $inst $role]
  dict incr counts $master

  # LVT, outside the platform's dont-use list
  if {![string match *_ASAP7_75t_L $master] || [string match *x1p*_ASAP7* $master] || [string match *xp*_ASAP7* $master]} {
    lappend bad_cells "[$inst getName] is a $master"
  }

  # Flops free for the clock tree, with D tied and scan enable and scan input joined;
  # gates and ties kept, with inputs tied and outputs open
  if {[string match flop* $role]} {
    if {[$inst isDoNotTouch]} { lappend bad_cells "[$inst getName] is dont_touch" }
    if {![string match TIE* [driver_master [[$inst findITerm D] getNet]]]} { lappend bad_cells "[$inst getName] D not tied" }
    if {[[$inst findITerm SE] getNet] eq "NULL"} { lappend bad_cells "[$inst getName] SE open" }
    if {[[$inst findITerm SI] getNet] eq "NULL"} { lappend bad_cells "[$inst getName] on no chain" }
  } else {
    if {![$inst isDoNotTouch]} { lappend bad_cells "[$inst getName] not dont_touch" }
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} continue
      if {[$iterm isInputSignal] && ![string match TIE* [driver_master [$iterm getNet]]]} {
        lappend bad_cells "[$inst getName]/[[$iterm getMTerm] getName] not tied"
      }
      if {[$iterm isOutputSignal] && $role ni {TIELO TIEHI} && [$iterm getNet] ne "NULL"} {
        lappend bad_cells "[$inst getName]/[[$iterm getMTerm] getName] not open"
      }
    }
  }
}
check "spare clusters" [expr {[dict size $clusters] > 0}] "[dict size $clusters] clusters"
if {![dict size $clusters]} {
  puts "spare_map: FAIL, no spare cell (spare_<cluster>_<type>) in the database"
  exit 1
}
check "spare cells built as planned" [expr {![llength $bad_cells]}] \
  "[expr {[llength $bad_cells] ? [lrange $bad_cells 0 4] : "LVT, gates dont_touch and tied, flops free, tied and chained"}]"

# Each cluster holds every type, and its cells sit together
set required {INV 2 NAND2 1 NOR2 1 AOI22 1 OAI22 1 XOR 1 BUF 1 {flop on clk} 2 TIE 1}
set short {}
set spread {}
set pclk_clusters {}
set centres {}
dict for {cluster cells} $clusters {
  set have {}
  set xs {}
  set ys {}
  foreach cell $cells {
    lassign $cell inst role
    dict incr have [string map {XNOR2 XOR XOR2 XOR TIELO TIE TIEHI TIE} $role]
    set box [$inst getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  foreach {type count} $required {
    if {![dict exists $have $type] || [dict get $have $type] < $count} { lappend short "$cluster $type" }
  }
  if {[dict exists $have "flop on pclk"]} {
    dict set pclk_clusters $cluster [dict get $have "flop on pclk"]
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$width > 12 * $dbu || $height > 6 * $dbu} { lappend spread "$cluster [um $width] x [um $height] um" }
  dict set centres $cluster [list [expr {([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2.0}] \
    [expr {([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2.0}]]
}
check "every type in every cluster" [expr {![llength $short]}] \
  [expr {[llength $short] ? "missing: [lrange $short 0 7]" : "2 INV, NAND2, NOR2, AOI22, OAI22, XOR2 or XNOR2, BUF, 2 clk flops, tie"}]
check "clusters kept together" [expr {![llength $spread]}] \
  [expr {[llength $spread] ? "spread over more than 12 x 6 um: [lrange $spread 0 3]" : "each within 12 x 6 um"}]

# Clusters near the APB unit carry two pclk flops, the one nearest the
# middle of the u_apb cells among them
set apb_x 0.0
set apb_y 0.0
set apb_cells 0
foreach inst [$block getInsts] {
  if {![string match u_apb/* [$inst getName]]} continue
  lassign [$inst getLocation] x y
  set apb_x [expr {$apb_x + $x}]
  set apb_y [expr {$apb_y + $y}]
  incr apb_cells
}
set nearest ""
if {$apb_cells} {
  set apb_x [expr {$apb_x / $apb_cells}]
  set apb_y [expr {$apb_y / $apb_cells}]
  dict for {cluster centre} $centres {
    lassign $centre x y
    set distance [expr {hypot($x - $apb_x, $y - $apb_y)}]
    if {$nearest eq "" || $distance < [lindex $nearest 1]} { set nearest [list $cluster $distance] }
  }
}
set pairs [expr {[dict size $pclk_clusters] > 0 && [lsort -unique [dict values $pclk_clusters]] eq {2}}]
check "pclk flops near the APB unit" [expr {$pairs && $nearest ne "" && [dict exists $pclk_clusters [lindex $nearest 0]]}] \
  "[dict size $pclk_clusters] clusters with 2 pclk flops ([dict keys $pclk_clusters]), nearest the APB unit [lindex $nearest 0]"

# Sample the rows on the grid and find the point furthest from a cluster centre
set core [$block getCoreArea]
set step [expr {round($grid_um * $dbu)}]
set samples 0
set worst {-1 0 0}
foreach row [$block getRows] {
  set box [$row getBBox]
  set first_y [expr {[$core yMin] + (([$box yMin] - [$core yMin] + $step - 1) / $step) * $step}]
  if {$first_y >= [$box yMax]} continue
  set first_x [expr {[$core xMin] + (([$box xMin] - [$core xMin] + $step - 1) / $step) * $step}]
  for {set x $first_x} {$x <= [$box xMax]} {incr x $step} {
    set gap 1e12
    foreach centre [dict values $centres] {
      lassign $centre cx cy
      set distance [expr {hypot($x - $cx, $first_y - $cy)}]
      if {$distance < $gap} { set gap $distance }
    }
    incr samples
    if {$gap > [lindex $worst 0]} { set worst [list $gap $x $first_y] }
  }
}
lassign $worst gap worst_x worst_y
check "every row point near a cluster" [expr {$samples > 0 && $gap <= $reach_um * $dbu}] \
  [format "%d points on a %.1f um grid, furthest %.1f um (at %.1f %.1f) against %.1f um" \
    $samples $grid_um [expr {$gap / $dbu}] [expr {$worst_x / $dbu}] [expr {$worst_y / $dbu}] $reach_um]

# Count by cell
set total 0
dict for {master count} [lsort -stride 2 $counts] {
  puts [format "      %-24s %4d" $master $count]
  incr total $count
}
puts [format "      %-24s %4d in %d clusters" total $total [dict size $clusters]]

# Draw the map: the spare cells highlighted and each cluster numbered, with the
# furthest row point marked
proc draw_map {} {
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  select -type Inst -name {spare_*} -highlight 0
  dict for {cluster centre} $::centres {
    lassign $centre x y
    add_label -position [list [expr {$x / $::dbu}] [expr {$y / $::dbu + 1.5}]] -anchor center -color yellow -size 14 $cluster
  }
  add_label -position [list [expr {$::worst_x / $::dbu}] [expr {$::worst_y / $::dbu}]] -anchor center -color red -size 14 "+"
  set die [$::block getDieArea]
  save_image -area [list 0 0 [expr {[$die xMax] / $::dbu}] [expr {[$die yMax] / $::dbu}]] -resolution 0.2 $::env(SPARE_PNG)
  gui::hide
}
if {[info exists ::env(SPARE_PNG)] && $::env(SPARE_PNG) ne ""} {
  file delete $::env(SPARE_PNG)
  gui::show draw_map false
  check "spare map picture" [file exists $::env(SPARE_PNG)] $::env(SPARE_PNG)
}

if {$failures} {
  puts "spare_map: FAIL, $failures checks missed"
  exit 1
}
puts "spare_map: PASS"
