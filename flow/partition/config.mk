PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))../..)
HOOKS := $(PROJECT_DIR)/flow/scripts

export DESIGN_NAME = mre_partition
export PLATFORM = asap7

# libraries
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast

MACROS = fakeram7_256x32 fakeram_256x64 fakeregfile_128x64
MACRO_LIBS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(MACRO_LIBS)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(MACRO_LIBS)

# wire estimates on layer values fitted to sign-off's extraction (run C1), which the platform's own overstate;
# the ECO's values carry the updated kit's capacitance
ifeq ($(FLOW_VARIANT),eco)
export LAYER_PARASITICS_FILE = $(HOOKS)/layer_rc_eco.tcl
else
export LAYER_PARASITICS_FILE = $(HOOKS)/layer_rc.tcl
endif

# floorplan
export OUTLINE_UTILIZATION = 53
# one macro height and a little over, in steps of eight rows: with the node banks side by side the die comes near 2.2:1
export OUTLINE_HEIGHT = 84
# the outline of release 1.0, which the top's die, spine and channels follow
export OUTLINE_WIDTH = 106.272
# walk logic between the node banks, wide enough for rows with taps
export WALK_CHANNEL = 14.8
# one tap master at both levels, the top's first threshold voltage
export TAP_CELL_NAME = TAPCELL_ASAP7_75t_R
export PRE_FLOORPLAN_TCL = $(HOOKS)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(HOOKS)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(HOOKS)/macro_place.tcl
export POST_MACRO_PLACE_TCL = $(HOOKS)/macro_blockages.tcl
export PDN_TCL = $(HOOKS)/pdn.tcl
export POST_PDN_TCL = $(HOOKS)/pins.tcl

# routing
export MAX_ROUTING_LAYER = M6

# the stages after the scan stitch, and the kit-update ECO, run as their own variants of the flow
ifneq ($(filter scan eco,$(FLOW_VARIANT)),)
export CONSTRAINTS_FILE = $(SDC_FILE)

# clock tree
export PRE_CTS_TCL = $(HOOKS)/cts_memories.tcl
export POST_CTS_TCL = $(HOOKS)/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# the router's own bounds on skew and sink slew come from its make include
export CTS_ARGS = -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -root_buf BUFx12_ASAP7_75t_L -sink_clustering_enable -repair_clock_nets $(ROUTER_CTS_ARGS)
export HOLD_SLACK_MARGIN = 10
# the kit update's capacitance costs the release ready paths about 20 ps, and their hold delay shares cells with
# the setup path, so setup repair keeps 30 ps in hand
export SETUP_SLACK_MARGIN = 30

# routing and finishing
export PRE_GLOBAL_ROUTE_TCL = $(HOOKS)/global_route_corners.tcl
export POST_GLOBAL_ROUTE_TCL = $(HOOKS)/stage_timing.tcl
export POST_FINAL_REPORT_TCL = $(HOOKS)/stage_timing.tcl
export SKIP_ANTENNA_REPAIR = 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
export GDS_ALLOW_EMPTY = fake.*
endif
