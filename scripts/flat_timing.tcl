# Flat timing of the pair

set script [file normalize [info script]]
set corners {slow SS fast FF}

# Take the corners that FLAT_TIMING_CORNERS names, or all
if {[info exists ::env(FLAT_TIMING_CORNERS)] && $::env(FLAT_TIMING_CORNERS) ne ""} {
  set corners [dict filter $corners script {corner tag} { expr {$corner in $::env(FLAT_TIMING_CORNERS)} }]
}

proc finish {prefix verdict {reason ""}} {
  if {$reason ne ""} { puts "flat_timing: ${prefix}$reason" }
  puts "flat_timing: ${prefix}$verdict"
  exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

# Find a corner's parasitics: CORNER.spef in a folder, or one file for every corner
proc corner_spef {path tag} {
  if {[file isdirectory $path]} { return [file join $path $tag.spef] }
  return $path
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { finish "" FAIL "$name is not set" }
  return $::env($name)
}

proc optional {name} {
  return [expr {[info exists ::env($name)] ? $::env($name) : ""}]
}

# Run each corner and mode in a session of its own, three at a time
if {![info exists ::env(FLAT_TIMING_CORNER)]} {
  set work [setting FLAT_TIMING_WORK]
  file mkdir $work
  foreach name {FLAT_TIMING_BLOCK_NETLIST FLAT_TIMING_PAIR_NETLIST} {
    if {![file exists [setting $name]]} { finish "" FAIL "missing netlist [setting $name]" }
    puts "flat_timing: [string tolower [lindex [split $name _] 2]] netlist [setting $name]"
  }
  set flat [optional FLAT_TIMING_SPEF]
  if {$flat eq ""} {
    foreach name {FLAT_TIMING_BLOCK_SPEF FLAT_TIMING_PAIR_SPEF} {
      set level [string tolower [lindex [split $name _] 2]]
      if {[optional $name] eq ""} {
        puts "flat_timing: no $level parasitics given"
        continue
      }
      foreach {corner tag} $corners {
        set spef [corner_spef [optional $name] $tag]
        if {![file exists $spef]} { finish "" FAIL "missing $level parasitics $spef" }
        puts "flat_timing: $level parasitics at $corner: $spef"
      }
    }
  }
  if {![dict size $corners]} { finish "" FAIL "no corner among $::env(FLAT_TIMING_CORNERS)" }

  # Merge the block's and the pair's parasitics into one flat SPEF a corner, all
  # corners at once. OpenSTA does not join a net's parasitics across the
  # instance edges, so reading them apart would leave those nets in part.
  if {$flat eq "" && [optional FLAT_TIMING_BLOCK_SPEF] ne "" && [optional FLAT_TIMING_PAIR_SPEF] ne ""} {
    set flat [file join $work flat_spef]
    file mkdir $flat
    set merges {}
    foreach {corner tag} $corners {
      set output [file join $flat $tag.spef]
      set log [file join $flat $tag.log]
      file delete $output
      set command [list python3 [file join [file dirname $script] merge_spef.py] \
        --top [corner_spef $::env(FLAT_TIMING_PAIR_SPEF) $tag] --output $output]
      foreach instance {u_upper u_lower} {
        lappend command --instance $instance=[corner_spef $::env(FLAT_TIMING_BLOCK_SPEF) $tag]
      }
      puts "flat_timing: merging the parasitics at $corner (log $log)"
      lappend merges [list $corner $log [open "|$command >& $log" w]]
    }
    foreach merge $merges {
      lassign $merge corner log channel
      set failed [catch { close $channel }]
      set handle [open $log]
      while {[gets $handle line] >= 0} {
        if {[regexp {^merge_spef: (nets|warning|error)} $line]} { puts "flat_timing: $corner [string range $line 12 end]" }
      }
      close $handle
      if {$failed} { finish "" FAIL "cannot merge the parasitics at $corner, see $log" }
    }
    set ::env(FLAT_TIMING_SPEF) $flat
  }
  if {$flat ne ""} {
    foreach {corner tag} $corners {
      set spef [corner_spef $flat $tag]
      if {![file exists $spef]} { finish "" FAIL "missing flat parasitics $spef" }
      puts "flat_timing: flat parasitics at $corner: $spef"
    }
  }

  set runs {}
  foreach {corner tag} $corners {
    foreach {mode sdc} [setting FLAT_TIMING_MODES] { lappend runs [list $corner $mode] }
  }
  set failed {}
  for {set first 0} {$first < [llength $runs]} {incr first 3} {
    set batch {}
    foreach run [lrange $runs $first [expr {$first + 2}]] {
      lassign $run corner mode
      set ::env(FLAT_TIMING_CORNER) $corner
      set ::env(FLAT_TIMING_MODE) $mode
      set log [file join $work $corner.$mode.log]
      puts "flat_timing: $corner $mode started (log $log)"
      lappend batch [list $corner $mode $log [open "|sta -no_init -no_splash -threads 1 -exit $script >& $log" w]]
    }
    foreach job $batch {
      lassign $job corner mode log channel
      catch { close $channel }
      set verdict ""
      set handle [open $log]
      while {[gets $handle line] >= 0} {
        if {![string match "flat_timing: *" $line]} continue
        puts $line
        regexp {^flat_timing: \S+ \S+: (PASS|FAIL)$} $line -> verdict
      }
      close $handle
      if {$verdict ne "PASS"} {
        if {$verdict eq ""} { puts "flat_timing: $corner $mode: ended without a verdict, see $log" }
        lappend failed "$corner $mode"
      }
    }
  }
  if {[llength $failed]} { finish "" FAIL "failed at [join $failed {, }]" }
  finish "" PASS "no negative slack, chained paths from u_upper to u_lower timed"
}

# One corner and mode from here on
set corner $::env(FLAT_TIMING_CORNER)
set mode $::env(FLAT_TIMING_MODE)
set tag [dict get $corners $corner]
set prefix "$corner $mode: "
proc note {text} { puts "flat_timing: ${::prefix}$text" }
proc stop {reason} { finish $::prefix FAIL $reason }

# Read the Liberty of every flavour at this corner, with run-time copies of the
# sequential cells whose clock gates have an unconditional clock arc
set libraries [file join $::env(FLOW_HOME) platforms/asap7/lib/NLDM]
set copies [setting CHECKS_LIBERTY]
catch { suppress_msg 1111 1140 1212 }
foreach flavour {LVT RVT SLVT} {
  set files {}
  foreach {group version} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    lappend files $libraries/asap7sc7p5t_${group}_${flavour}_${tag}_nldm_$version.lib.gz
  }
  lappend files $copies/asap7sc7p5t_SEQ_${flavour}_${tag}_nldm_220123.lib
  foreach file $files {
    if {![file exists $file]} { stop "missing Liberty $file" }
    read_liberty $file
  }
}
foreach macro {fakeram_256x64 fakeram7_256x32 fakeram7_64x256 fakeram7_128x64} {
  read_liberty $libraries/$macro.lib
}

