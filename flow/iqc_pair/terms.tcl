# Clock and port-path terms of the pair

# Measure, at one corner in a session of its own, the mean clock arrival at the
# instances' clock pins and the mean delay that the port paths add, on the
# routed pair with its extracted parasitics and the functional constraints.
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
# and from each instance output pin to its port with the port's load
proc instance_pin {point} {
  set pin [get_property $point pin]
  return [expr {[string match "u_upper/*" [get_full_name $pin]] || [string match "u_lower/*" [get_full_name $pin]]}]
}
foreach {label ports} {in {north_* *_din_* *_cfg_*} out {south_* *_dout_*}} {
  set total 0.0
  set count 0
  set spread {}
  foreach port [get_ports $ports] {
    set end [expr {$label eq "in" ? "-from" : "-to"}]
    set path [lindex [find_timing_paths $end $port -path_delay max] 0]
    if {$path eq ""} { error "Terms: no path at [get_full_name $port]" }
    set points [get_property $path points]
    if {$label eq "in"} {
      set last [lindex $points end]
      foreach point $points { if {[instance_pin $point]} { set last $point; break } }
      set added [expr {[get_property $last arrival] - [get_property [lindex $points 0] arrival]}]
    } else {
      set first ""
      foreach point $points { if {[instance_pin $point]} { set first $point } }
      if {$first eq ""} { error "Terms: no instance pin on the path to [get_full_name $port]" }
      set added [expr {[get_property [lindex $points end] arrival] - [get_property $first arrival]}]
    }
    set total [expr {$total + $added}]
    lappend spread $added
    incr count
  }
  set port_path($label) [expr {$total / $count}]
  set range($label) [format "%.1f to %.1f" [tcl::mathfunc::min {*}$spread] [tcl::mathfunc::max {*}$spread]]
  set ports_counted($label) $count
}

puts [format "Terms: %s clk_tree %.1f pclk_tree %.1f in %.1f out %.1f" $tag \
  $tree(clk) $tree(pclk) $port_path(in) $port_path(out)]
puts [format "Terms: %s port paths in %s ps over %d ports, out %s ps over %d ports" $tag \
  $range(in) $ports_counted(in) $range(out) $ports_counted(out)]
