# Liberty views against flat timing

# The specification's tolerance, in ps
set tolerance 10.0

# Compare at the specification's load of 5 fF, at the low end of the seam of
# iqc_pair and at 20 fF, with an ideal clock edge, and at 5 fF with a clock
# transition of 30 ps at the pin, about what the tree of iqc_pair gives. Setup
# and hold do not depend on the output load, so they are compared at 5 fF
# only. Each condition is "load transition", in fF and ps.
set load 5
set conditions {{5 0} {1 0} {20 0} {5 30}}

set script [file normalize [info script]]
set corners {slow SS typical TT fast FF}

# Take the corners that LIBERTY_TIMING_CORNERS names, or all
if {[info exists ::env(LIBERTY_TIMING_CORNERS)] && $::env(LIBERTY_TIMING_CORNERS) ne ""} {
  set corners [dict filter $corners script {corner tag} { expr {$corner in $::env(LIBERTY_TIMING_CORNERS)} }]
}

proc finish {prefix verdict {reason ""}} {
  if {$reason ne ""} { puts "liberty_timing: ${prefix}$reason" }
  puts "liberty_timing: ${prefix}$verdict"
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

# Ports by role. Resets are asynchronous and scan is held off, so neither has
# a functional arc to compare.
proc role {port} {
  regsub {\[\d+\]$} $port {} base
  if {$base in {clk pclk}} { return clock }
  if {$base in {rst_n presetn scan_en test_mode scan_in scan_out}} { return skip }
  if {$base in {paddr psel penable pwrite pwdata pstrb pprot prdata pready pslverr irq}} { return pclk }
  return clk
}

# List the data ports as "pin name direction reached", where reached is 0 for
# a port that reaches no register, which OpenSTA gives a slack of zero
proc data_ports {} {
  set ports {}
  set iterator [[sta::top_instance] pin_iterator]
  while {[$iterator has_next]} {
    set pin [$iterator next]
    set name [get_full_name $pin]
    if {[role $name] in {clock skip}} continue
    set direction [sta::pin_direction $pin]
    if {$direction ni {input output}} continue
    if {$direction eq "input"} {
      set reached [get_fanout -from $pin -endpoints_only -flat]
    } else {
      set reached [get_fanin -to $pin -startpoints_only -flat]
    }
    lappend ports [list $pin $name $direction [llength [lsearch -all -inline -not $reached $pin]]]
  }
  $iterator finish
  return $ports
}

# Write each port's worst setup and hold slack under one condition, as
# "condition port direction setup hold" lines
proc write_slacks {out condition ports} {
  foreach port $ports {
    lassign $port pin name direction reached
    if {!$reached} {
      puts $out [list $condition $name $direction none none]
      continue
    }
    puts $out [list $condition $name $direction [get_property $pin slack_max] [get_property $pin slack_min]]
  }
}

# Apply the same environment to the flat block and to its view: the
# specification's driver and load on data ports, ideal clock edges without a
# driving cell, the sign-off derates, and budgets of zero, so that each slack
# gives the port's setup, hold or clock-to-out directly. In the view the
# derates reach the clock-to-output arcs only, as at a level above.
set periods {clk 889.0 pclk 4000.0}
proc constrain {} {
  dict for {clock period} $::periods {
    create_clock -name $clock -period $period [get_ports $clock]
  }
  set_propagated_clock [all_clocks]
  set_input_transition 0 [get_ports {clk pclk}]
  set_clock_groups -asynchronous -group clk -group pclk
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  set_case_analysis 0 [get_ports scan_in*]
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
  set_load $::load [all_outputs]
  set_timing_derate -early -cell_delay 0.95
  set_timing_derate -late -cell_delay 1.05
  set_timing_derate -early -net_delay 0.95
  set_timing_derate -late -net_delay 1.05
  foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    set clock [role [get_full_name $port]]
    if {$clock ni {clk pclk}} continue
    if {[sta::port_direction $port] eq "input"} {
      set_input_delay 0 -clock $clock $port
    } else {
      set_output_delay 0 -clock $clock $port
    }
  }
}

