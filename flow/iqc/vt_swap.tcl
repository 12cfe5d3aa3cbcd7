# Threshold voltage swap by slack

set vt_start [clock milliseconds]
set block [ord::get_db_block]
set db [ord::get_db]

proc vt_log {message} {
  puts "VT swap: $message"
  flush stdout
}

proc vt_elapsed {} {
  return [format "%.0f s" [expr {([clock milliseconds] - $::vt_start) / 1000.0}]]
}

# Count the standard cells by flavour
proc vt_counts {label} {
  set counts [dict create L 0 R 0 SL 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
    set name [$master getName]
    if {[string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} continue
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} { dict incr counts $flavour }
  }
  set total [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
  vt_log [format "%-6s SLVT %6d (%5.2f%%), LVT %6d (%5.2f%%), RVT %6d (%5.2f%%) of %d cells" $label \
    [dict get $counts SL] [expr {100.0 * [dict get $counts SL] / $total}] \
    [dict get $counts L] [expr {100.0 * [dict get $counts L] / $total}] \
    [dict get $counts R] [expr {100.0 * [dict get $counts R] / $total}] $total]
}

# Report setup at slow, hold at fast and the standard-cell leakage at slow
proc vt_state {label} {
  set leakage 0.0
  set scene [sta::find_scene slow]
  foreach inst [get_cells *] {
    if {[[[sta::sta_to_db_inst $inst] getMaster] isBlock]} continue
    set leakage [expr {$leakage + [lindex [sta::instance_power $inst $scene] 2]}]
  }
  vt_log [format "%-6s setup WNS %.1f ps at slow, hold WNS %.1f ps at fast, %d slew misses, leakage %.3f mW at slow" \
    $label [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner fast] \
    [sta::max_slew_violation_count] [expr {$leakage * 1e3}]]
}

vt_counts before
vt_state before
set setup_before [sta::worst_slack -max -corner slow]
set hold_before [sta::worst_slack -min -corner fast]
set slew_before [sta::max_slew_violation_count]

# Keep 8 ps of setup slack at slow by default. The target is 5 ps at sign-off,
# whose extraction and timing of this database agree with the flow's to 0.1 ps
# because the swap keeps every wire, and 3 ps are held in reserve for the
# differences between the flow constraints and those of each mode. A floor
# above the starting slack is lowered to it, so that no path ends worse.
set vt_floor [expr {[info exists ::env(VT_SWAP_FLOOR)] ? double($::env(VT_SWAP_FLOOR)) : 8.0}]
if {$setup_before < $vt_floor} {
  vt_log [format "setup WNS %.1f ps is below the floor of %.1f ps, the floor is lowered to it" $setup_before $vt_floor]
  set vt_floor $setup_before
}
vt_log [format "floor %.1f ps of setup slack at slow" $vt_floor]

# Describe a master's outline, pin shapes and routing obstructions. The
# threshold implant shapes (LVTN, RVTP and so on) differ by design and are left out.
proc footprint {master} {
  set pins {}
  foreach mterm [$master getMTerms] {
    set boxes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    lappend pins [list [$mterm getName] [$mterm getSigType] [$mterm getIoType] [lsort $boxes]]
  }
  set obstructions {}
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getType] ni {ROUTING CUT}} continue
    lappend obstructions [list [expr {$layer eq "NULL" ? "" : [$layer getName]}] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return [list [$master getWidth] [$master getHeight] [[$master getSite] getName] [lsort $pins] [lsort $obstructions]]
}

# Pair each master with its next higher flavour where the footprints match
set next_flavour {SL L L R}
set higher {}
set pairs 0
set mismatched {}
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    if {![regexp {^(.*)_ASAP7_75t_(SL|L)$} $name -> base flavour]} continue
    set twin [$db findMaster ${base}_ASAP7_75t_[dict get $next_flavour $flavour]]
    if {$twin eq "NULL"} continue
    if {[footprint $master] ne [footprint $twin]} {
      lappend mismatched $name
      continue
    }
    dict set higher $name [$twin getName]
    incr pairs
  }
}
vt_log "$pairs masters have a higher flavour of the same footprint, [llength $mismatched] do not[expr {[llength $mismatched] ? ": [lrange $mismatched 0 9]" : ""}]"

