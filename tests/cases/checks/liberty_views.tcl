# Test views of iqc

# Read the database at one corner, as VIEW_CORNER (SS, TT or FF) names it
set corner $::env(VIEW_CORNER)
set libraries $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavour {LVT RVT SLVT} {
  foreach {group version} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $libraries/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_$version.lib.gz
  }
  read_liberty $::env(CHECKS_LIBERTY)/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
}
foreach macro {fakeram_256x64 fakeram7_256x32 fakeram7_64x256 fakeram7_128x64} {
  read_liberty $libraries/$macro.lib
}
read_db $::env(VIEW_ODB)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

# Write the view under the constraints for views
read_sdc $::env(VIEW_SDC)
set model $::env(VIEW_LIB).model
write_timing_model -library_name iqc_$corner -cell_name iqc $model
source flow/iqc/timing_model.tcl
set inputs [timing_model_constrained_inputs $model]
set derated [timing_model_input_slacks $inputs]
unset_timing_derate
set underated [timing_model_input_slacks $inputs]
write_timing_models $model $::env(VIEW_LIB) iqc_$corner $::env(VIEW_EARLY_LIB) iqc_${corner}_early 5.0 $derated $underated
file delete $model
