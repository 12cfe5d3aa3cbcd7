# Clock insertion of iqc

# Measure the mean clock arrival at the registers of the routed iqc at one
# corner and mode, in a session of its own, the way its Liberty views were
# written: the mode's constraints without the driving cell and the derates, and
# in functional mode with scan free.
set tag $::env(PAIR_INSERTION_CORNER)
set libraries $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavour {LVT RVT SLVT} {
  foreach {group version} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
    read_liberty $libraries/asap7sc7p5t_${group}_${flavour}_${tag}_nldm_$version
  }
}
foreach macro {fakeram_256x64 fakeram7_256x32 fakeram7_64x256 fakeram7_128x64} {
  read_liberty $libraries/$macro.lib
}
read_db $::env(PAIR_INSERTION_ODB)
read_spef $::env(PAIR_INSERTION_SPEF)

# Read the functional constraints with set_driving_cell left out
rename ::sta::set_driving_cell ::sta::set_driving_cell_kept
rename ::set_driving_cell {}
proc ::sta::set_driving_cell {args} {}
interp alias {} ::set_driving_cell {} ::sta::set_driving_cell
set ::clock_tree_built 1
read_sdc $::env(PAIR_INSERTION_SDC)
unset_timing_derate
set mode $::env(PAIR_INSERTION_MODE)
if {$mode eq "func"} { unset_case_analysis [get_ports {scan_en test_mode scan_in*}] }
set_propagated_clock [all_clocks]

# Report the mean of each clock
foreach clock {clk pclk} {
  puts [format "Insertion: %s %s mean insertion of %s %.1f ps" $tag $mode $clock [mean_clock_arrival $clock]]
}
