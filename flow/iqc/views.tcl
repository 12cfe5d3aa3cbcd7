# Hand-off views of the routed block

source $::env(SCRIPTS_DIR)/util.tcl

set corner $::env(VIEW_CORNER)
set views $::env(VIEWS_DIR)
file mkdir $views

# Load one corner only. With several corners in one session the fast model
# takes the slow corner's clock-to-output, which hides hold misses at the top.
set libraries [dict get {SS WC_NLDM_LIB_FILES TT TC_NLDM_LIB_FILES FF BC_NLDM_LIB_FILES} $corner]
foreach library [concat $::env($libraries) $::env(ADDITIONAL_LIBS)] {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/6_final.odb

# Block views: parasitics, netlist, pin order, abstract and constraints. ASAP7
# has one set of extraction rules, so the same parasitics serve every corner.
set spef $views/iqc.spef
if {$::env(VIEW_STEP) eq "block"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  file delete $::env(DESIGN_NAME).totCap
  puts "Views: iqc.spef"

  write_verilog -remove_cells [find_physical_only_masters] $views/iqc.v
  puts "Views: iqc.v"

  write_abstract_lef -bloat_occupied_layers $views/iqc.lef
  puts "Views: iqc.lef"

  # List the pins edge by edge, west and east from south to north, north and
  # south from west to east
  set die [[ord::get_db_block] getDieArea]
  set rows {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set edge [lindex [lsort -integer -index 0 [list \
          [list [expr {$x - [$die xMin]}] west $y] [list [expr {[$die xMax] - $x}] east $y] \
          [list [expr {$y - [$die yMin]}] south $x] [list [expr {[$die yMax] - $y}] north $x]]] 0]
        lappend rows [list [lindex $edge 1] [lindex $edge 2] [$bterm getName] [string tolower [$bterm getIoType]] \
          [[$box getTechLayer] getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
      }
    }
  }
  set pins [open $views/iqc_pins.tsv w]
  puts $pins [join {port direction edge layer x_um y_um} "\t"]
  foreach edge {west east north south} {
    foreach row [lsort -integer -index 1 [lsearch -all -inline -index 0 $rows $edge]] {
      lassign $row edge position name direction layer x y
      puts $pins [join [list $name $direction $edge $layer $x $y] "\t"]
    }
  }
  close $pins
  puts "Views: iqc_pins.tsv, [llength $rows] pins"

  # The functional constraints as the routed tree resolves them
  read_spef $spef
  set ::clock_tree_built 1
  read_sdc $::env(IQC_FUNC_SDC)
  write_sdc -no_timestamp $views/iqc.sdc
  puts "Views: iqc.sdc"
  exit
}

# Timing model of this corner. The model counts a port's driving cell into
# every arc, the clock port's too, so the functional SDC is read with
# set_driving_cell left out, and its output loads are set to zero below. The
# scan controls are freed so that the model keeps the shift arcs. The setup and
# hold arcs must carry the derates, because they stand for paths inside the
# block that a level above cannot derate, and write_timing_model leaves them
# out, so each is moved by the slack that the derates take from its input. The
# clock-to-output tables are matched without the derates, because the level
# above derates those arcs itself.
if {![file exists $spef]} { error "Views: no parasitics at $spef, write the block views first" }
read_spef $spef
rename ::sta::set_driving_cell ::sta::set_driving_cell_kept
rename ::set_driving_cell {}
proc ::sta::set_driving_cell {args} {}
interp alias {} ::set_driving_cell {} ::sta::set_driving_cell
set ::clock_tree_built 1
read_sdc $::env(IQC_FUNC_SDC)
unset_case_analysis [get_ports {scan_en test_mode scan_in*}]
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# The timing model as OpenSTA writes it
set model $views/iqc_${corner}_model.lib
write_timing_model -library_name iqc_$corner -cell_name iqc $model

# Measure the derates' share of each input's checks in a session of the block
# alone, with each input launched at its clocks' ideal edge, and the checks'
# shift with the transitions at the clock pin and the data pins. An input
# delay with a reference pin cannot be replaced, so this one reads the
# constraints with their input delays left out.
source [file join [file dirname [info script]] timing_model.tcl]
set inputs [timing_model_constrained_inputs $model]
set slacks [file join $views iqc_${corner}_inputs.tcl]
set probe [open $slacks.run w]
puts $probe [list set corner $corner]
puts $probe [list set libraries [concat $::env($libraries) $::env(ADDITIONAL_LIBS)]]
puts $probe [list set database $::env(RESULTS_DIR)/6_final.odb]
puts $probe [list set spef $spef]
puts $probe [list set sdc $::env(IQC_FUNC_SDC)]
puts $probe [list set inputs $inputs]
puts $probe [list set output $slacks]
puts $probe [list source [file join [file dirname [info script]] timing_model.tcl]]
puts $probe {
  foreach library $libraries { read_liberty $library }
  read_db $database
  read_spef $spef
  rename ::set_input_delay ::set_input_delay_kept
  proc ::set_input_delay {args} {}
  rename ::sta::set_driving_cell ::sta::set_driving_cell_kept
  rename ::set_driving_cell {}
  proc ::sta::set_driving_cell {args} {}
  interp alias {} ::set_driving_cell {} ::sta::set_driving_cell
  set ::clock_tree_built 1
  read_sdc $sdc
  rename ::set_input_delay {}
  rename ::set_input_delay_kept ::set_input_delay
  unset_case_analysis [get_ports {scan_en test_mode scan_in*}]
  set_propagated_clock [all_clocks]
  set_clock_latency -source 0 [all_clocks]
  set clock_ports [get_ports [lsort -unique [concat {*}[dict values $inputs]]]]
  set data_ports [get_ports [dict keys $inputs]]
  set clocked {}
  foreach slew [timing_model_slews] {
    set_input_transition $slew $clock_ports
    foreach data_slew [timing_model_slews] {
      set_input_transition $data_slew $data_ports
      dict set clocked $slew $data_slew [timing_model_input_slacks $inputs]
    }
    puts "Views: input slacks with $slew ps at the clock"
  }
  set_input_transition 0 [concat $clock_ports $data_ports]
  unset_timing_derate
  set underated [timing_model_input_slacks $inputs]
  set out [open $output w]
  puts $out [list set clocked $clocked]
  puts $out [list set underated $underated]
  close $out
}
close $probe
exec openroad -no_init -no_splash -exit -threads 1 $slacks.run >@ stdout 2>@ stderr
source $slacks
file delete $slacks $slacks.run
set derated [dict get $clocked [lindex [timing_model_slews] 0] [lindex [timing_model_slews] 0]]

# Write the late and early models, their clock-to-output tables measured in
# the block over the clock's transition at the pin and the load, with the port
# nets' parasitics annotated again at each load, their setup and hold tables
# over the clock's and the data's transitions, and each input pin's
# capacitance range
set port_spef [file join $views iqc_${corner}_ports.spef]
timing_model_port_spef $spef $port_spef
unset_timing_derate
write_timing_models $model $views/iqc_$corner.lib iqc_$corner $views/iqc_${corner}_early.lib iqc_${corner}_early 5.0 \
  $derated $underated [list read_spef $port_spef] $clocked
file delete $model $port_spef
puts "Views: iqc_$corner.lib, iqc_${corner}_early.lib"
