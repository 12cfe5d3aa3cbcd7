# Abutment timing of the pair

set script [file normalize [info script]]
set corners {slow SS typical TT fast FF}

# Take the corners that ABUTMENT_CORNERS names, or all
if {[info exists ::env(ABUTMENT_CORNERS)] && $::env(ABUTMENT_CORNERS) ne ""} {
  set corners [dict filter $corners script {corner tag} { expr {$corner in $::env(ABUTMENT_CORNERS)} }]
}

proc finish {prefix verdict {reason ""}} {
  if {$reason ne ""} { puts "abutment: ${prefix}$reason" }
  puts "abutment: ${prefix}$verdict"
  exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { finish "" FAIL "$name is not set" }
  return $::env($name)
}

# Find a corner's parasitics: CORNER.spef in a folder, or one file for every
# corner. The kit has one RC set, so a folder without TT.spef gives SS.spef.
proc corner_spef {path tag} {
  if {![file isdirectory $path]} { return $path }
  set file [file join $path $tag.spef]
  if {$tag eq "TT" && ![file exists $file]} { return [file join $path SS.spef] }
  return $file
}

# Run the views and the flat netlist of each corner in sessions of their own, three at a time
if {![info exists ::env(ABUTMENT_CORNER)]} {
  set started [clock seconds]
  set work [setting ABUTMENT_WORK]
  file mkdir $work
  if {![dict size $corners]} { finish "" FAIL "no corner among $::env(ABUTMENT_CORNERS)" }

  # Check the inputs
  foreach name {ABUTMENT_BLOCK_NETLIST ABUTMENT_PAIR_NETLIST} {
    if {![file exists [setting $name]]} { finish "" FAIL "missing netlist [setting $name]" }
    puts "abutment: [string tolower [lindex [split $name _] 1]] netlist [setting $name]"
  }
  foreach {corner tag} $corners {
    foreach view [list iqc_$tag.lib iqc_${tag}_early.lib] {
      set file [file join [setting ABUTMENT_VIEWS] $view]
      if {![file exists $file]} { finish "" FAIL "missing view $file" }
    }
    puts "abutment: views at $corner: iqc_$tag.lib late, iqc_${tag}_early.lib early"
    foreach name {ABUTMENT_BLOCK_SPEF ABUTMENT_PAIR_SPEF} {
      set level [string tolower [lindex [split $name _] 1]]
      set spef [corner_spef [setting $name] $tag]
      if {![file exists $spef]} { finish "" FAIL "missing $level parasitics $spef" }
      set reuse ""
      if {[file isdirectory [setting $name]] && [file tail $spef] ne "$tag.spef"} { set reuse ", the slow extraction, as the kit has one RC set" }
      puts "abutment: $level parasitics at $corner: $spef$reuse"
    }
  }
  foreach name {ABUTMENT_MODELS_SDC ABUTMENT_FLAT_SDC} {
    foreach sdc [setting $name] {
      if {![file exists $sdc]} { finish "" FAIL "missing constraints $sdc" }
    }
    puts "abutment: [string tolower [lindex [split $name _] 1]] constraints [setting $name]"
  }

  # Merge the block's and the pair's parasitics into one flat SPEF a corner, all
  # corners at once, so that each chained net is whole across the seam
  set flat [file join $work flat_spef]
  file mkdir $flat
  set merges {}
  foreach {corner tag} $corners {
    set output [file join $flat $tag.spef]
    set log [file join $flat $tag.log]
    file delete $output
    set command [list python3 [file join [file dirname $script] merge_spef.py] \
      --top [corner_spef $::env(ABUTMENT_PAIR_SPEF) $tag] --output $output]
    foreach instance {u_upper u_lower} {
      lappend command --instance $instance=[corner_spef $::env(ABUTMENT_BLOCK_SPEF) $tag]
    }
    puts "abutment: merging the parasitics at $corner (log $log)"
    lappend merges [list $corner $log $output [open "|$command >& $log" w]]
  }
  foreach merge $merges {
    lassign $merge corner log output channel
    set failed [catch { close $channel }]
    set handle [open $log]
    while {[gets $handle line] >= 0} {
      if {[regexp {^merge_spef: (nets|warning|error)} $line]} { puts "abutment: $corner [string range $line 12 end]" }
    }
    close $handle
    if {$failed || ![file exists $output]} { finish "" FAIL "cannot merge the parasitics at $corner, see $log" }
  }

  # Time the views first, then the flat netlist
  set runs {}
  foreach way {models flat} {
    foreach {corner tag} $corners { lappend runs [list $corner $way] }
  }
  set failed {}
  for {set first 0} {$first < [llength $runs]} {incr first 3} {
    set batch {}
    foreach run [lrange $runs $first [expr {$first + 2}]] {
      lassign $run corner way
      set ::env(ABUTMENT_CORNER) $corner
      set ::env(ABUTMENT_WAY) $way
      set log [file join $work $corner.$way.log]
      file delete [file join $work $corner.$way.tsv]
      puts "abutment: $corner $way started (log $log)"
      lappend batch [list $corner $way $log [open "|sta -no_init -no_splash -threads 1 -exit $script >& $log" w]]
    }
    foreach job $batch {
      lassign $job corner way log channel
      catch { close $channel }
      set verdict ""
      set handle [open $log]
      while {[gets $handle line] >= 0} {
        if {![string match "abutment: *" $line]} continue
        puts $line
        regexp {^abutment: \S+ \S+: (PASS|FAIL)$} $line -> verdict
      }
      close $handle
      if {$verdict ne "PASS"} {
        if {$verdict eq ""} { puts "abutment: $corner $way: ended without a verdict, see $log" }
        lappend failed "$corner $way"
      }
    }
  }
  unset ::env(ABUTMENT_CORNER) ::env(ABUTMENT_WAY)

  # Read back each session's results
  set results {}
  foreach {corner tag} $corners {
    foreach way {models flat} {
      set file [file join $work $corner.$way.tsv]
      if {![file exists $file]} continue
      set handle [open $file]
      set complete 0
      while {[gets $handle line] >= 0} {
        set fields [split $line \t]
        switch [lindex $fields 0] {
          slack {
            lassign $fields - check bit slack
            if {![string is double -strict $slack]} { finish "" FAIL "unreadable slack in $file: $line" }
            dict set results $corner $way $check $bit $slack
          }
          arrival {
            lassign $fields - bit rise fall
            if {![string is double -strict $rise] || ![string is double -strict $fall]} { finish "" FAIL "unreadable arrival in $file: $line" }
            dict set results $corner $way arrival $bit [list $rise $fall]
          }
          load {
            lassign $fields - bit seam lookup
            if {![string is double -strict $seam] || ![string is double -strict $lookup]} { finish "" FAIL "unreadable load in $file: $line" }
            dict set results $corner $way load $bit [list $seam $lookup]
          }
          end { set complete 1 }
          default { finish "" FAIL "unreadable line in $file: $line" }
        }
      }
      close $handle
      if {!$complete} { dict unset results $corner $way }
    }
  }

  # Compare the chained paths bit by bit, models minus flat
  set limit 10.0
  set failures {}
  set table [open [file join $work differences.tsv] w]
  puts $table [join {corner check bit models flat difference} \t]
  puts "abutment:"
  puts [format "abutment: %-8s %-6s %13s %13s   %s" corner check "models worst" "flat worst" "largest difference (models - flat)"]
  foreach {corner tag} $corners {
    if {![dict exists $results $corner models] || ![dict exists $results $corner flat]} {
      puts [format "abutment: %-8s not compared, a session left no results" $corner]
      lappend failures "$corner not compared"
      continue
    }
    foreach check {setup hold} {
      set models [dict get $results $corner models $check]
      set flat [dict get $results $corner flat $check]
      set bits [lsort -dictionary [dict keys $models]]
      if {![llength $bits] || $bits ne [lsort -dictionary [dict keys $flat]]} {
        lappend failures "$corner $check: the views time [llength $bits] chained bits, the flat netlist [dict size $flat]"
        continue
      }
      set largest ""
      set over 0
      foreach bit $bits {
        set difference [expr {[dict get $models $bit] - [dict get $flat $bit]}]
        puts $table [join [list $corner $check $bit [dict get $models $bit] [dict get $flat $bit] [format %.2f $difference]] \t]
        if {abs($difference) > $limit} { incr over }
        if {$largest eq "" || abs($difference) > abs([lindex $largest 0])} { set largest [list $difference $bit] }
      }
      set worst_models [tcl::mathfunc::min {*}[dict values $models]]
      set worst_flat [tcl::mathfunc::min {*}[dict values $flat]]
      lassign $largest difference bit
      puts [format "abutment: %-8s %-6s %10.1f ps %10.1f ps   %+.1f ps at u_lower/north_%s" \
        $corner $check $worst_models $worst_flat $difference $bit]
      foreach way {models flat} worst [list $worst_models $worst_flat] values [list $models $flat] {
        if {$worst < 0} {
          set negative [llength [lmap slack [dict values $values] { if {$slack >= 0} continue; set slack }]]
          lappend failures [format "%s %s: %d chained bits negative against the %s, worst %.1f ps" $corner $check $negative $way $worst]
        }
      }
      if {$over} {
        lappend failures [format "%s %s: %d of %d chained bits differ by more than %.0f ps, the most %+.1f ps at north_%s" \
          $corner $check $over [llength $bits] $limit $difference $bit]
      }
    }
  }
  close $table

  # Compare the arrivals at the south pins, which the views give from their
  # clock-to-output tables at the seam's own load
  puts "abutment:"
  foreach {corner tag} $corners {
    if {![dict exists $results $corner models arrival] || ![dict exists $results $corner flat arrival]} continue
    set models [dict get $results $corner models arrival]
    set flat [dict get $results $corner flat arrival]
    set loads [dict get $results $corner models load]
    set largest ""
    set over {}
    set differences {}
    foreach bit [lsort -dictionary [dict keys $models]] {
      if {![dict exists $flat $bit]} {
        lappend failures "$corner: no flat arrival at u_upper/south_$bit"
        continue
      }
      foreach edge {rise fall} model [dict get $models $bit] actual [dict get $flat $bit] {
        set difference [expr {$model - $actual}]
        if {$largest eq "" || abs($difference) > abs([lindex $largest 0])} { set largest [list $difference $bit $edge] }
        lappend differences $difference
        if {abs($difference) > $limit} { lappend over [list $bit $edge $model $actual $difference] }
      }
    }
    set seam [lmap pair [dict values $loads] { lindex $pair 0 }]
    set lookup [lmap pair [dict values $loads] { lindex $pair 1 }]
    puts [format "abutment: %s seam load %.2f to %.2f fF (pair wire and north pin), the views' tables read at %.2f to %.2f fF with the south pin's own capacitance" \
      $corner [tcl::mathfunc::min {*}$seam] [tcl::mathfunc::max {*}$seam] [tcl::mathfunc::min {*}$lookup] [tcl::mathfunc::max {*}$lookup]]
    lassign $largest difference bit edge
    puts [format "abutment: %s arrival at u_upper/south_*, models - flat: %+.1f to %+.1f ps, the largest %+.1f ps at south_%s %s, %d over %.0f ps" \
      $corner [tcl::mathfunc::min {*}$differences] [tcl::mathfunc::max {*}$differences] $difference $bit $edge [llength $over] $limit]
    foreach entry $over {
      lassign $entry bit edge model actual difference
      puts [format "abutment: %s south_%s %s: models %.1f ps, flat %.1f ps, %+.1f ps" $corner $bit $edge $model $actual $difference]
    }
  }
  puts "abutment: clock-to-output differences are reported, not judged"

  puts "abutment: run time [expr {[clock seconds] - $started}] s, differences in [file join $work differences.tsv]"
  foreach session $failed { lappend failures "$session session failed" }
  if {[llength $failures]} {
    foreach failure $failures { puts "abutment: $failure" }
    finish "" FAIL "[llength $failures] failures"
  }
  finish "" PASS [format "chained paths slack-positive and within %.0f ps of flat at %s" $limit [join [dict keys $corners] {, }]]
}

