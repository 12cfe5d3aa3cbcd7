# Power split of the routed block

proc finish {verdict {reason ""}} {
  if {$reason ne ""} { puts "power_split: $reason" }
  puts "power_split: $verdict"
  exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  if {$default ne ""} { return $default }
  finish FAIL "$name is not set"
}

proc input_file {name} {
  set path [setting $name]
  if {![file exists $path]} { finish FAIL "missing $name file $path" }
  return $path
}

# Check the inputs
set odb [input_file POWER_ODB]
set spef [input_file POWER_SPEF]
set vcd [input_file POWER_VCD]
set sdc [input_file POWER_SDC]
set scope [setting POWER_SCOPE iqc_tb/dut]
set min_annotated [setting POWER_MIN_ANNOTATED 95]
set libraries [file join [setting FLOW_HOME] platforms/asap7/lib/NLDM]
puts "power_split: database $odb"
puts "power_split: parasitics $spef"
puts "power_split: activity $vcd, scope $scope"

# Read the Liberty of every flavour at TT and SS. The SRAMs have a typical
# Liberty only, so their power is the same at both corners.
define_corners tt ss
suppress_message STA 1111
suppress_message STA 1212
suppress_message STA 1140
foreach {corner tag} {tt TT ss SS} {
  set files {}
  foreach flavour {LVT RVT SLVT} {
    foreach {group version} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      lappend files $libraries/asap7sc7p5t_${group}_${flavour}_${tag}_nldm_$version.lib.gz
    }
    lappend files $libraries/asap7sc7p5t_SEQ_${flavour}_${tag}_nldm_220123.lib
  }
  foreach macro {fakeram_256x64 fakeram7_256x32 fakeram7_64x256 fakeram7_128x64} {
    lappend files $libraries/$macro.lib
  }
  foreach file $files {
    if {![file exists $file]} { finish FAIL "missing Liberty $file" }
    read_liberty -corner $corner $file
  }
}

# Read the block, its constraints and its parasitics
if {[catch { read_db $odb } message]} { finish FAIL "cannot read $odb: $message" }
set ::clock_tree_built 1
if {[catch { read_sdc $sdc } message]} { finish FAIL "cannot read $sdc: $message" }
set_propagated_clock [all_clocks]
foreach corner {tt ss} {
  if {[catch { read_spef -corner $corner $spef } message]} { finish FAIL "cannot read $spef: $message" }
}

# Annotate the workload activity and measure the share of pins that it covers
if {[catch { read_vcd -scope $scope $vcd } message]} { finish FAIL "cannot read $vcd: $message" }
tee -quiet -variable annotation { report_activity_annotation }
set origins {}
foreach line [split $annotation "\n"] {
  if {[string trim $line] eq ""} continue
  if {![regexp {^\s*(\S+)\s+(\d+)\s*$} $line -> origin count]} {
    puts $annotation
    finish FAIL "unparsed line '$line' in the activity report"
  }
  dict set origins $origin $count
}
set annotated [expr {[dict exists $origins vcd] ? [dict get $origins vcd] : 0}]
set total [tcl::mathop::+ 0 {*}[dict values $origins]]
if {$total == 0} { finish FAIL "the activity report counts no pin" }
set share [expr {100.0 * $annotated / $total}]
puts [format "power_split: %d of %d pins annotated from the VCD (%.1f%%)" $annotated $total $share]
if {$share < $min_annotated} {
  finish FAIL [format "only %.1f%% of pins annotated, under %s%%, so the VCD does not match this netlist or scope" $share $min_annotated]
}

# Sum each group's power at each corner
set macros {}
set cells {}
foreach inst [get_cells *] {
  if {[[[sta::sta_to_db_inst $inst] getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}
if {![llength $macros] || ![llength $cells]} { finish FAIL "[llength $cells] standard cells and [llength $macros] macros in $odb" }
set power {}
foreach corner {tt ss} {
  set scene [sta::find_scene $corner]
  foreach {group members} [list cells $cells macros $macros] {
    set sums {0.0 0.0 0.0}
    foreach inst $members {
      lassign [sta::instance_power $inst $scene] internal switching leakage
      set sums [list [expr {[lindex $sums 0] + $internal}] [expr {[lindex $sums 1] + $switching}] \
        [expr {[lindex $sums 2] + $leakage}]]
    }
    dict set power $corner $group $sums
  }
}

# Report the table in mW
puts [format "power_split: %-6s %-13s %10s %10s %10s %10s" corner group internal switching leakage total]
foreach {corner tag} {tt TT ss SS} {
  set corner_total 0.0
  foreach {group label} {cells "std cells" macros "macros *"} {
    lassign [dict get $power $corner $group] internal switching leakage
    set sum [expr {$internal + $switching + $leakage}]
    set corner_total [expr {$corner_total + $sum}]
    puts [format "power_split: %-6s %-13s %10.3f %10.3f %10.4f %10.3f" $tag $label \
      [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}] [expr {$sum * 1e3}]]
  }
  puts [format "power_split: %-6s %-13s %10s %10s %10s %10.3f" $tag total "" "" "" [expr {$corner_total * 1e3}]]
}
puts "power_split: * typical SRAM Liberty at both corners"
finish PASS [format "%d standard-cell instances, fill and taps included, and %d macros, %.1f%% of pins annotated" \
  [llength $cells] [llength $macros] $share]