# Leave out the clock network and the registers. A flop's clock pin capacitance
# differs between flavours (SDFHx1 0.476, 0.462 and 0.448 fF at SS for SLVT,
# LVT and RVT), so swapping one would move the tree's insertion and skew, and
# the mean arrival on which the port budgets of the constraints rest.
set cells {}
foreach cell [get_cells *] { dict set cells [get_full_name $cell] [sta::sta_to_db_inst $cell] }
set kept {}
foreach pin [all_registers -clock_pins] { dict set kept [get_full_name [get_cells -of_objects $pin]] register }
dict for {name inst} $cells {
  if {[dict exists $kept $name]} continue
  if {[string match ICG* [[$inst getMaster] getName]]} {
    dict set kept $name clock
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      dict set kept $name clock
      break
    }
  }
}
foreach pin [get_pins -of_objects [get_nets -of_objects [all_registers -clock_pins]] -filter "direction == output"] {
  set name [get_full_name [get_cells -of_objects $pin]]
  if {![dict exists $kept $name]} { dict set kept $name clock }
}

# Leave out the reset trees as well. The resets carry no port budget: the
# block bounds them to one clk period from its pins, and a level above bounds
# them from its own ports, with its port path in front. In the first 1.1
# build the swap slowed the presetn tree by about 265 ps to 8 ps within the
# block's bound, and the pair missed it by 32 ps.
set resets {}
set nets [lmap port {rst_n presetn} { [$block findBTerm $port] getNet }]
while {[llength $nets]} {
  set next {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [[$inst getMaster] isSequential] || [dict exists $resets $inst]} continue
      dict set resets $inst 1
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
      }
    }
  }
  set nets $next
}
set kept_clock [llength [lsearch -all [dict values $kept] clock]]
vt_log "[expr {[dict size $kept] - $kept_clock}] registers, $kept_clock clock network cells and [dict size $resets] reset tree cells are kept"

# Collect the candidates with their output pins
set outputs {}
foreach pin [get_pins -of_objects [get_cells *] -filter "direction == output"] {
  set full [get_full_name $pin]
  dict lappend outputs [string range $full 0 [expr {[string last / $full] - 1}]] $pin
}
set candidates {}
dict for {name inst} $cells {
  if {![dict exists $higher [[$inst getMaster] getName]]} continue
  if {[dict exists $kept $name] || [dict exists $resets $inst] || [$inst isDoNotTouch] || ![dict exists $outputs $name]} continue
  dict set candidates $name [list $inst [dict get $outputs $name]]
}
vt_log "[dict size $candidates] candidate cells"

# Worst setup slack through a cell, taken at its outputs
proc cell_slack {outputs} {
  set slack 1e30
  foreach pin $outputs {
    set pin_slack [get_property $pin slack_max]
    if {$pin_slack ne "" && $pin_slack < $slack} { set slack $pin_slack }
  }
  return $slack
}

# Pins of the paths that end below the floor
proc failing_pins {floor} {
  set pins {}
  foreach path_end [find_timing_paths -path_delay max -slack_max $floor -group_path_count 2000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint] {
    lappend pins {*}[[$path_end path] pins]
  }
  return $pins
}

# Neighbours of those paths: the other loads of their nets, and the drivers of
# their cells' other inputs. OpenSTA keeps one slew per pin, the worst over
# every arc into it, so a slower driver on a side input slows the path as well.
proc neighbour_cells {pins} {
  set names {}
  foreach pin $pins {
    if {[get_property $pin direction] eq "output"} {
      foreach load [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
        dict set names [instance_name $load] 1
      }
    } elseif {![get_property $pin is_port]} {
      foreach input [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == input"] {
        foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $input] -filter "direction == output"] {
          dict set names [instance_name $driver] 1
        }
      }
    }
  }
  return [dict keys $names]
}

# Cells that drive or present a pin over its slew limit
proc slew_cells {} {
  set names {}
  tee -quiet -variable report { report_check_types -max_slew -violators }
  foreach line [split $report "\n"] {
    if {![regexp {^\s*(\S+)\s.*\(VIOLATED\)} $line -> pin_name]} continue
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} continue
    dict set names [instance_name $pin] 1
    foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      dict set names [instance_name $driver] 1
    }
  }
  return [dict keys $names]
}

