# Constraints for the test views of iqc

# Clocks
create_clock -name clk -period 889 [get_ports clk]
create_clock -name pclk -period 4000 [get_ports pclk]
set_propagated_clock [all_clocks]
# No path between the asynchronous clocks is modelled
set_clock_groups -asynchronous -group clk -group pclk

# Functional mode
set_case_analysis 0 [get_ports {scan_en test_mode}]
set_case_analysis 0 [get_ports scan_in*]

# Port loads only. write_timing_model counts a driving cell into every arc,
# which the level above then counts again.
set_load 5 [all_outputs]

# Sign-off derates, under which the view's setup and hold arcs are written
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
