# Worst paths of one level, mode and corner

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "worst_paths: $name is not set" }
  return $::env($name)
}

set level [setting WORST_PATHS_LEVEL]
set mode [setting WORST_PATHS_MODE]
set tag [setting WORST_PATHS_CORNER]
set sdc [setting WORST_PATHS_SDC]
set output [setting WORST_PATHS_OUT]
if {$level ni {iqc iqc_pair}} { error "worst_paths: no level $level" }
if {![dict exists {SS max FF min} $tag]} { error "worst_paths: corner $tag is neither SS nor FF" }
set side [dict get {SS max FF min} $tag]
set check [dict get {max setup min hold} $side]
set prefix "worst_paths: $level $mode $tag"
puts "$prefix: $check paths under [file tail $sdc]"

# Read the kit's Liberty at this corner. The sequential cells come from
# run-time copies whose clock gates have an unconditional clock arc, because
# OpenSTA passes no edge through the conditional one while scan_en is held at 1.
set libraries [file join [setting FLOW_HOME] platforms/asap7/lib/NLDM]
set copies [setting CHECKS_LIBERTY]
catch { suppress_msg 1111 1140 1212 }
foreach flavour {LVT RVT SLVT} {
  foreach {group version} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $libraries/asap7sc7p5t_${group}_${flavour}_${tag}_nldm_$version.lib.gz
  }
  set sequential $copies/asap7sc7p5t_SEQ_${flavour}_${tag}_nldm_220123.lib
  if {![file exists $sequential]} { error "$prefix: missing Liberty $sequential" }
  read_liberty $sequential
}

# Read the level's own cells, parasitics and constraints
if {$level eq "iqc"} {
  foreach macro {fakeram_256x64 fakeram7_256x32 fakeram7_64x256 fakeram7_128x64} {
    read_liberty $libraries/$macro.lib
  }
  read_db [setting WORST_PATHS_ODB]

  # Extract from the kit's rules, the same for every corner
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file [file join $::env(FLOW_HOME) platforms/asap7/rcx_patterns.rules]
  set spef [file join [file dirname $output] iqc_${mode}_$tag.spef]
  write_spef $spef
  file delete iqc.totCap
  read_spef $spef
  file delete $spef
} else {
  # The pair's SDC picks the budget row of this corner by its role
  set ::env(SIGNOFF_ROLE) [dict get {SS slow FF fast} $tag]
  set views [setting WORST_PATHS_VIEWS]
  read_liberty -max $views/iqc_$tag.lib
  read_liberty -min $views/iqc_${tag}_early.lib
  read_db [setting WORST_PATHS_ODB]
  read_spef [setting WORST_PATHS_SPEF]
}
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
puts "$prefix: worst $check slack [format %.1f [sta::worst_slack -$side]] ps"

# Name a stage: a cell arc by its instance and master, a net by its name
proc stage_name {from to} {
  if {![$to is_top_level_port] && ![$from is_top_level_port] && [$from instance] eq [$to instance]} {
    set instance [$to instance]
    return [list cell "[get_full_name $instance] ([get_property $instance ref_name])"]
  }
  set net [$to net]
  if {$net eq "NULL" || $net eq ""} { set net [$from net] }
  return [list net [get_full_name $net]]
}

# Find the clock pin that launches a register output, with its arrival. The
# path's own points begin after the clock-to-output arc, which is often the
# largest stage, so the data path is taken from the clock pin.
proc launch_point {pin side} {
  if {[$pin is_top_level_port]} { return {} }
  set found {}
  set edges [[lindex [$pin vertices] 0] in_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] ni {"Reg Clk to Q" "Latch En to Q"}} continue
    set clock_pin [$edge from_pin]
    set transition [[lindex [$edge timing_arcs] 0] from_edge_name]
    set found [list $clock_pin [get_property $clock_pin arrival_${side}_$transition]]
    break
  }
  $edges finish
  return $found
}

# Take the three worst paths over every path group, one per endpoint
set ends [find_timing_paths -path_delay $side -group_path_count 3 -endpoint_path_count 1 -sort_by_slack]
set ends [lrange [lsort -command {apply {{a b} {
  expr {[get_property $a slack] < [get_property $b slack] ? -1 : [get_property $a slack] > [get_property $b slack]}
}}} $ends] 0 2]
if {![llength $ends]} { error "$prefix: no $check path" }

# Copy out every path before asking for any arrival, which may search again
# and leave the path ends dangling
set paths {}
foreach end $ends {
  set points {}
  foreach point [get_property $end points] {
    lappend points [list [get_property $point pin] [get_property $point arrival]]
  }
  lappend paths [list [get_property $end slack] [get_full_name [get_property $end endpoint]] $points]
}

# Write a row a path: the data path from its start point, its cells and its
# largest single stage
set file [open $output w]
puts $file [join {level mode corner check rank slack_ps start end cells stage stage_ps path_ps share_pct} "\t"]
set rank 0
foreach path $paths {
  incr rank
  lassign $path slack endpoint points
  if {[llength $points] < 2} { error "$prefix: path $rank has [llength $points] points" }
  set launch [launch_point [lindex $points 0 0] $side]
  if {[llength $launch]} { set points [linsert $points 0 $launch] }

  # Count the cells and find the largest stage
  set cells 0
  set worst_delay -1.0
  set worst_stage ""
  for {set index 1} {$index < [llength $points]} {incr index} {
    lassign [lindex $points [expr {$index - 1}]] from from_arrival
    lassign [lindex $points $index] to to_arrival
    set delay [expr {$to_arrival - $from_arrival}]
    set stage [stage_name $from $to]
    if {[lindex $stage 0] eq "cell"} { incr cells }
    if {$delay > $worst_delay} {
      set worst_delay $delay
      set worst_stage $stage
    }
  }
  set total [expr {[lindex $points end 1] - [lindex $points 0 1]}]
  set share [expr {$total > 0 ? 100.0 * $worst_delay / $total : 0.0}]
  set row [list $level $mode $tag $check $rank [format %.1f $slack] \
    [get_full_name [lindex $points 0 0]] $endpoint $cells \
    [join $worst_stage " "] [format %.1f $worst_delay] [format %.1f $total] [format %.0f $share]]
  puts $file [join $row "\t"]
  puts "$prefix: $rank slack [lindex $row 5] ps, [lindex $row 6] to [lindex $row 7], $cells cells, largest stage [lindex $row 9] [lindex $row 10] of [lindex $row 11] ps"
}
close $file
puts "$prefix: wrote $output"