# Link both instances as the block's netlist under the pair's own, never as its Liberty view
if {[catch {
  read_verilog [setting FLAT_TIMING_BLOCK_NETLIST]
  read_verilog [setting FLAT_TIMING_PAIR_NETLIST]
  link_design iqc_pair
} message]} { stop "cannot link iqc_pair: $message" }
foreach instance {u_upper u_lower} {
  set found [get_cells -quiet $instance]
  if {![llength $found] || [get_property $found ref_name] ne "iqc"} { stop "no instance $instance of iqc" }
}

# Read the flat parasitics, or else those of each instance and of the pair's own nets
set block_spef [optional FLAT_TIMING_BLOCK_SPEF]
set pair_spef [optional FLAT_TIMING_PAIR_SPEF]
set flat_spef [optional FLAT_TIMING_SPEF]
if {$flat_spef ne ""} {
  if {[catch { read_spef [corner_spef $flat_spef $tag] } message]} { stop "cannot read the flat parasitics: $message" }
} else {
  if {$block_spef ne ""} {
    foreach instance {u_upper u_lower} {
      if {[catch { read_spef -path $instance [corner_spef $block_spef $tag] } message]} { stop "cannot read the block's parasitics: $message" }
    }
  }
  if {$pair_spef ne ""} {
    if {[catch { read_spef [corner_spef $pair_spef $tag] } message]} { stop "cannot read the pair's parasitics: $message" }
  }
}

