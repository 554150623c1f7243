CLUSTER_FLOW_HOME ?= $(or $(FLOW_HOME),/opt/orfs/flow)
CLUSTER_ROUTER ?= $(or $(ROUTER_EXE),/usr/local/bin/laypnr)
CLUSTER_THREADS ?= $(or $(THREADS),4)
CLUSTER_DONT_USE ?= $(or $(LAYOUT_DONT_USE),*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* ICG*)
CLUSTER_BUILD := $(CURDIR)/build/cluster
CLUSTER_NETLIST ?= build/cluster/synth.v
CLUSTER_PARTITION_LEF ?= build/partition/final.lef
CLUSTER_PARTITION_SLOW ?= build/partition/final_slow.lib
CLUSTER_PARTITION_SLOW_SLACK ?= build/partition/final_slow_slack.tsv
CLUSTER_PARTITION_FAST ?= build/partition/final_fast.lib
CLUSTER_PARTITION_TYPICAL ?= build/partition/final_typical.lib
CLUSTER_PARTITION_GDS ?= build/partition/final.gds
CLUSTER_SDC ?= constraints/mre_cluster.func.sdc
CLUSTER_RESULTS := $(CLUSTER_BUILD)/flow/results/asap7/mre_cluster/base
CLUSTER_REPORTS := $(CLUSTER_BUILD)/flow/reports/asap7/mre_cluster/base
CLUSTER_LOG := $(CLUSTER_BUILD)/layout.log

# the partition's views are copied at the floorplan, so that every later stage sees the ones it was placed with
CLUSTER_VIEWS := $(CLUSTER_BUILD)/flow/partition
CLUSTER_LEF := $(CLUSTER_VIEWS)/mre_partition.lef

