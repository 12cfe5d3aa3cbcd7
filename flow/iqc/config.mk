# IQC flow settings

IQC_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
IQC_FLOW := $(IQC_ROOT)/flow/iqc
IQC_DESIGN ?= $(IQC_ROOT)/designs/iqc.json

export DESIGN_NAME = iqc
export DESIGN_NICKNAME = iqc
export PLATFORM = asap7

# Design
export VERILOG_FILES := $(addprefix $(IQC_ROOT)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(IQC_DESIGN)))
export IQC_FLOW_SDC = $(IQC_FLOW)/iqc_flow.sdc
export SDC_FILE = $(IQC_FLOW_SDC)
export IQC_FUNC_SDC = $(IQC_ROOT)/constraints/iqc_func.sdc
export IQC_SHIFT_SDC = $(IQC_ROOT)/constraints/iqc_shift.sdc

# SRAM macros, whose Liberty is a typical view that serves both corners
IQC_SRAMS = fakeram_256x64 fakeram7_256x32 fakeram7_64x256 fakeram7_128x64
export ADDITIONAL_LEFS = $(foreach sram,$(IQC_SRAMS),$(PLATFORM_DIR)/lef/$(sram).lef)
export ADDITIONAL_LIBS = $(foreach sram,$(IQC_SRAMS),$(PLATFORM_DIR)/lib/NLDM/$(sram).lib)

# Libraries: LVT first, so that flops and clock buffers are LVT
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Synthesis for 889 ps at the slow corner, keeping the units apart for cell counts.
# The stock adder map and Yosys's own ABC pass give slow arithmetic at this clock.
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 889

# Floorplan: the outline follows the netlist's area, on the stacking grid of
# the horizontal layers up to the top supply layer and the vertical signal layers
export PRE_FLOORPLAN_TCL = $(IQC_FLOW)/outline.tcl
export POST_FLOORPLAN_TCL = $(IQC_FLOW)/scan_swap.tcl
export IO_CONSTRAINTS = $(IQC_FLOW)/pins.tcl
export FLOORPLAN_UTILIZATION = 54
export DIE_ASPECT = 1.25
export CORE_MARGIN_UM = 1.08
export TAP_PITCH_UM = 40

# Macros, keep-outs and channels
export MACRO_PLACEMENT_TCL = $(IQC_FLOW)/macros.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export CHANNEL_UTILIZATION = 40

# Taps and power grid
export TAPCELL_TCL = $(IQC_FLOW)/taps.tcl
export PDN_TCL = $(IQC_FLOW)/pdn.tcl
export POST_PDN_TCL = $(IQC_FLOW)/pdn_straps.tcl

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export IQC_TOP_SUPPLY_LAYER = M9
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# Placement and scan stitching
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(IQC_FLOW)/scan_stitch.tcl
export SCAN_CHAINS = 16
export SCAN_PCLK_CHAINS = 14 15
export PRE_DETAIL_PLACE_TCL = $(IQC_FLOW)/port_buffers.tcl
export POST_DETAIL_PLACE_TCL = $(IQC_FLOW)/place_checks.tcl

# Clock tree. The SRAM clocks are taken off before the tree and hung on it
# after, and the timing repair runs in the POST hook, once the constraints are
# read again on the built tree (SDC_FILE is unset by then).
export PRE_CTS_TCL = $(IQC_FLOW)/cts.tcl
export POST_CTS_TCL = $(IQC_FLOW)/cts_repair.tcl
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1

# Repair margins at both corners, for the gap to sign-off's extraction
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 6
export ECO_HOLD_MARGIN = 10

# Drop analysis needs resistance on the strap layers
export PRE_FINAL_REPORT_TCL = $(IQC_FLOW)/strap_rc.tcl

# Rebuild a stage when the content of one of its hooks changes
STAMP_DIR = $(or $(WORK_HOME),.)/stamps
include $(IQC_ROOT)/flow/stamps.mk
IQC_RESULTS = $(or $(WORK_HOME),.)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/$(or $(FLOW_VARIANT),base)
$(IQC_RESULTS)/1_synth.odb: $(call stamp,$(IQC_FUNC_SDC))
$(IQC_RESULTS)/2_1_floorplan.odb: $(call stamp,$(PRE_FLOORPLAN_TCL) $(POST_FLOORPLAN_TCL))
$(IQC_RESULTS)/2_4_floorplan_pdn.odb: $(call stamp,$(POST_PDN_TCL))
$(IQC_RESULTS)/3_3_place_gp.odb: $(call stamp,$(POST_GLOBAL_PLACE_TCL) $(IQC_FLOW)/spares.tcl)
$(IQC_RESULTS)/3_5_place_dp.odb: $(call stamp,$(PRE_DETAIL_PLACE_TCL) $(POST_DETAIL_PLACE_TCL))
$(IQC_RESULTS)/4_1_cts.odb: $(call stamp,$(PRE_CTS_TCL) $(POST_CTS_TCL) $(IQC_FLOW_SDC) $(IQC_FUNC_SDC))
