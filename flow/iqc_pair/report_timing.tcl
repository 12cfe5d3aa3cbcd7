# Pair timing report

# Load the latest database of the flow with both corners and one mode's constraints
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
foreach stage {6_final 5_route 4_cts 3_place} {
  if {[file exists $::env(RESULTS_DIR)/$stage.odb]} break
}
read_db $::env(RESULTS_DIR)/$stage.odb
set mode $::env(REPORT_MODE)
set ::iqc_pair_flow_session 1
set ::clock_tree_built [expr {$stage ne "3_place"}]
read_sdc $::env(PAIR_[string toupper $mode]_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if {$stage eq "6_final" && [file exists $::env(RESULTS_DIR)/6_final.spef]} {
  read_spef $::env(RESULTS_DIR)/6_final.spef
  set parasitics "extracted"
} elseif {$stage eq "5_route"} {
  estimate_parasitics -global_routing
  set parasitics "global routing"
} else {
  estimate_parasitics -placement
  set parasitics "placement"
}
if {$::clock_tree_built} { set_propagated_clock [all_clocks] }
puts "Report: $stage, mode $mode, $parasitics parasitics"

# Slack in the mode at both corners
foreach corner {slow fast} {
  puts [format "Report: %s setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $corner \
    [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
    [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
}

# Clock arrival at each instance's clock pins, midway between early and late
foreach pin {u_upper/clk u_lower/clk u_upper/pclk u_lower/pclk} {
  dict for {clock corners} [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise] {
    dict for {corner time} $corners {
      puts [format "Report: %s clock arrival of %s at %s %.1f ps" $corner $clock $pin [expr {$time * 1e12}]]
    }
  }
}

# What the port paths add between each port and its instance pin: for an
# input, the wires on either side of the port buffer, which stands in for the
# instance's assumed driver, and for an output, everything after the instance pin
foreach corner {slow fast} {
  foreach {label ports} {in {north_* *_din_* *_cfg_*} out {south_* *_dout_*}} {
    set total 0.0
    set count 0
    foreach port [get_ports $ports] {
      set end [expr {$label eq "in" ? "-from" : "-to"}]
      set path [lindex [find_timing_paths $end $port -path_delay max -corner $corner] 0]
      if {$path eq ""} continue
      set points [get_property $path points]
      set times [lmap point $points { get_property $point arrival }]
      if {$label eq "out"} {
        set added [expr {[lindex $times end] - [lindex $times 0]}]
      } else {
        set buffer [expr {[lindex $times 2] - [lindex $times 1]}]
        set added [expr {[lindex $times end] - [lindex $times 0] - $buffer}]
      }
      set total [expr {$total + $added}]
      incr count
    }
    puts [format "Report: %s mean port path %s %.1f ps over %d ports" $corner $label [expr {$total / max(1, $count)}] $count]
  }
}

# Chained buses and scan chains from u_upper to u_lower
foreach {corner delay} {slow max fast min slow min} {
  foreach {label pins} {chained {u_lower/north_*} scan {u_lower/scan_in*}} {
    set paths [find_timing_paths -through [get_pins $pins] -path_delay $delay -corner $corner -group_path_count 1000 -endpoint_path_count 1]
    set slacks [lmap path $paths { get_property $path slack }]
    if {![llength $slacks]} {
      puts "Report: $corner $delay $label paths none, held constant in this mode"
      continue
    }
    puts [format "Report: %s %s %s paths %d, worst slack %.1f ps" $corner $delay $label \
      [llength $slacks] [tcl::mathfunc::min {*}$slacks]]
  }
}
report_checks -through [get_pins u_lower/north_*] -path_delay max -corner slow -format full_clock_expanded -digits 1
report_checks -through [get_pins u_lower/north_*] -path_delay min -corner fast -format full_clock_expanded -digits 1

# Worst paths of the mode
report_checks -path_delay max -corner slow -group_path_count 5 -endpoint_path_count 1 -format end
report_checks -path_delay min -corner fast -group_path_count 5 -endpoint_path_count 1 -format end
report_checks -path_delay min -corner slow -group_path_count 5 -endpoint_path_count 1 -format end
report_checks -path_delay max -corner slow -digits 1