# Read this mode's constraints. The pair's own registers are none, so its SDC
# counts port budgets from the clock ports: at_mean_arrival must not find the
# instances' registers here, and the trees are propagated only afterwards.
set sdcs [dict get [setting FLAT_TIMING_MODES] $mode]
set ::clock_tree_built 0
foreach sdc $sdcs {
  if {![file exists $sdc]} { stop "missing constraints $sdc" }
  if {[catch { read_sdc $sdc } message]} { stop "cannot read $sdc: $message" }
}
set_propagated_clock [all_clocks]
note "[join [lmap sdc $sdcs { file tail $sdc }] {, }], [llength [get_cells -hierarchical *]] cells"

set failures {}

# Count the drivers without parasitics, inside the instances and at the pair
# level. A driver with no load (a tree's dummy load) needs none.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation]} { stop "unreadable parasitic annotation report" }
set inside 0
set outside 0
set partial 0
set section ""
foreach line [split $annotation \n] {
  if {[regexp {^Found \d+ (.*)$} $line -> section]} continue
  if {![regexp {^ (\S+)$} $line -> name]} continue
  if {[string match "partially*" $section]} {
    incr partial
    continue
  }
  set pin [get_pins -quiet $name]
  if {[llength $pin]} {
    set net [$pin net]
    if {$net eq "NULL" || [llength [get_pins -quiet -of_objects $net]] < 2} continue
  }
  if {[regexp {^u_(upper|lower)/} $name]} { incr inside } else { incr outside }
}
note "drivers without parasitics: $inside inside the instances, $outside at the pair level; $partial across the instance edges in part"
if {($block_spef ne "" || $flat_spef ne "") && $inside} { lappend failures "$inside drivers in the instances without parasitics" }
if {($pair_spef ne "" || $flat_spef ne "") && $outside + $partial} { lappend failures "[expr {$outside + $partial}] drivers at the pair level without full parasitics" }

# Find the worst path of a search, as "slack start end", or empty where none is constrained
proc worst {args} {
  set ends [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  set found ""
  foreach end $ends {
    set slack [get_property $end slack]
    if {![string is double -strict $slack] || abs($slack) > 1e6} continue
    if {$found eq "" || $slack < [lindex $found 0]} {
      set found [list $slack [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    }
  }
  return $found
}

# Report the worst setup and hold overall, and through the chained buses into u_lower
set chained [get_pins -quiet {u_lower/north_*}]
if {![llength $chained]} { stop "no pin u_lower/north_*" }
set scan_chained [get_pins -quiet {u_lower/scan_in*}]
foreach {side kind} {max setup min hold} {
  set overall [worst -path_delay $side]
  if {$overall eq ""} {
    lappend failures "no $kind path"
    note "$kind: no constrained path"
    continue
  }
  lassign $overall slack start end
  set violations [llength [find_timing_paths -path_delay $side -slack_max -0.001 -group_path_count 100000 -endpoint_path_count 1]]
  note [format "%-5s worst %8.1f ps, %d endpoints negative, from %s to %s" $kind $slack $violations $start $end]
  if {$slack < 0} { lappend failures [format "%s slack %.1f ps" $kind $slack] }

  set through [worst -path_delay $side -through $chained]
  if {$through eq ""} {
    lappend failures "no $kind path through u_lower/north_*"
    note "$kind: no path from u_upper through the chained buses"
  } else {
    lassign $through slack start end
    note [format "%-5s chained %6.1f ps, from %s to %s" $kind $slack $start $end]
    if {$slack < 0} { lappend failures [format "chained %s slack %.1f ps" $kind $slack] }
  }
  if {[llength $scan_chained]} {
    set through [worst -path_delay $side -through $scan_chained]
    if {$through ne ""} {
      lassign $through slack start end
      note [format "%-5s scan chained %6.1f ps, from %s to %s" $kind $slack $start $end]
    }
  }
}

# Keep the worst paths in the log
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded
report_checks -path_delay max -through $chained -format full_clock_expanded
report_checks -path_delay min -through $chained -format full_clock_expanded

if {[llength $failures]} { stop [join $failures {; }] }
finish $prefix PASS
