# Two abutted IQC macros: limits from the specification

kind = "block"
kit = "asap7"

# The synthesized netlist holds the two instances only; the port buffers are
# placed by the flow and are not counted here
cells = 200

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Clocks by mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 4.0

[[timing.clock]]
name = ["clk", "pclk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# Outer port budgets in both modes follow the instances' own budgets and their
# clock insertion behind the pair's clock ports, so they stand in the level's
# own configuration

# Drivers and loads in every mode
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0