# One corner and way from here on
set corner $::env(ABUTMENT_CORNER)
set way $::env(ABUTMENT_WAY)
set tag [dict get $corners $corner]
set work [setting ABUTMENT_WORK]
set prefix "$corner $way: "
proc note {text} { puts "abutment: ${::prefix}$text" }
proc stop {reason} { finish $::prefix FAIL $reason }

# Read the cell Liberty of every flavour at this corner, with run-time copies of
# the sequential cells whose clock gates have an unconditional clock arc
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

# Read the instances' views, late for setup and early for hold, or the macros
# that the block's netlist holds
if {$way eq "models"} {
  set late [file join [setting ABUTMENT_VIEWS] iqc_$tag.lib]
  set early [file join [setting ABUTMENT_VIEWS] iqc_${tag}_early.lib]
  if {[catch {
    read_liberty -max $late
    read_liberty -min $early
  } message]} { stop "cannot read the views: $message" }
} else {
  foreach macro {fakeram_256x64 fakeram7_256x32 fakeram7_64x256 fakeram7_128x64} {
    read_liberty $libraries/$macro.lib
  }
}

# Link the pair
if {[catch {
  if {$way eq "flat"} { read_verilog [setting ABUTMENT_BLOCK_NETLIST] }
  read_verilog [setting ABUTMENT_PAIR_NETLIST]
  link_design iqc_pair
} message]} { stop "cannot link iqc_pair: $message" }
foreach instance {u_upper u_lower} {
  set found [get_cells -quiet $instance]
  if {![llength $found] || [get_property $found ref_name] ne "iqc"} { stop "no instance $instance of iqc" }
  if {[$found is_leaf] != ($way eq "models")} { stop "$instance is linked [expr {[$found is_leaf] ? {as a view} : {as a netlist}}]" }
}