# Read the Liberty of every flavour at one corner, with run-time copies of the
# sequential cells whose clock gates have an unconditional clock arc
proc read_libraries {tag} {
  set libraries [file join $::env(FLOW_HOME) platforms/asap7/lib/NLDM]
  set copies [setting CHECKS_LIBERTY]
  foreach flavour {LVT RVT SLVT} {
    set files {}
    foreach {group version} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      lappend files $libraries/asap7sc7p5t_${group}_${flavour}_${tag}_nldm_$version.lib.gz
    }
    lappend files $copies/asap7sc7p5t_SEQ_${flavour}_${tag}_nldm_220123.lib
    foreach file $files {
      if {![file exists $file]} { error "missing Liberty $file" }
      read_liberty $file
    }
  }
  foreach macro {fakeram_256x64 fakeram7_256x32 fakeram7_64x256 fakeram7_128x64} {
    read_liberty $libraries/$macro.lib
  }
}

# Time the flat block (in openroad) or the view (in sta) at one corner, in a
# session of its own
if {[info exists ::env(LIBERTY_TIMING_CORNER)]} {
  set corner $::env(LIBERTY_TIMING_CORNER)
  set side $::env(LIBERTY_TIMING_SIDE)
  set tag [dict get $corners $corner]
  set prefix "$corner $side: "
  catch { suppress_message STA 1111 }
  catch { suppress_message STA 1212 }
  if {[catch { read_libraries $tag } message]} { finish $prefix FAIL $message }
  set annotate {}
  if {$side eq "flat"} {
    if {[catch { read_db [setting LIBERTY_TIMING_ODB] } message]} { finish $prefix FAIL "cannot read the database: $message" }
    if {[info exists ::env(LIBERTY_TIMING_SPEF)] && $::env(LIBERTY_TIMING_SPEF) ne ""} {
      set spef [corner_spef $::env(LIBERTY_TIMING_SPEF) $tag]
      if {![file exists $spef]} { finish $prefix FAIL "missing parasitics $spef" }
      set annotate [list read_spef $spef]
    } else {
      source [file join $::env(FLOW_HOME) platforms/asap7/setRC.tcl]
      set annotate {estimate_parasitics -placement}
    }
    {*}$annotate
  } else {
    # The late view times the latest paths and the early view the earliest
    set view [dict get [setting LIBERTY_TIMING_VIEWS] $corner]
    set early [dict get [setting LIBERTY_TIMING_EARLY_VIEWS] $corner]
    if {[catch { read_liberty -max $view } message]} { finish $prefix FAIL "cannot read $view: $message" }
    if {[catch { read_liberty -min $early } message]} { finish $prefix FAIL "cannot read $early: $message" }
    read_verilog $::env(LIBERTY_TIMING_WRAPPER)
    link_design liberty_timing_top
  }
  if {[catch { constrain } message]} { finish $prefix FAIL "cannot constrain: $message" }

  # Write the slacks under each condition. The flat block's parasitics are
  # annotated again at each load, because OpenSTA keeps a net's reduced
  # parasitics, with the load that they were reduced with, across set_load.
  set ports [data_ports]
  set out [open $::env(LIBERTY_TIMING_SLACKS) w]
  foreach condition $conditions {
    lassign $condition output_load transition
    set_load $output_load [all_outputs]
    if {[llength $annotate]} { {*}$annotate }
    set_input_transition $transition [get_ports {clk pclk}]
    write_slacks $out $condition $ports
    puts "liberty_timing: ${prefix}slacks at $output_load fF with a clock transition of $transition ps"
  }
  close $out
  finish $prefix PASS
}

