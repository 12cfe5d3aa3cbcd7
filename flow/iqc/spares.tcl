# Spare cell clusters

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Aim the clusters at 18 um, so that the legalized cells still reach every
# point of the rows within the 20 um that the spare map checks
set reach [expr {18.0 * $dbu}]
set sample_step [expr {round(1.0 * $dbu)}]

# Sample the standard-cell rows on a grid from the core's corner. The rows
# leave out the macros and their halos.
set core [$block getCoreArea]
set samples {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [expr {[$core yMin] + (([$box yMin] - [$core yMin] + $sample_step - 1) / $sample_step) * $sample_step}]
  if {$y >= [$box yMax]} continue
  set x [expr {[$core xMin] + (([$box xMin] - [$core xMin] + $sample_step - 1) / $sample_step) * $sample_step}]
  for {} {$x <= [$box xMax]} {incr x $sample_step} {
    lappend samples [list $x $y]
  }
}
if {![llength $samples]} { error "Spares: no rows to sample" }

proc nearest_sample {samples x y} {
  set best ""
  foreach point $samples {
    lassign $point px py
    set distance [expr {hypot($px - $x, $py - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $px $py] }
  }
  return $best
}

# Start from a lattice over the core whose cells have half-diagonals under the
# reach, each point moved to the nearest sample
set pitch [expr {$reach * sqrt(2.0)}]
set columns [expr {int(ceil([$core dx] / $pitch))}]
set lines [expr {int(ceil([$core dy] / $pitch))}]
set pitch_x [expr {double([$core dx]) / $columns}]
set pitch_y [expr {double([$core dy]) / $lines}]
set centres {}
for {set j 0} {$j < $lines} {incr j} {
  for {set i 0} {$i < $columns} {incr i} {
    set x [expr {[$core xMin] + ($i + 0.5) * $pitch_x}]
    set y [expr {[$core yMin] + ($j + 0.5) * $pitch_y}]
    lassign [nearest_sample $samples $x $y] distance px py
    if {$distance <= 0.5 * min($pitch_x, $pitch_y)} { lappend centres [list $px $py] }
  }
}

# Add a cluster at the furthest sample until every sample is within reach.
# A lattice point with no row within half a pitch was dropped above, and a
# row edge that it leaves uncovered is filled here.
set gaps [lmap point $samples { expr {1e12} }]
proc cover {samples gaps centre} {
  lassign $centre cx cy
  set index 0
  foreach point $samples {
    lassign $point px py
    set distance [expr {hypot($px - $cx, $py - $cy)}]
    if {$distance < [lindex $gaps $index]} { lset gaps $index $distance }
    incr index
  }
  return $gaps
}
foreach centre $centres { set gaps [cover $samples $gaps $centre] }
while {1} {
  set worst [tcl::mathfunc::max {*}$gaps]
  if {$worst <= $reach} break
  set centre [lindex $samples [lsearch -exact -real $gaps $worst]]
  lappend centres $centre
  set gaps [cover $samples $gaps $centre]
}
puts [format "Spares: %d clusters, furthest row point %.1f um from one" [llength $centres] [expr {$worst / $dbu}]]

# A cluster near the APB unit, where u_apb cells are a quarter or more of the
# cells within its reach, also carries pclk flops
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE"} continue
  lassign [$inst getLocation] x y
  lappend cells [list $x $y [string match u_apb/* [$inst getName]]]
}
proc apb_share {cells reach cx cy} {
  set near 0
  set apb 0
  foreach cell $cells {
    lassign $cell x y in_apb
    if {hypot($x - $cx, $y - $cy) > $reach} continue
    incr near
    incr apb $in_apb
  }
  return [expr {$near ? double($apb) / $near : 0.0}]
}

# Nets that the spare flops join
set clock_nets [dict create clk [[$block findBTerm clk] getNet] pclk [[$block findBTerm pclk] getNet]]
dict for {port net} $clock_nets {
  if {$net eq "NULL"} { error "Spares: no net on $port" }
}
set scan_flops [lmap inst [$block getInsts] { expr {[string match SDFH* [[$inst getMaster] getName]] ? $inst : [continue]} }]
proc nearest_scan_enable {flops cx cy} {
  set best ""
  foreach flop $flops {
    lassign [$flop getLocation] x y
    set distance [expr {abs($x - $cx) + abs($y - $cy)}]
    if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance [[$flop findITerm SE] getNet]] }
  }
  return [lindex $best 1]
}

# Cells of a cluster: the gates on the lower row, the flops on the row above
set gates {
  inv0 INVx1 inv1 INVx2 nand2 NAND2x1 nor2 NOR2x1 aoi22 AOI22x1
  oai22 OAI22x1 xor2 XOR2x1 xnor2 XNOR2x1 buf BUFx8
}
set site [[lindex [$block getRows] 0] getSite]
set row_height [$site getHeight]
set site_width [$site getWidth]
set created [dict create]
set pclk_clusters 0

set number 0
foreach centre $centres {
  lassign $centre cx cy
  set prefix [format "spare_%02d" $number]
  set flops [list flop0 clk flop1 clk]
  if {[apb_share $cells $reach $cx $cy] >= 0.25} {
    lappend flops pflop0 pclk pflop1 pclk
    incr pclk_clusters
  }

  # Tie every input low from the cluster's own tie cell
  set tie_net [odb::dbNet_create $block ${prefix}_tie]
  set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_L] ${prefix}_tielo]
  [$tie findITerm L] connect $tie_net
  set row_cells [list $tie]

  foreach {type cell} $gates {
    set inst [odb::dbInst_create $block [$db findMaster ${cell}_ASAP7_75t_L] ${prefix}_$type]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} { $iterm connect $tie_net }
    }
    lappend row_cells $inst
  }

  # Keep the gates and their tie from optimization. The flops stay free, as
  # the clock tree builder stops on a dont_touch sink.
  foreach inst $row_cells {
    $inst setDoNotTouch 1
    dict incr created [[$inst getMaster] getName]
  }

  # Scan flops with D tied, on their clock and the local scan enable; the
  # chains are stitched through them next
  set scan_enable [nearest_scan_enable $scan_flops $cx $cy]
  set flop_cells {}
  foreach {type clock} $flops {
    set inst [odb::dbInst_create $block [$db findMaster SDFHx1_ASAP7_75t_L] ${prefix}_$type]
    [$inst findITerm CLK] connect [dict get $clock_nets $clock]
    [$inst findITerm D] connect $tie_net
    [$inst findITerm SE] connect $scan_enable
    lappend flop_cells $inst
    dict incr created "[[$inst getMaster] getName] on $clock"
  }
  $tie_net setDoNotTouch 1

  # Line the cells up around the centre on site boundaries; detailed
  # placement legalizes them
  set y [expr {[$core yMin] + ($cy - [$core yMin]) / $row_height * $row_height}]
  foreach group [list $row_cells $flop_cells] offset {0 1} {
    set width 0
    foreach inst $group { incr width [[$inst getMaster] getWidth] }
    set x [expr {max([$core xMin], min([$core xMax] - $width, $cx - $width / 2))}]
    set x [expr {[$core xMin] + ($x - [$core xMin]) / $site_width * $site_width}]
    set row_y [expr {min($y + $offset * $row_height, [$core yMax] - $row_height)}]
    foreach inst $group {
      $inst setLocation $x $row_y
      $inst setPlacementStatus PLACED
      incr x [[$inst getMaster] getWidth]
    }
  }
  incr number
}

# Report the count by cell
dict for {cell count} $created {
  puts [format "Spares: %4d %s" $count $cell]
}
puts "Spares: $pclk_clusters clusters near the APB unit carry pclk flops"