# Read the pair's own parasitics, or the flat ones
if {$way eq "models"} {
  set spef [corner_spef [setting ABUTMENT_PAIR_SPEF] $tag]
} else {
  set spef [file join $work flat_spef $tag.spef]
}
if {[catch { read_spef $spef } message]} { stop "cannot read $spef: $message" }

# Read the constraints with this corner's row of budgets. The pair has no
# registers of its own, so the trees are propagated only after the SDC.
set ::env(SIGNOFF_ROLE) $corner
set ::clock_tree_built 0
set sdcs [setting ABUTMENT_[string toupper $way]_SDC]
foreach sdc $sdcs {
  if {![file exists $sdc]} { stop "missing constraints $sdc" }
  if {[catch { read_sdc $sdc } message]} { stop "cannot read $sdc: $message" }
}
set_propagated_clock [all_clocks]
note "[join [lmap sdc $sdcs { file tail $sdc }] {, }], [file tail $spef], [llength [get_cells -hierarchical *]] cells"

# Count the drivers without full parasitics. A driver with no load (a tree's
# dummy load) needs none.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation]} { stop "unreadable parasitic annotation report" }
set missing 0
set section ""
foreach line [split $annotation \n] {
  if {[regexp {^Found \d+ (.*)$} $line -> section]} continue
  if {![regexp {^ (\S+)$} $line -> name]} continue
  set pin [get_pins -quiet $name]
  if {![string match "partially*" $section] && [llength $pin]} {
    set net [$pin net]
    if {$net eq "NULL" || [llength [get_pins -quiet -of_objects $net]] < 2} continue
  }
  incr missing
}
if {$missing} { stop "$missing drivers without full parasitics" }

