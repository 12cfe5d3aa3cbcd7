# Clock and port-path terms of the pair

# Measure, at one corner in a session of its own, the mean clock arrival at the
# instances' clock pins and the delay that each port path adds, on the routed
# pair with its extracted parasitics and the functional constraints.
set tag $::env(PAIR_TERMS_CORNER)
set ::env(SIGNOFF_ROLE) [dict get {SS slow TT typical FF fast} $tag]
set libraries $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavour {LVT RVT SLVT} {
  foreach {group version} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
    read_liberty $libraries/asap7sc7p5t_${group}_${flavour}_${tag}_nldm_$version
  }
}
read_liberty -max $::env(PAIR_TERMS_VIEWS)/iqc_$tag.lib
read_liberty -min $::env(PAIR_TERMS_VIEWS)/iqc_${tag}_early.lib
read_db $::env(PAIR_TERMS_ODB)
read_spef $::env(PAIR_TERMS_SPEF)
set ::clock_tree_built 1
read_sdc constraints/iqc_pair_func.sdc
set_propagated_clock [all_clocks]
sta::worst_slack -max

# Clock arrival at the instances' pins, midway between early and late
foreach clock {clk pclk} {
  set total 0.0
  set count 0
  foreach instance {u_upper u_lower} {
    set vertex [lindex [[get_pins $instance/$clock] vertices] 0]
    dict for {name corners} [::clock_arrival::at_vertex $vertex rise] {
      dict for {corner time} $corners {
        set total [expr {$total + $time * 1e12}]
        incr count
      }
    }
  }
  if {!$count} { error "Terms: no arrival of $clock at the instances" }
  set tree($clock) [expr {$total / $count}]
}

# Port paths: from each input port to the instance pin that it feeds, the
# pair's own driver matched by the driver that the instance's budget assumes,
# and from each instance output pin to its port with the port's load. The
# budgets take the shortest and the longest path of each direction, so that no
# port is held to a kinder check than the instance's own, and the mean is
# printed for comparison with earlier tables.
proc instance_pin {point} {
  set pin [get_property $point pin]
  return [expr {[string match "u_upper/*" [get_full_name $pin]] || [string match "u_lower/*" [get_full_name $pin]]}]
}
set apb_inputs {*_paddr* *_psel *_penable *_pwrite *_pwdata* *_pstrb* *_pprot*}
set apb_outputs {*_prdata* *_pready *_pslverr *_irq}
# A port that the instance never reads (penable, pprot) has no path and is
# listed rather than counted
array set unread {in {} out {}}
foreach {label ports} [list in [concat {north_* *_din_* *_cfg_*} $apb_inputs] out [concat {south_* *_dout_*} $apb_outputs]] {
  set paths {}
  foreach port [get_ports $ports] {
    set end [expr {$label eq "in" ? "-from" : "-to"}]
    set path [lindex [find_timing_paths $end $port -path_delay max] 0]
    if {$path eq ""} {
      lappend unread($label) [get_full_name $port]
      continue
    }
    set points [get_property $path points]
    if {$label eq "in"} {
      set last ""
      foreach point $points { if {[instance_pin $point]} { set last $point; break } }
      if {$last eq ""} { error "Terms: no instance pin on the path from [get_full_name $port]" }
      set added [expr {[get_property $last arrival] - [get_property [lindex $points 0] arrival]}]
    } else {
      set first ""
      foreach point $points { if {[instance_pin $point]} { set first $point } }
      if {$first eq ""} { error "Terms: no instance pin on the path to [get_full_name $port]" }
      set added [expr {[get_property [lindex $points end] arrival] - [get_property $first arrival]}]
    }
    lappend paths [list [get_full_name $port] $added]
  }
  if {![llength $paths]} { error "Terms: no path at any $label port" }

  # Keep the shortest, the longest and the mean
  set sorted [lsort -real -index 1 $paths]
  set shortest($label) [lindex $sorted 0]
  set longest($label) [lindex $sorted end]
  set total 0.0
  foreach entry $paths { set total [expr {$total + [lindex $entry 1]}] }
  set mean($label) [expr {$total / [llength $paths]}]
  set ports_counted($label) [llength $paths]
}

puts [format "Terms: %s clk_tree %.1f pclk_tree %.1f in_shortest %.1f in_longest %.1f out_shortest %.1f out_longest %.1f" \
  $tag $tree(clk) $tree(pclk) [lindex $shortest(in) 1] [lindex $longest(in) 1] [lindex $shortest(out) 1] [lindex $longest(out) 1]]
foreach label {in out} {
  puts [format "Terms: %s %s mean %.1f ps over %d ports, shortest %.1f ps at %s, longest %.1f ps at %s" \
    $tag $label $mean($label) $ports_counted($label) [lindex $shortest($label) 1] [lindex $shortest($label) 0] \
    [lindex $longest($label) 1] [lindex $longest($label) 0]]
  if {[llength $unread($label)]} {
    puts "Terms: $tag $label no path at [llength $unread($label)] ports: [join [lsort -dictionary $unread($label)] { }]"
  }
}
