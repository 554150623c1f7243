CLUSTER_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
CLUSTER_ROOT := $(abspath $(CLUSTER_FLOW)/../..)

export DESIGN_NAME = mre_cluster
export DESIGN_NICKNAME = mre_cluster
export PLATFORM = asap7

# design
export SYNTH_NETLIST_FILES ?= $(CLUSTER_ROOT)/build/cluster/synth.v
export SDC_FILE = $(CLUSTER_ROOT)/constraints/mre_cluster.func.sdc
export PARTITION_LEF ?= $(CLUSTER_ROOT)/build/partition/mre_partition.lef
# the top is laid out and repaired against the partition's port budgets: its slow view for the layout carries on
# each port's late arc the setup slack that the partition alone has there (flow/scripts/budget_view.py), so that a
# top's side that takes more than the budget fails in the layout. The top's own views are written on the partition's
# real view, and sign-off and the checks read only that one.
export PARTITION_LIB ?= $(firstword $(wildcard $(dir $(PARTITION_LEF))mre_partition_slow_budget.lib) \
  $(wildcard $(dir $(PARTITION_LEF))mre_partition_slow.lib))
export PARTITION_GDS ?= $(wildcard $(dir $(PARTITION_LEF))mre_partition.gds)
export ADDITIONAL_LEFS = $(PARTITION_LEF)
export PARTITION_FAST_LIB ?= $(wildcard $(dir $(PARTITION_LEF))mre_partition_fast.lib)
export ADDITIONAL_LIBS = $(PARTITION_LIB)
export ADDITIONAL_GDS = $(PARTITION_GDS)

# slow corner, every threshold voltage that synthesis may use
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PARTITION_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PARTITION_FAST_LIB)
export PARTITION_TYPICAL_LIB ?= $(wildcard $(dir $(PARTITION_LEF))mre_partition_typical.lib)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(PARTITION_TYPICAL_LIB)
export ASAP7_USE_VT = RVT LVT SLVT

# the ECO estimates changed nets on layer values fitted to sign-off's extraction on the updated kit (run C1). The
# stock layout keeps the platform's values, because no one set of layer values fits both the top's clock trunk and
# its crowded spine, and the fitted ones read the crossbar paths up to 77 ps fast.
ifeq ($(FLOW_VARIANT),eco)
export LAYER_PARASITICS_FILE = $(CLUSTER_ROOT)/flow/scripts/layer_rc_eco.tcl
endif

# floorplan
export CLUSTER_MARGIN = 2
export CLUSTER_CHANNEL = 8
# the spine is sized by the wires along it: at 32 um the route overflowed beside the crossbar, at 34 um it
# still did by 2 tracks once every port had its buffer, and at 36.18 um one M6 edge under a partition's spine
# pins stayed a track over
export CLUSTER_SPINE ?= 36.6
# the release gates sit in rows between the die edge and the release pins, so that rel_valid leaves straight
# from its partition pin instead of detouring through the spine
export CLUSTER_STRIP_GAP = 0.54
export CLUSTER_SPINE_KEEPOUT = 2
CLUSTER_OUTLINE = tclsh $(CLUSTER_FLOW)/outline.tcl $(1) $(PARTITION_LEF) $(CLUSTER_MARGIN) $(CLUSTER_CHANNEL) \
	$(CLUSTER_SPINE) $(CLUSTER_STRIP_GAP)
export DIE_AREA = $(shell $(call CLUSTER_OUTLINE,die))
export CORE_AREA = $(shell $(call CLUSTER_OUTLINE,core))
export MACRO_PLACEMENT_TCL = $(CLUSTER_FLOW)/floorplan.tcl
# the top's flops become scan flops as in the partition, and the chains are stitched by location once placed
export POST_FLOORPLAN_TCL = $(CLUSTER_ROOT)/flow/scripts/scan_swap.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = $(CLUSTER_STRIP_GAP)
export PDN_TCL = $(CLUSTER_FLOW)/pdn.tcl
export CLUSTER_BUMP_PITCH = 50
export CLUSTER_BUMP_PAD = 16

# routing layers
# M8 and M9 carry only the supply mesh
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# placement
export PLACE_DENSITY ?= 0.55
# routes along the spine may use at most 85% of M4 and M6, so the placer spreads cells where they would exceed that
export GLOBAL_PLACEMENT_ARGS = -routability_target_rc_metric 0.85
export PRE_GLOBAL_PLACE_TCL = $(CLUSTER_FLOW)/place_padding.tcl
export POST_GLOBAL_PLACE_TCL = $(CLUSTER_FLOW)/scan_stitch.tcl

# clock tree
# the trunk and H-tree to the partitions are built by script, and the tree builder makes only the top's own trees
export PRE_CTS_TCL = $(CLUSTER_FLOW)/clock_trunk.tcl
export POST_CTS_TCL = $(CLUSTER_FLOW)/clock_balance.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CLUSTER_CONSTRAINTS = $(SDC_FILE)
# the global-route estimate reads hold at FF up to 12 ps better than sign-off's extraction (run C1). The release
# ready inputs get their hold delay inside the partitions, from their minimum budget, and a larger margin here would
# put it back on the shared wire from the port, where it also delays the setup path.
export HOLD_SLACK_MARGIN = 15

# routing and finishing
export PRE_FINAL_REPORT_TCL = $(CLUSTER_FLOW)/final_rc.tcl
export GDS_ALLOW_EMPTY = fake.*
