# IQC pair flow constraints

# Start from the functional mode, on the slow row of the budgets
set ::iqc_pair_flow_session 1
source $::env(PAIR_FUNC_SDC)

# Free the scan and test controls, which sign-off holds in every mode, so that
# buffer_ports gives them and the scan outputs port buffers like every other port
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_in*]
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_pins {u_upper/scan_out* u_lower/scan_out*}]

# scan_en and test_mode change only between test phases, so they are bounded like the resets
set_max_delay -ignore_clock_latency 889 -from [get_ports {scan_en test_mode}]
# No hold relation for a quasi-static input
set_false_path -hold -from [get_ports {scan_en test_mode}]

# Scan ports with the budgets of the functional ports on their clock
set clk_scan_in {}
set clk_scan_out {}
set pclk_scan_in {}
set pclk_scan_out {}
for {set chain 0} {$chain < 16} {incr chain} {
  set domain [expr {$chain < 14 ? "clk" : "pclk"}]
  lappend ${domain}_scan_in "scan_in\[$chain\]"
  lappend ${domain}_scan_out "scan_out\[$chain\]"
}
set budget [iqc_pair_budget $budget_row func west clk]
set_input_delay {*}$clk_arrival -max [dict get $budget input_max] [get_ports $clk_scan_in]
set_input_delay {*}$clk_arrival -min [dict get $budget input_min] [get_ports $clk_scan_in]
set_output_delay {*}$clk_arrival -max [dict get $budget output_max] [get_ports $clk_scan_out]
set_output_delay {*}$clk_arrival -min [dict get $budget output_min] [get_ports $clk_scan_out]
set budget [iqc_pair_budget $budget_row func apb pclk]
set_input_delay {*}$pclk_arrival -max [dict get $budget input_max] [get_ports $pclk_scan_in]
set_input_delay {*}$pclk_arrival -min [dict get $budget input_min] [get_ports $pclk_scan_in]
set_output_delay {*}$pclk_arrival -max [dict get $budget output_max] [get_ports $pclk_scan_out]
set_output_delay {*}$pclk_arrival -min [dict get $budget output_min] [get_ports $pclk_scan_out]