proc instance_name {pin} {
  set full [get_full_name $pin]
  return [string range $full 0 [expr {[string last / $full] - 1}]]
}

# Swap in passes of falling slack margin above the floor, SLVT to LVT first
# because it saves the most leakage per picosecond. A cell reverted once is not
# tried again at that step.
set blocked {}
set swapped 0
set reverted 0
foreach {step margins} {SL {200 100 60 40 25 15} L {200 100 60 40 25 15}} {
  foreach margin $margins {
    set batch {}
    foreach name [dict keys $candidates] {
      lassign [dict get $candidates $name] inst outputs
      set master [$inst getMaster]
      set master_name [$master getName]
      if {![string match *_$step $master_name] || [dict exists $blocked $name/$step]} continue
      if {![dict exists $higher $master_name]} continue
      if {[cell_slack $outputs] < $vt_floor + $margin} continue
      dict set batch $name $master
    }
    if {![dict size $batch]} continue

    # Swap the batch
    dict for {name master} $batch {
      set inst [lindex [dict get $candidates $name] 0]
      $inst swapMaster [$db findMaster [dict get $higher [$master getName]]]
    }

    # Revert the batch's cells on every path that fell below the floor, until none does
    set rounds 0
    set batch_reverted 0
    while {[sta::worst_slack -max -corner slow] < $vt_floor || [sta::max_slew_violation_count] > $slew_before} {
      incr rounds
      set culprits {}
      if {[sta::worst_slack -max -corner slow] < $vt_floor} {
        set pins [failing_pins $vt_floor]
        set culprits [lmap pin $pins { expr {[dict exists $batch [instance_name $pin]] ? [instance_name $pin] : [continue]} }]
        if {![llength $culprits]} {
          set culprits [lmap name [neighbour_cells $pins] { expr {[dict exists $batch $name] ? $name : [continue]} }]
        }
      }
      if {[sta::max_slew_violation_count] > $slew_before} {
        lappend culprits {*}[lmap name [slew_cells] { expr {[dict exists $batch $name] ? $name : [continue]} }]
      }
      if {![llength $culprits]} {
        vt_log [format "no batch cell explains setup WNS %.1f ps and %d slew misses, the whole batch is reverted" \
          [sta::worst_slack -max -corner slow] [sta::max_slew_violation_count]]
        set culprits [dict keys $batch]
      }
      foreach name [lsort -unique $culprits] {
        set inst [lindex [dict get $candidates $name] 0]
        $inst swapMaster [dict get $batch $name]
        dict set blocked $name/$step 1
        dict unset batch $name
        incr batch_reverted
      }
    }
    incr swapped [dict size $batch]
    incr reverted $batch_reverted
    vt_log [format "%s step, margin %3d ps: %5d swapped, %4d reverted in %d rounds, setup WNS %.1f ps, %s" \
      [expr {$step eq "SL" ? "SLVT to LVT" : "LVT to RVT"}] $margin [dict size $batch] $batch_reverted $rounds \
      [sta::worst_slack -max -corner slow] [vt_elapsed]]
  }
}

# Check hold at fast and setup at slow. A slower data cell lengthens its own
# paths, but a higher threshold also changes a cell's input capacitance and so
# its driver's delay on other paths: in run 14 hold WNS at fast fell from 9.2
# to 9.1 ps. The swap stops if hold falls by more than 1 ps or below zero.
set hold_after [sta::worst_slack -min -corner fast]
vt_log [format "hold WNS at fast %.2f ps before the swap, %.2f ps after" $hold_before $hold_after]
if {$hold_after < $hold_before - 1.0 || $hold_after < 0.0} {
  error [format "VT swap: hold WNS fell from %.2f to %.2f ps at fast" $hold_before $hold_after]
}
if {[sta::worst_slack -max -corner slow] < $vt_floor} {
  error [format "VT swap: setup WNS %.1f ps is below the floor" [sta::worst_slack -max -corner slow]]
}

vt_counts after
vt_state after
vt_log "$swapped swaps kept, $reverted reverted, in [vt_elapsed]"

# Save the swapped block for the final report and GDS
write_db $::env(RESULTS_DIR)/6_1_fill.odb