# Check the views and the database
set work [setting LIBERTY_TIMING_WORK]
file mkdir $work
set odb [setting LIBERTY_TIMING_ODB]
if {![file exists $odb]} { finish "" FAIL "missing database $odb" }
set views [setting LIBERTY_TIMING_VIEWS]
set early_views [setting LIBERTY_TIMING_EARLY_VIEWS]
if {![dict size $corners]} { finish "" FAIL "no corner among $::env(LIBERTY_TIMING_CORNERS)" }
foreach {corner tag} $corners {
  if {![dict exists $views $corner]} { finish "" FAIL "no view named for the $corner corner" }
  if {![file exists [dict get $views $corner]]} { finish "" FAIL "missing view [dict get $views $corner]" }
  if {![dict exists $early_views $corner]} { finish "" FAIL "no early view named for the $corner corner" }
  if {![file exists [dict get $early_views $corner]]} { finish "" FAIL "missing early view [dict get $early_views $corner]" }
  puts "liberty_timing: $corner view [dict get $views $corner], early view [dict get $early_views $corner]"
}
puts "liberty_timing: flat block $odb"

# Wrap the view in a module with the block's ports
if {[catch { read_db $odb } message]} { finish "" FAIL "cannot read $odb: $message" }
set buses {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set index ""
  regexp {^(\w+)\[(\d+)\]$} $name -> name index
  set direction [expr {[$bterm getIoType] eq "OUTPUT" ? "output" : "input"}]
  if {![dict exists $buses $name]} { dict set buses $name [list $direction {}] }
  if {$index ne ""} { dict set buses $name [list $direction [concat [lindex [dict get $buses $name] 1] $index]] }
}
set wrapper [file join $work wrapper.v]
set out [open $wrapper w]
puts $out "module liberty_timing_top ([join [dict keys $buses] {, }]);"
dict for {name entry} $buses {
  lassign $entry direction indices
  set range [expr {[llength $indices] ? "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] " : ""}]
  puts $out "  $direction $range$name;"
}
puts $out "  iqc u_view ([join [lmap name [dict keys $buses] { format ".%s(%s)" $name $name }] {, }]);"
puts $out "endmodule"
close $out
set ::env(LIBERTY_TIMING_WRAPPER) $wrapper

# Time each corner's flat block and view, three sessions at a time
set runs {}
foreach {corner tag} $corners { lappend runs [list $corner flat] [list $corner view] }
set failed {}
for {set first 0} {$first < [llength $runs]} {incr first 3} {
  set batch {}
  foreach run [lrange $runs $first [expr {$first + 2}]] {
    lassign $run corner side
    set ::env(LIBERTY_TIMING_CORNER) $corner
    set ::env(LIBERTY_TIMING_SIDE) $side
    set ::env(LIBERTY_TIMING_SLACKS) [file join $work $corner.$side.slacks]
    file delete $::env(LIBERTY_TIMING_SLACKS)
    set log [file join $work $corner.$side.log]
    puts "liberty_timing: $corner $side started (log $log)"
    set tool [expr {$side eq "flat" ? "openroad" : "sta"}]
    lappend batch [list $corner $side $log [open "|$tool -no_init -no_splash -threads 1 -exit $script >& $log" w]]
  }
  foreach job $batch {
    lassign $job corner side log channel
    catch { close $channel }
    set handle [open $log]
    set text [read $handle]
    close $handle
    if {![regexp -line "^liberty_timing: $corner $side: PASS$" $text]} {
      foreach line [split $text \n] { if {[string match "liberty_timing: *" $line]} { puts $line } }
      puts "liberty_timing: $corner $side: no slacks, see $log"
      lappend failed "$corner $side"
    }
  }
}
if {[llength $failed]} { finish "" FAIL "no timing for [join $failed {, }]" }

# Read a slack, in ps, or "none" where no path is constrained
proc slack_value {text} {
  if {[string is double -strict $text] && abs($text) < 1e6} { return $text }
  return none
}

# The figure that a slack stands for, with budgets of zero
proc figure {kind slack period} {
  switch $kind {
    setup - clock_to_out_max { return [expr {$period - $slack}] }
    hold { return [expr {-$slack}] }
    clock_to_out_min { return $slack }
  }
}