# Pair each north pin of u_lower with its south twin of u_upper on one net
set souths {}
foreach pin [get_pins -quiet u_upper/south_*] {
  dict set souths [string range [get_full_name $pin] [string length u_upper/south_] end] $pin
}
set bits {}
set norths {}
foreach pin [get_pins -quiet u_lower/north_*] {
  set bit [string range [get_full_name $pin] [string length u_lower/north_] end]
  if {![dict exists $souths $bit]} { stop "no pin u_upper/south_$bit for u_lower/north_$bit" }
  set net [$pin net]
  if {$net eq "NULL" || $net ne [[dict get $souths $bit] net]} { stop "u_lower/north_$bit and u_upper/south_$bit are on different nets" }
  lappend bits $bit
  dict set norths $bit $pin
}
if {![llength $bits]} { stop "no pin u_lower/north_*" }
set bits [lsort -dictionary $bits]
note "[llength $bits] chained bits"

set output [open [file join $work $corner.$way.tsv] w]
set problems {}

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

# Time each chained bit, from u_upper to the north pin's check in the view or
# through the north pin to the register in the flat netlist
foreach {side check} {max setup min hold} {
  set worst_bit ""
  foreach bit $bits {
    set north [dict get $norths $bit]
    if {$way eq "models"} {
      set found [worst -path_delay $side -to $north]
    } else {
      set found [worst -path_delay $side -through $north]
    }
    if {$found eq ""} {
      lappend problems "no $check path to u_lower/north_$bit"
      continue
    }
    lassign $found slack start end
    if {![string match u_upper/* $start]} { lappend problems "$check path through u_lower/north_$bit starts at $start" }
    if {$way eq "models" ? $end ne "u_lower/north_$bit" : ![string match u_lower/* $end]} {
      lappend problems "$check path through u_lower/north_$bit ends at $end"
    }
    puts $output [join [list slack $check $bit [format %.3f $slack] $start $end] \t]
    if {$worst_bit eq "" || $slack < [lindex $worst_bit 0]} { set worst_bit [list $slack $bit $start $end] }
  }
  if {$worst_bit ne ""} {
    lassign $worst_bit slack bit start end
    note [format "%-5s worst %7.1f ps at north_%s, from %s to %s" $check $slack $bit $start $end]
  }
}

# Read the RC networks of the nets in a SPEF file that have a connection
# matching one of the patterns ("*P port" or "*I instance:pin"), as
# {net {pins {node direction ...} caps {node farads ...} resistors {{node node ohms} ...}}}.
# Coupling capacitors are grounded at full value, as read_spef does by default.
proc spef_nets {path patterns} {
  set units {FF 1e-15 PF 1e-12 NF 1e-9 UF 1e-6 OHM 1.0 KOHM 1e3}
  set scales {C 1.0 R 1.0}
  set names {}
  set nets {}
  set state header
  set handle [open $path]
  fconfigure $handle -buffersize 1048576
  while {[gets $handle line] >= 0} {
    if {$state eq "skip" && ![string match {\*D_NET *} $line]} continue
    switch -glob -- $line {
      {\*NAME_MAP*} { set state names; continue }
      {\*PORTS*} { set state header; continue }
      {\*[CR]_UNIT *} {
        lassign [regexp -all -inline {\S+} $line] keyword value unit
        dict set scales [string index $keyword 1] [expr {$value * [dict get $units [string toupper $unit]]}]
        continue
      }
      {\*D_NET *} {
        set net [spef_node $names [lindex [regexp -all -inline {\S+} $line] 1]]
        set pins {}
        set caps {}
        set coupled {}
        set resistors {}
        set kept 0
        set state conn
        continue
      }
      {\*CONN*} continue
      {\*CAP*} {
        set state [expr {$kept ? "cap" : "skip"}]
        continue
      }
      {\*RES*} { set state res; continue }
      {\*END*} {
        set own $caps
        foreach {kind node direction} $pins { dict set own $node 0.0 }
        foreach resistor $resistors { foreach node [lrange $resistor 0 1] { dict set own $node 0.0 } }
        foreach {first second farads} $coupled {
          set node [expr {[dict exists $own $first] ? $first : $second}]
          dict set caps $node [expr {([dict exists $caps $node] ? [dict get $caps $node] : 0.0) + $farads}]
        }
        dict set nets $net [dict create pins $pins caps $caps resistors $resistors]
        set state skip
        continue
      }
    }
    set tokens [regexp -all -inline {\S+} $line]
    switch $state {
      names {
        if {[llength $tokens] == 2} { dict set names [lindex $tokens 0] [lindex $tokens 1] }
      }
      conn {
        lassign $tokens kind token direction
        if {$kind ni {*P *I}} continue
        set node [spef_node $names $token]
        lappend pins $kind $node $direction
        foreach pattern $patterns {
          if {[string match $pattern "$kind $node"]} { set kept 1 }
        }
      }
      cap {
        set farads [expr {[lindex $tokens end] * [dict get $scales C]}]
        if {[llength $tokens] == 3} {
          set node [spef_node $names [lindex $tokens 1]]
          dict set caps $node [expr {([dict exists $caps $node] ? [dict get $caps $node] : 0.0) + $farads}]
        } elseif {[llength $tokens] == 4} {
          lappend coupled [spef_node $names [lindex $tokens 1]] [spef_node $names [lindex $tokens 2]] $farads
        }
      }
      res {
        if {[llength $tokens] == 4} {
          lappend resistors [list [spef_node $names [lindex $tokens 1]] [spef_node $names [lindex $tokens 2]] \
            [expr {[lindex $tokens 3] * [dict get $scales R]}]]
        }
      }
    }
  }
  close $handle
  return $nets
}

# Resolve a SPEF node through the name map, as "name" or "name:suffix"
proc spef_node {names token} {
  set at [string last : $token]
  set head [expr {$at < 0 ? $token : [string range $token 0 [expr {$at - 1}]]}]
  if {[dict exists $names $head]} { set head [dict get $names $head] }
  return [expr {$at < 0 ? $head : "$head:[string range $token [expr {$at + 1}] end]"}]
}

# Give the Elmore delay in seconds from the root to every node of an RC tree.
# A resistor that closes a loop is left out, as OpenSTA's reduction does.
proc elmore {caps resistors root} {
  set next {}
  foreach resistor $resistors {
    lassign $resistor first second ohms
    dict lappend next $first [list $second $ohms]
    dict lappend next $second [list $first $ohms]
  }
  set order [list $root]
  set parent [dict create $root ""]
  set ohms_up [dict create $root 0.0]
  for {set index 0} {$index < [llength $order]} {incr index} {
    set node [lindex $order $index]
    if {![dict exists $next $node]} continue
    foreach edge [dict get $next $node] {
      lassign $edge other ohms
      if {[dict exists $parent $other]} continue
      dict set parent $other $node
      dict set ohms_up $other $ohms
      lappend order $other
    }
  }
  set below {}
  foreach node $order { dict set below $node [expr {[dict exists $caps $node] ? [dict get $caps $node] : 0.0}] }
  foreach node [lreverse $order] {
    set up [dict get $parent $node]
    if {$up ne ""} { dict set below $up [expr {[dict get $below $up] + [dict get $below $node]}] }
  }
  set delays [dict create $root 0.0]
  foreach node [lrange $order 1 end] {
    dict set delays $node [expr {[dict get $delays [dict get $parent $node]] + [dict get $ohms_up $node] * [dict get $below $node]}]
  }
  return $delays
}

# Give the latest rise and fall arrival at each south pin and, in the views'
# session, the seam's load
if {$way eq "models"} {
  set scene [sta::cmd_scene]
  set clock_pin [get_pins u_upper/clk]
  set seam_loads {}
  foreach bit $bits {
    set south [dict get $souths $bit]
    set north [dict get $norths $bit]
    set rise [get_property $south arrival_max_rise]
    set fall [get_property $south arrival_max_fall]
    set seam [expr {([[$south net] wire_capacitance $scene max] + [[$north liberty_port] capacitance $scene max]) * 1e15}]
    # The body runs in with_output_to_variable's own scope, so the pins go in by value
    with_output_to_variable dcalc [list report_dcalc -from $clock_pin -to $south -digits 4]
    set ceff [lmap {- value} [regexp -all -inline {Ceff=([-0-9.eE+]+)} $dcalc] { set value }]
    if {![string is double -strict $rise] || ![string is double -strict $fall] || abs($rise) > 1e6 || abs($fall) > 1e6} {
      lappend problems "no arrival at u_upper/south_$bit"
      continue
    }
    if {![llength $ceff]} {
      lappend problems "no effective load in the delay calculation of u_upper/south_$bit"
      continue
    }
    puts $output [join [list arrival $bit [format %.3f $rise] [format %.3f $fall]] \t]
    puts $output [join [list load $bit [format %.4f $seam] [format %.4f [tcl::mathfunc::max {*}$ceff]]] \t]
    lappend seam_loads $seam
  }
  if {[llength $seam_loads]} {
    note [format "seam load %.2f to %.2f fF" [tcl::mathfunc::min {*}$seam_loads] [tcl::mathfunc::max {*}$seam_loads]]
  }
} else {
  # OpenSTA times no hierarchical pin, so the arrival at each south pin is put
  # between the driver's and the farthest load's in u_lower, in the ratio of
  # their Elmore delays over the block's and the pair's own SPEF
  set block_nets [spef_nets [corner_spef [setting ABUTMENT_BLOCK_SPEF] $tag] {{\*P south_*} {\*P north_*}}]
  set pair_nets [spef_nets [corner_spef [setting ABUTMENT_PAIR_SPEF] $tag] {{\*I u_lower:north_*}}]
  set ports {}
  dict for {net data} $block_nets {
    foreach {kind node direction} [dict get $data pins] {
      if {$kind eq "*P"} { dict set ports $node $net }
    }
  }
  set seams {}
  dict for {net data} $pair_nets {
    foreach {kind node direction} [dict get $data pins] {
      if {[string match u_lower:north_* $node]} { dict set seams [string range $node [string length u_lower:north_] end] $net }
    }
  }
  set scene [sta::cmd_scene]
  set mismatch 0.0
  foreach bit $bits {
    if {![dict exists $ports south_$bit] || ![dict exists $ports north_$bit] || ![dict exists $seams $bit]} {
      lappend problems "no parasitics for the seam net of north_$bit"
      continue
    }

    # Join the block's net behind u_upper/south, the pair's net and the block's net behind u_lower/north
    set caps {}
    set resistors {}
    set pins {}
    foreach {instance net} [list u_upper [dict get $ports south_$bit] "" [dict get $seams $bit] u_lower [dict get $ports north_$bit]] {
      set data [dict get [expr {$instance eq "" ? $pair_nets : $block_nets}] $net]
      set rename [list apply {{instance node} {
        if {$instance ne ""} { return $instance/$node }
        if {[regexp {^(u_upper|u_lower):(.*)$} $node -> owner pin]} { return $owner/$pin }
        return $node
      }} $instance]
      dict for {node farads} [dict get $data caps] {
        set node [{*}$rename $node]
        dict set caps $node [expr {([dict exists $caps $node] ? [dict get $caps $node] : 0.0) + $farads}]
      }
      foreach resistor [dict get $data resistors] {
        lassign $resistor first second ohms
        lappend resistors [list [{*}$rename $first] [{*}$rename $second] $ohms]
      }
      if {$instance ne ""} {
        foreach {kind node direction} [dict get $data pins] {
          if {$kind eq "*I"} { lappend pins [{*}$rename $node] $direction $instance }
        }
      }
    }

    # Find the driver and the loads in OpenSTA, by their names without escapes
    set leaves {}
    set net [[dict get $norths $bit] net]
    set iterator [$net connected_pin_iterator]
    while {[$iterator has_next]} {
      set pin [$iterator next]
      if {[$pin is_leaf]} { dict set leaves [string map {\\ {}} [get_full_name $pin]] $pin }
    }
    $iterator finish
    set driver ""
    set loads {}
    foreach {node direction instance} $pins {
      set name [string map {\\ {}} [regsub {:([^:]*)$} $node {/\1}]]
      if {![dict exists $leaves $name]} {
        lappend problems "no pin $name on the seam net of north_$bit"
        continue
      }
      set pin [dict get $leaves $name]
      if {$direction eq "O"} {
        if {$driver ne ""} { lappend problems "two drivers on the seam net of north_$bit" }
        set driver [list $node $pin]
      } else {
        dict set caps $node [expr {([dict exists $caps $node] ? [dict get $caps $node] : 0.0) + [[$pin liberty_port] capacitance $scene max]}]
        if {$instance eq "u_lower"} { lappend loads $node $pin }
      }
    }
    if {$driver eq "" || ![llength $loads]} {
      lappend problems "no driver or no load in u_lower on the seam net of north_$bit"
      continue
    }
    lassign $driver root driver_pin
    set delays [elmore $caps $resistors $root]
    if {![dict exists $delays u_upper/south_$bit]} {
      lappend problems "the seam net of north_$bit does not reach u_upper/south_$bit"
      continue
    }

    # Check the Elmore delays against OpenSTA's, then take the farthest load
    set farthest ""
    foreach {node pin} $loads {
      if {![dict exists $delays $node]} {
        lappend problems "the seam net of north_$bit does not reach $node"
        continue
      }
      set delay [dict get $delays $node]
      set mismatch [expr {max($mismatch, abs($delay - [sta::find_elmore $driver_pin $pin rise max]))}]
      if {$farthest eq "" || $delay > [lindex $farthest 0]} { set farthest [list $delay $pin] }
    }
    if {$farthest eq ""} continue
    lassign $farthest load_delay load_pin
    set share [expr {$load_delay > 0 ? [dict get $delays u_upper/south_$bit] / $load_delay : 1.0}]
    set arrivals {}
    foreach edge {rise fall} {
      set from [get_property $driver_pin arrival_max_$edge]
      set to [get_property $load_pin arrival_max_$edge]
      if {![string is double -strict $from] || ![string is double -strict $to] || abs($from) > 1e6 || abs($to) > 1e6} {
        lappend problems "no $edge arrival on the seam net of north_$bit"
        break
      }
      lappend arrivals [format %.3f [expr {$from + ($to - $from) * $share}]]
    }
    if {[llength $arrivals] == 2} { puts $output [join [list arrival $bit {*}$arrivals] \t] }
  }
  note [format "Elmore delays within %.3f ps of OpenSTA's at the loads in u_lower" [expr {$mismatch * 1e12}]]
  if {$mismatch > 0.1e-12} { lappend problems [format "Elmore delays differ from OpenSTA's by up to %.3f ps" [expr {$mismatch * 1e12}]] }
}

# Keep the worst chained paths in the log
set through [expr {$way eq "models" ? "-to" : "-through"}]
report_checks -path_delay max $through [dict values $norths] -format full_clock_expanded
report_checks -path_delay min $through [dict values $norths] -format full_clock_expanded

if {[llength $problems]} {
  close $output
  foreach problem [lrange $problems 0 9] { note $problem }
  stop "[llength $problems] problems"
}
puts $output end
close $output
finish $prefix PASS