# the netlist comes from synthesis, so the flow's own synthesis step is marked as done
CLUSTER_ORFS = $(MAKE) --no-print-directory -f $(CLUSTER_FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/cluster/config.mk FLOW_HOME=$(CLUSTER_FLOW_HOME) WORK_HOME=$(CLUSTER_BUILD)/flow \
	OPENROAD_EXE=$(CLUSTER_ROUTER) NUM_CORES=$(CLUSTER_THREADS) SDC_FILE=$(abspath $(CLUSTER_SDC)) \
	DONT_USE_CELLS='$(CLUSTER_DONT_USE) $(ECO_DONT_USE)' SYNTH_NETLIST_FILES=$(abspath $(CLUSTER_NETLIST)) PARTITION_LEF=$(CLUSTER_LEF) \
	CLUSTER_BUILD=$(CLUSTER_BUILD) TRUNK_LAYERS_TCL=$(CURDIR)/tools/trunk_layers.tcl \
	-o $(CLUSTER_RESULTS)/1_2_yosys.v -o $(CLUSTER_RESULTS)/1_2_yosys.sdc

# $(call cluster_flow,targets): stages or scripts of the flow, logged
define cluster_flow
	@echo "layout of mre_cluster: $1"
	@$(CLUSTER_ORFS) $1 >> $(CLUSTER_LOG) 2>&1 || { tail -30 $(CLUSTER_LOG); exit 1; }
endef

# $(call cluster_script,script,extra settings): a script of OpenROAD commands on the router, with the flow's variables
cluster_script = $(call cluster_flow,run RUN_SCRIPT=$(CURDIR)/flow/cluster/$1 RUN_LOG_NAME_STEM=$(basename $1) $2)

# $(call cluster_picture,stage): pictures come from OpenROAD, which can't read the router's database, so they start from DEF
cluster_picture = $(call cluster_script,picture.tcl,OPENROAD_EXE=$(shell command -v openroad) QT_QPA_PLATFORM=offscreen CLUSTER_STAGE=$1)

.PHONY: cluster-floorplan cluster-place cluster-grt cluster-layout

cluster-floorplan: $(CLUSTER_NETLIST) $(CLUSTER_PARTITION_LEF) $(CLUSTER_PARTITION_SLOW) $(CLUSTER_PARTITION_FAST) \
  $(CLUSTER_PARTITION_SLOW_SLACK) \
  $(CLUSTER_PARTITION_TYPICAL) $(CLUSTER_PARTITION_GDS)
	@mkdir -p $(CLUSTER_RESULTS) $(CLUSTER_VIEWS)
	@rm -f $(CLUSTER_LOG) $(CLUSTER_VIEWS)/*
	cp $(CLUSTER_PARTITION_LEF) $(CLUSTER_LEF)
	cp $(CLUSTER_PARTITION_SLOW) $(CLUSTER_VIEWS)/mre_partition_slow.lib
	python3 flow/scripts/budget_view.py $(CLUSTER_PARTITION_SLOW) $(CLUSTER_PARTITION_SLOW_SLACK) \
	  --setup-only --out $(CLUSTER_VIEWS)/mre_partition_slow_budget.lib
	cp $(CLUSTER_PARTITION_FAST) $(CLUSTER_VIEWS)/mre_partition_fast.lib
	cp $(CLUSTER_PARTITION_TYPICAL) $(CLUSTER_VIEWS)/mre_partition_typical.lib
	$(if $(wildcard $(CLUSTER_PARTITION_GDS)),cp $(CLUSTER_PARTITION_GDS) $(CLUSTER_VIEWS)/mre_partition.gds)
	cp $(CLUSTER_NETLIST) $(CLUSTER_RESULTS)/1_2_yosys.v
	cp $(CLUSTER_SDC) $(CLUSTER_RESULTS)/1_2_yosys.sdc
	$(call cluster_flow,do-1_synth do-floorplan)
	$(call cluster_script,export.tcl,CLUSTER_STAGE=2_floorplan CLUSTER_DEF=floorplan.def)
	$(call cluster_script,bumps.tcl)
	@grep -h "^bumps:" $(CLUSTER_BUILD)/flow/logs/asap7/mre_cluster/base/bumps.log
	$(call cluster_picture,floorplan)

$(CLUSTER_RESULTS)/2_floorplan.odb:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) cluster-floorplan

# setup repair after detailed placement, whose database the later stages take as the placement
cluster-place: $(CLUSTER_RESULTS)/2_floorplan.odb
	$(call cluster_flow,do-place do-3_6_place_repair_timing)
	cp $(CLUSTER_REPORTS)/scan_chains.rpt $(CLUSTER_BUILD)/scan_chains.rpt
	@grep -h "^scan stitch\|^scan swap" $(CLUSTER_BUILD)/flow/logs/asap7/mre_cluster/base/2_1_floorplan.log \
	  $(CLUSTER_BUILD)/flow/logs/asap7/mre_cluster/base/3_3_place_gp.log
	cp $(CLUSTER_RESULTS)/3_6_place_repair_timing.odb $(CLUSTER_RESULTS)/3_place.odb
	$(call cluster_script,export.tcl,CLUSTER_STAGE=3_place CLUSTER_DEF=place.def)
	$(call cluster_script,timing.tcl,CLUSTER_STAGE=3_place)
	cp $(CLUSTER_REPORTS)/3_place.timing.rpt $(CLUSTER_BUILD)/place_timing.rpt
	@sed -n '1,3p' $(CLUSTER_BUILD)/place_timing.rpt
	$(call cluster_picture,place)

$(CLUSTER_RESULTS)/3_place.odb:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) cluster-place

cluster-grt: $(CLUSTER_RESULTS)/3_place.odb
	$(call cluster_script,global_route.tcl)
	cp $(CLUSTER_BUILD)/flow/logs/asap7/mre_cluster/base/global_route.log $(CLUSTER_BUILD)/global_route.log
	$(call cluster_picture,congestion)
	tclsh $(CURDIR)/flow/cluster/spine_usage.tcl $(CLUSTER_REPORTS)/global_route.guide $(CLUSTER_BUILD)/place.def \
	  $(CLUSTER_LEF) $(CLUSTER_REPORTS)/congestion.rpt > $(CLUSTER_BUILD)/spine_usage.rpt; \
	  status=$$?; sed -n '1,7p;$$p' $(CLUSTER_BUILD)/spine_usage.rpt; exit $$status

cluster-layout: cluster-floorplan
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) cluster-place
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) cluster-grt

.PHONY: cluster-cts
cluster-cts: $(CLUSTER_RESULTS)/3_place.odb
	$(call cluster_flow,do-cts)
	cp $(CLUSTER_REPORTS)/clock.rpt $(CLUSTER_BUILD)/clock.rpt
	@sed -n '1,23p' $(CLUSTER_BUILD)/clock.rpt
	$(call cluster_script,timing.tcl,CLUSTER_STAGE=4_cts)
	cp $(CLUSTER_REPORTS)/4_cts.timing.rpt $(CLUSTER_BUILD)/cts_timing.rpt
	@sed -n '1,11p' $(CLUSTER_BUILD)/cts_timing.rpt

$(CLUSTER_RESULTS)/4_cts.odb:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) cluster-cts

.PHONY: cluster-route cluster-gds
cluster-route: $(CLUSTER_RESULTS)/4_cts.odb
	$(call cluster_flow,do-route)
	$(call cluster_script,timing.tcl,CLUSTER_STAGE=5_route)
	cp $(CLUSTER_REPORTS)/5_route.timing.rpt $(CLUSTER_BUILD)/route_timing.rpt
	@sed -n '1,11p' $(CLUSTER_BUILD)/route_timing.rpt

$(CLUSTER_RESULTS)/5_route.odb:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) cluster-route

cluster-gds: $(CLUSTER_RESULTS)/5_route.odb
	$(call cluster_flow,do-finish do-gds)
	cp $(CLUSTER_RESULTS)/6_final.def $(CLUSTER_BUILD)/final.def
	cp $(CLUSTER_RESULTS)/6_final.gds $(CLUSTER_BUILD)/final.gds
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) cluster-netlist
	$(call cluster_picture,routed)

.PHONY: cluster-netlist cluster-picture
cluster-picture:
	$(call cluster_picture,routed)

.PHONY: cluster-netlist
cluster-netlist:
	$(call cluster_script,export.tcl,CLUSTER_STAGE=6_final CLUSTER_NETLIST_OUT=final.v)

# kit-update ECO of the top: the stock sign-off's routed top on the changed kit, with the partition's ECO views
CLUSTER_ECO_RESULTS := $(CLUSTER_BUILD)/flow/results/asap7/mre_cluster/eco
CLUSTER_ECO_LOGS := $(CLUSTER_BUILD)/flow/logs/asap7/mre_cluster/eco
CLUSTER_ECO_VIEWS := $(CLUSTER_BUILD)/flow/partition_eco
CLUSTER_ECO_OUT := $(CLUSTER_BUILD)/eco
CLUSTER_ECO_SETTINGS = FLOW_VARIANT=eco PLATFORM_DIR=$(abspath $(KIT_OUT)) ECO_SWAPS=$(abspath $(KIT_OUT)/swaps.tsv) \
	ECO_SETUP_MARGIN=20 ECO_HOLD_MARGIN=5 ECO_CLOSURE_TCL=$(CURDIR)/flow/cluster/eco_closure.tcl

.PHONY: cluster-eco cluster-eco-signoff
cluster-eco: private ECO_DONT_USE = $(strip $(file < $(KIT_OUT)/banned_cells.txt))
cluster-eco: CLUSTER_LEF = $(CLUSTER_ECO_VIEWS)/mre_partition.lef
cluster-eco: partition-eco partition-eco-views $(KIT_OUT)/swaps.tsv
	@test -f $(CLUSTER_RESULTS)/6_final.odb || { echo "cluster-eco: the stock top is not routed"; exit 1; }
	@rm -rf $(CLUSTER_ECO_RESULTS) $(CLUSTER_ECO_VIEWS) && mkdir -p $(CLUSTER_ECO_RESULTS) $(CLUSTER_ECO_VIEWS) $(CLUSTER_ECO_OUT)
	cp $(ECO_OUT)/final.lef $(CLUSTER_ECO_VIEWS)/mre_partition.lef
	for corner in slow fast typical; do cp $(ECO_OUT)/final_$$corner.lib $(CLUSTER_ECO_VIEWS)/mre_partition_$$corner.lib; done
	python3 flow/scripts/budget_view.py $(ECO_OUT)/final_slow.lib $(ECO_OUT)/final_slow_slack.tsv \
	  --setup-only --out $(CLUSTER_ECO_VIEWS)/mre_partition_slow_budget.lib
	cp $(ECO_OUT)/final.gds $(CLUSTER_ECO_VIEWS)/mre_partition.gds
	cp $(CLUSTER_RESULTS)/6_final.odb $(CLUSTER_ECO_RESULTS)/6_0_start.odb
	cp $(CLUSTER_RESULTS)/6_final.sdc $(CLUSTER_ECO_RESULTS)/6_0_start.sdc
	$(call cluster_flow,run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=eco $(CLUSTER_ECO_SETTINGS))
	@grep -h "^eco " $(CLUSTER_ECO_LOGS)/eco.log
	$(call cluster_flow,do-6_final.sdc do-6_report do-gds $(CLUSTER_ECO_SETTINGS))
	cp $(CLUSTER_ECO_RESULTS)/6_final.def $(CLUSTER_ECO_OUT)/final.def
	cp $(CLUSTER_ECO_RESULTS)/6_final.gds $(CLUSTER_ECO_OUT)/final.gds
	$(call cluster_script,export.tcl,CLUSTER_STAGE=6_final CLUSTER_NETLIST_OUT=eco/final.v $(CLUSTER_ECO_SETTINGS))
	python3 kit/swap_cells.py $(KIT_OUT)/swaps.tsv $(CLUSTER_NETLIST) $(CLUSTER_ECO_OUT)/synth.v
	python3 kit/swap_cells.py $(KIT_OUT)/swaps.tsv $(CLUSTER_BUILD)/final.def $(CLUSTER_ECO_OUT)/start.def

cluster-eco-signoff:
	python3 checks/eco_check.py --level mre_cluster --start $(CLUSTER_BUILD)/final.def --final $(CLUSTER_ECO_OUT)/final.def \
	  --banned $(KIT_OUT)/banned_cells.txt --swaps $(KIT_OUT)/swaps.tsv
	signoff run signoff/mre_cluster_eco.toml $(SIGNOFF_FLAGS) $(ECO_SIGNOFF_FLAGS) --out $(CURDIR)/build/signoff/mre_cluster_eco

# the top's own views after the ECO, each Liberty file written in a session with one corner, on sign-off's
# extraction of that corner; make cluster-eco writes the DEF again, and the extraction and views follow it
.PHONY: cluster-eco-views
cluster-eco-views: $(CLUSTER_ECO_OUT)/final.lef $(CLUSTER_ECO_OUT)/final_slow.lib $(CLUSTER_ECO_OUT)/final_fast.lib \
  $(CLUSTER_ECO_OUT)/final_typical.lib

$(CLUSTER_ECO_OUT)/final.lef $(CLUSTER_ECO_OUT)/final_%.lib: CLUSTER_LEF = $(CLUSTER_ECO_VIEWS)/mre_partition.lef

$(CLUSTER_ECO_OUT)/final.def $(CLUSTER_ECO_OUT)/final.gds $(CLUSTER_ECO_OUT)/synth.v $(CLUSTER_ECO_OUT)/start.def:
	@echo "$@: the top's ECO has not run (make cluster-eco)"; exit 1

$(CLUSTER_ECO_OUT)/final.lef: $(CLUSTER_ECO_OUT)/final.def flow/scripts/final_abstract.tcl
	$(call cluster_flow,run RUN_SCRIPT=$(CURDIR)/flow/scripts/final_abstract.tcl RUN_LOG_NAME_STEM=final_abstract \
	  $(CLUSTER_ECO_SETTINGS))
	cp $(CLUSTER_ECO_RESULTS)/mre_cluster.lef $@

$(CLUSTER_ECO_OUT)/final_%.lib: $(CLUSTER_ECO_OUT)/final.def $(CLUSTER_ECO_EXTRACTION)/parasitics.done \
  flow/scripts/final_timing_view.tcl flow/scripts/parasitic_annotation.tcl $(TIMING_VIEW_TCL) $(CLUSTER_SDC)
	$(call cluster_flow,run RUN_SCRIPT=$(CURDIR)/flow/scripts/final_timing_view.tcl RUN_LOG_NAME_STEM=final_timing_view_$* \
	  TIMING_VIEW_TCL=$(abspath $(TIMING_VIEW_TCL)) PARTITION_LIB=$(CLUSTER_ECO_VIEWS)/mre_partition_slow.lib \
	  $(CLUSTER_ECO_SETTINGS) CORNERS=$* \
	  TIMING_VIEW_SPEF=$(abspath $(CLUSTER_ECO_EXTRACTION))/parasitics/$(call view_corner,$*).spef)
	cp $(CLUSTER_ECO_RESULTS)/mre_cluster_$*.lib $@

# netlists of the top after the ECO, with and without supply pins
.PHONY: cluster-eco-netlists
cluster-eco-netlists: CLUSTER_LEF = $(CLUSTER_ECO_VIEWS)/mre_partition.lef
cluster-eco-netlists:
	$(call cluster_flow,run RUN_SCRIPT=$(CURDIR)/flow/handoff/netlists.tcl RUN_LOG_NAME_STEM=netlists \
	  HANDOFF_DIR=$(abspath $(HANDOFF)) $(CLUSTER_ECO_SETTINGS))
