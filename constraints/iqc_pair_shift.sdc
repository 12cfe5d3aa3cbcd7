# IQC pair scan shift mode

# Clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 27 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]

# Every flop takes its scan input and every clock gate is open while shifting
set_case_analysis 1 [get_ports scan_en]
# The raw reset pins drive the registers while testing
set_case_analysis 1 [get_ports test_mode]

# Port environment
set_load 5 [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The pair has no registers, so the budgets count from the clock ports. Each is
# the instance's own shift budget, 40% of the period on either side, moved by
# the clock insertion in front of the instance's registers and by the port
# path, at this corner.
source /opt/signoff/sdc.tcl
# A test may name another table in IQC_PAIR_BUDGETS
if {[info exists ::env(IQC_PAIR_BUDGETS)]} {
  source $::env(IQC_PAIR_BUDGETS)
} else {
  source [file join [file dirname [info script]] iqc_pair_budgets.tcl]
}
set budget_row [iqc_pair_row]
set clk_arrival [at_mean_arrival clk]
set pclk_arrival [at_mean_arrival pclk]

# Scan chains 0 to 13 shift on clk and 14 to 15 on pclk, through u_upper and then u_lower
set clk_scan_in {}
set clk_scan_out {}
set pclk_scan_in {}
set pclk_scan_out {}
for {set chain 0} {$chain < 16} {incr chain} {
  set domain [expr {$chain < 14 ? "clk" : "pclk"}]
  lappend ${domain}_scan_in "scan_in\[$chain\]"
  lappend ${domain}_scan_out "scan_out\[$chain\]"
}

# Ports on clk
set budget [iqc_pair_budget $budget_row shift all clk]
set clk_inputs [get_ports [concat {*_din_* *_cfg_* north_*} $clk_scan_in]]
set clk_outputs [get_ports [concat {*_dout_* south_*} $clk_scan_out]]
set_input_delay {*}$clk_arrival -max [dict get $budget input_max] $clk_inputs
set_input_delay {*}$clk_arrival -min [dict get $budget input_min] $clk_inputs
set_output_delay {*}$clk_arrival -max [dict get $budget output_max] $clk_outputs
set_output_delay {*}$clk_arrival -min [dict get $budget output_min] $clk_outputs

# Ports on pclk
set budget [iqc_pair_budget $budget_row shift all pclk]
set pclk_inputs [get_ports [concat {*_paddr* *_psel *_penable *_pwrite *_pwdata* *_pstrb* *_pprot*} $pclk_scan_in]]
set pclk_outputs [get_ports [concat {*_prdata* *_pready *_pslverr *_irq} $pclk_scan_out]]
set_input_delay {*}$pclk_arrival -max [dict get $budget input_max] $pclk_inputs
set_input_delay {*}$pclk_arrival -min [dict get $budget input_min] $pclk_inputs
set_output_delay {*}$pclk_arrival -max [dict get $budget output_max] $pclk_outputs
set_output_delay {*}$pclk_arrival -min [dict get $budget output_min] $pclk_outputs

# The resets are asynchronous at the pins and reach every register through the test bypass, so they are bounded like crossings
set_max_delay -ignore_clock_latency 10000 -from [get_ports {rst_n presetn}]
# No hold relation for an asynchronous input
set_false_path -hold -from [get_ports {rst_n presetn}]