# Compare each port at each load: setup and hold at inputs, clock-to-out at outputs
set failures {}
foreach {corner tag} $corners {
  set figures {}
  foreach side {flat view} {
    set handle [open [file join $work $corner.$side.slacks]]
    while {[gets $handle line] >= 0} {
      lassign $line condition port direction setup hold
      dict set figures $condition $port $side [list $direction [slack_value $setup] [slack_value $hold]]
    }
    close $handle
  }
  foreach condition $conditions {
    lassign $condition output_load transition
    set label "$corner $output_load fF"
    if {$transition != 0} { append label " clock $transition ps" }
    if {![dict exists $figures $condition]} {
      puts "liberty_timing: $label: no slacks"
      lappend failures $label
      continue
    }
    set kinds {clock_to_out_max clock_to_out_min}
    if {$output_load == $load} { set kinds [concat {setup hold} $kinds] }
    set compared [dict create {*}[concat {*}[lmap kind $kinds { list $kind {} }]]]
    set unmatched {}
    set missing {}
    dict for {port sides} [dict get $figures $condition] {
      if {![dict exists $sides flat] || ![dict exists $sides view]} {
        lappend missing $port
        continue
      }
      lassign [dict get $sides flat] direction flat_setup flat_hold
      lassign [dict get $sides view] - view_setup view_hold
      set period [dict get $periods [role $port]]
      set port_kinds [expr {$direction eq "output" ? {clock_to_out_max clock_to_out_min} : {setup hold}}]
      foreach kind $port_kinds flat [list $flat_setup $flat_hold] view [list $view_setup $view_hold] {
        if {$kind ni $kinds} continue
        if {$flat eq "none" && $view eq "none"} continue
        if {$flat eq "none" || $view eq "none"} {
          lappend unmatched "$port $kind: constrained on one side only"
          continue
        }
        set flat_figure [figure $kind $flat $period]
        set view_figure [figure $kind $view $period]
        dict lappend compared $kind [list [expr {$view_figure - $flat_figure}] $port $flat_figure $view_figure]
      }
    }

    # Report each kind by its count beyond the tolerance and its largest differences
    set beyond 0
    foreach kind $kinds {
      set entries [lsort -real -decreasing -index 0 [lmap entry [dict get $compared $kind] { linsert $entry 0 [expr {abs([lindex $entry 0])}] }]]
      if {![llength $entries]} {
        puts "liberty_timing: $label: $kind: no port compared"
        incr beyond
        continue
      }
      set over [lmap entry $entries { expr {[lindex $entry 0] > $tolerance ? $entry : [continue]} }]
      lassign [lindex $entries 0] - difference port flat_figure view_figure
      puts [format "liberty_timing: %s: %-16s %3d of %3d beyond %.0f ps, worst %+.1f ps at %s (flat %.1f ps, view %.1f ps)" \
        $label $kind [llength $over] [llength $entries] $tolerance $difference $port $flat_figure $view_figure]
      foreach entry [lrange $over 1 3] {
        lassign $entry - difference port flat_figure view_figure
        puts [format "liberty_timing: %s:   %s %s: flat %.1f ps, view %.1f ps" $label $port $kind $flat_figure $view_figure]
      }
      incr beyond [llength $over]
    }
    foreach line [lrange $unmatched 0 4] { puts "liberty_timing: $label:   $line" }
    foreach port [lrange $missing 0 4] { puts "liberty_timing: $label:   $port only on one side" }
    if {[llength $unmatched] || [llength $missing]} {
      puts "liberty_timing: $label: [llength $unmatched] figures constrained on one side only, [llength $missing] ports on one side only"
    }
    if {$beyond || [llength $unmatched] || [llength $missing]} { lappend failures $label }
  }
}

if {[llength $failures]} { finish "" FAIL "views off the flat block at [join $failures {, }]" }
finish "" PASS "every view within [format %.0f $tolerance] ps of the flat block at [join [lmap condition $conditions { format "%s fF %s ps" {*}$condition }] {, }]"
