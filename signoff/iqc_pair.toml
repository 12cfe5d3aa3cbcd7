include = "signoff/iqc_pair.limits.toml"
design = "designs/iqc_pair.json"
patience = 4

# The flow's work area and the iqc views that it placed
[vars]
work = "build/iqc_pair"
views = "build/iqc/views"

[files]
synth = "$work/results/asap7/iqc_pair/base/1_2_yosys.v"
odb = "$work/results/asap7/iqc_pair/base/6_final.odb"
gds = "$work/results/asap7/iqc_pair/base/6_final.gds"

# The specification gives pclk a period only, and the same uncertainty as clk serves it
[[timing.clock]]
name = ["pclk"]
modes = ["func"]
uncertainty_ns = [0.008, 0.027]

# Port budgets in both modes
#
# The pair has no registers, so its budgets count from its own clock ports,
# while each instance's registers are clocked C + L after them. The pair's SDC
# takes every budget from one table a corner (constraints/iqc_pair_budgets.tcl),
# derived from the instances' own budgets, insertion and port paths as the
# specification's section on pair port budgets gives it. Sign-off holds each
# SDC figure to the bounds below, which are the largest minimum and the
# smallest maximum over the corners (make pair-budgets prints both).
[[timing.port]]
name = ["*_din_*", "*_cfg_*"]
modes = ["func"]
input_ns = [0.284, 0.546]

[[timing.port]]
name = ["*_dout_*"]
modes = ["func"]
output_ns = [-0.223, 0.003]

[[timing.port]]
name = ["north_*"]
modes = ["func"]
input_ns = [0.284, 0.636]

[[timing.port]]
name = ["south_*"]
modes = ["func"]
output_ns = [-0.223, 0.093]

[[timing.port]]
name = ["*_paddr*", "*_psel", "*_penable", "*_pwrite", "*_pwdata*", "*_pstrb*", "*_pprot*"]
modes = ["func"]
input_ns = [0.178, 1.923]

[[timing.port]]
name = ["*_prdata*", "*_pready", "*_pslverr", "*_irq"]
modes = ["func"]
output_ns = [-0.155, 1.554]

[[timing.port]]
name = ["*_din_*", "*_cfg_*", "north_*", "*_dout_*", "south_*"]
modes = ["shift"]
input_ns = [0.276, 4.188]
output_ns = [-0.219, 3.656]

[[timing.port]]
name = ["*_paddr*", "*_psel", "*_penable", "*_pwrite", "*_pwdata*", "*_pstrb*", "*_pprot*", "*_prdata*", "*_pready", "*_pslverr", "*_irq"]
modes = ["shift"]
input_ns = [0.178, 4.123]
output_ns = [-0.155, 3.754]

# Scan ports of both clocks
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.276, 4.123]
output_ns = [-0.155, 3.656]

# Corners. Before the port buffers the netlist holds no kit cell, from which the
# flavours to load would follow, so the library of the port driver is named.
[[corner]]
name = "SS"
role = "slow"
extra_lib = ["$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz"]

[[corner]]
name = "TT"
role = "typical"
extra_lib = ["$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_LVT_TT_nldm_220122.lib.gz"]

[[corner]]
name = "FF"
role = "fast"
extra_lib = ["$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_LVT_FF_nldm_220122.lib.gz"]

[[mode]]
name = "func"
sdc = ["constraints/iqc_pair_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/iqc_pair_shift.sdc"]

# Hardened instances
[[macro]]
name = "iqc"
lef = "$views/iqc.lef"
gds = "$views/iqc.gds"
lib = { slow = "$views/iqc_SS.lib", typical = "$views/iqc_TT.lib", fast = "$views/iqc_FF.lib" }
model = ["rtl/iqc.sv"]

# Project SRAM models inside each instance
[[macro]]
name = "fakeram_256x64"
model = ["sram/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["sram/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["sram/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["sram/fakeram7_128x64.sv"]

# Resets
[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
reason = "each instance takes both resets through its own reset synchronizers, whose chains its own sign-off checks"

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains inside each instance are stitched by the iqc flow after its global placement"
