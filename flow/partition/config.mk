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

# floorplan
export OUTLINE_UTILIZATION = 53
export OUTLINE_HEIGHT = 88
export PRE_FLOORPLAN_TCL = $(HOOKS)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(HOOKS)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(HOOKS)/macro_place.tcl
export POST_MACRO_PLACE_TCL = $(HOOKS)/macro_blockages.tcl
export PDN_TCL = $(HOOKS)/pdn.tcl
export POST_PDN_TCL = $(HOOKS)/pins.tcl

# routing
export MAX_ROUTING_LAYER = M6
