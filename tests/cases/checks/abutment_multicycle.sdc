# A chained bit given a second clk cycle in the views' session

# Give u_lower/north_obs_valid two cycles for setup, and keep its hold check on the launch edge
set_multicycle_path -setup 2 -to [get_pins u_lower/north_obs_valid]
set_multicycle_path -hold 1 -to [get_pins u_lower/north_obs_valid]
