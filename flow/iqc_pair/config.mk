# IQC pair flow settings

PAIR_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
PAIR_FLOW := $(PAIR_ROOT)/flow/iqc_pair
PAIR_DESIGN ?= $(PAIR_ROOT)/designs/iqc_pair.json

export DESIGN_NAME = iqc_pair
export DESIGN_NICKNAME = iqc_pair
export PLATFORM = asap7

# Design. Both instances are the hardened iqc, so synthesis keeps its ports only.
# The front end still resolves every cell that iqc's RTL names, and takes the
# SRAMs and kit cells as black boxes once a macro Liberty is listed.
export VERILOG_FILES := $(addprefix $(PAIR_ROOT)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PAIR_DESIGN)))
export SYNTH_HDL_FRONTEND = slang
export SYNTH_BLACKBOXES = iqc
export ADDITIONAL_LIBS = $(foreach sram,fakeram_256x64 fakeram7_256x32 fakeram7_64x256 fakeram7_128x64,$(PLATFORM_DIR)/lib/NLDM/$(sram).lib)
export SDC_FILE = $(PAIR_FLOW)/iqc_pair_flow.sdc
export PAIR_FUNC_SDC = $(PAIR_ROOT)/constraints/iqc_pair_func.sdc
export PAIR_SHIFT_SDC = $(PAIR_ROOT)/constraints/iqc_pair_shift.sdc

# Views of iqc, as make views writes them
PAIR_IQC_VIEWS ?= $(PAIR_ROOT)/build/iqc/views
export ADDITIONAL_LEFS = $(PAIR_IQC_VIEWS)/iqc.lef
export ADDITIONAL_GDS = $(PAIR_IQC_VIEWS)/iqc.gds

# Libraries. The iqc Liberty enters the corners only, so that synthesis
# needs no view of it.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PAIR_IQC_VIEWS)/iqc_SS.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PAIR_IQC_VIEWS)/iqc_FF.lib

# Floorplan: the instances abut north to south inside a margin for the port
# buffers, of one step of the stacking grid
export PRE_FLOORPLAN_TCL = $(PAIR_FLOW)/outline.tcl
export PAIR_MARGIN_UM = 8.64
export CORE_MARGIN_UM = 1.08
export MACRO_PLACEMENT_TCL = $(PAIR_FLOW)/instances.tcl
export POST_MACRO_PLACE_TCL = $(PAIR_FLOW)/pins.tcl
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export MACRO_PLACE_HALO = 1 1

# Taps and power grid
export TAPCELL_TCL = $(PAIR_ROOT)/flow/iqc/taps.tcl
export TAP_PITCH_UM = 40
export PDN_TCL = $(PAIR_FLOW)/pdn.tcl
export POST_PDN_TCL = $(PAIR_FLOW)/pdn_instances.tcl

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export IQC_TOP_SUPPLY_LAYER = M9
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# Placement: port buffers only
export PLACE_DENSITY = 0.40
export BUFFER_PORTS_ARGS = -buffer_cell BUFx2_ASAP7_75t_L
export GPL_ROUTABILITY_DRIVEN = 0

# Clock buffers onto the supply stacks
export POST_CTS_TCL = $(PAIR_FLOW)/clock_buffers.tcl

# Chained nets across the seam
export POST_DETAIL_ROUTE_TCL = $(PAIR_FLOW)/seam_wires.tcl

# Drop analysis needs resistance on the strap layers
export PRE_FINAL_REPORT_TCL = $(PAIR_ROOT)/flow/iqc/strap_rc.tcl

# The SRAM macros inside iqc have no layout in the kit
export GDS_ALLOW_EMPTY = fakeram.*

# Rebuild a stage when the content of one of its hooks changes
STAMP_DIR = $(or $(WORK_HOME),.)/stamps
include $(PAIR_ROOT)/flow/stamps.mk
PAIR_RESULTS = $(or $(WORK_HOME),.)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/$(or $(FLOW_VARIANT),base)
$(PAIR_RESULTS)/1_synth.odb: $(call stamp,$(PAIR_FUNC_SDC) $(PAIR_ROOT)/constraints/iqc_pair_budgets.tcl)
$(PAIR_RESULTS)/2_1_floorplan.odb: $(call stamp,$(PRE_FLOORPLAN_TCL))
$(PAIR_RESULTS)/2_2_floorplan_macro.odb: $(call stamp,$(MACRO_PLACEMENT_TCL) $(POST_MACRO_PLACE_TCL))
$(PAIR_RESULTS)/2_4_floorplan_pdn.odb: $(call stamp,$(POST_PDN_TCL))
$(PAIR_RESULTS)/4_1_cts.odb: $(call stamp,$(POST_CTS_TCL))
$(PAIR_RESULTS)/5_2_route.odb: $(call stamp,$(POST_DETAIL_ROUTE_TCL))
