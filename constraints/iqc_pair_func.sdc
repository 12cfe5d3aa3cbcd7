# IQC pair functional mode

# Clocks
create_clock -name clk -period 889 [get_ports clk]
create_clock -name pclk -period 4000 [get_ports pclk]
set_clock_uncertainty -setup 27 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]

# Scan shift is off in functional operation
set_case_analysis 0 [get_ports scan_en]
# The scan inputs carry no functional data
set_case_analysis 0 [get_ports scan_in*]
# The reset synchronizers of both instances stay in circuit in functional operation
set_case_analysis 0 [get_ports test_mode]
# scan_en holds the scan outputs of both instances low, which their Liberty views
# cannot show, so the constant is set on the instance pins
set_case_analysis 0 [get_pins {u_upper/scan_out* u_lower/scan_out*}]

# Port environment
set_load 5 [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The pair has no registers, so its budgets count from the clock ports. Each is
# the instance's own budget moved by the clock insertion in front of the
# instance's registers and by the port path, at this corner.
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

# West samples and kernel selection of both instances
set west_inputs [get_ports {upper_din_* upper_cfg_* lower_din_* lower_cfg_*}]
set budget [iqc_pair_budget $budget_row func west clk]
set_input_delay {*}$clk_arrival -max [dict get $budget input_max] $west_inputs
set_input_delay {*}$clk_arrival -min [dict get $budget input_min] $west_inputs

# East samples
set east_outputs [get_ports {upper_dout_* lower_dout_*}]
set budget [iqc_pair_budget $budget_row func east clk]
set_output_delay {*}$clk_arrival -max [dict get $budget output_max] $east_outputs
set_output_delay {*}$clk_arrival -min [dict get $budget output_min] $east_outputs

# Chained buses into u_upper and out of u_lower
set budget [iqc_pair_budget $budget_row func north clk]
set_input_delay {*}$clk_arrival -max [dict get $budget input_max] [get_ports north_*]
set_input_delay {*}$clk_arrival -min [dict get $budget input_min] [get_ports north_*]
set budget [iqc_pair_budget $budget_row func south clk]
set_output_delay {*}$clk_arrival -max [dict get $budget output_max] [get_ports south_*]
set_output_delay {*}$clk_arrival -min [dict get $budget output_min] [get_ports south_*]

# APB of both instances
set apb_inputs [get_ports {*_paddr* *_psel *_penable *_pwrite *_pwdata* *_pstrb* *_pprot*}]
set apb_outputs [get_ports {*_prdata* *_pready *_pslverr *_irq}]
set budget [iqc_pair_budget $budget_row func apb pclk]
set_input_delay {*}$pclk_arrival -max [dict get $budget input_max] $apb_inputs
set_input_delay {*}$pclk_arrival -min [dict get $budget input_min] $apb_inputs
set_output_delay {*}$pclk_arrival -max [dict get $budget output_max] $apb_outputs
set_output_delay {*}$pclk_arrival -min [dict get $budget output_min] $apb_outputs

# The resets are asynchronous at the pins and enter each instance's reset
# synchronizers, so they are bounded like crossings
set_max_delay -ignore_clock_latency 889 -from [get_ports {rst_n presetn}]
# No hold relation for an asynchronous input
set_false_path -hold -from [get_ports {rst_n presetn}]
