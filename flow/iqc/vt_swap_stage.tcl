# Threshold voltage swap on the ECO's routed block

# Read the routed block as the ECO wrote it, ahead of its extraction, with the
# ECO's parasitics. A database written after extract_parasitics has lost the
# router's patches, and its GDS then misses wires of the database.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_1_eco.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(IQC_FLOW_SDC)
foreach corner $::env(CORNERS) { read_spef -corner $corner $::env(RESULTS_DIR)/6_eco_end.spef }

source [file join [file dirname [info script]] vt_swap.tcl]
