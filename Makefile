FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
BUILD := build
THREADS := 4

RTL_DIR := rtl
RTL := $(sort $(wildcard $(RTL_DIR)/*.sv))
PARTITION_RTL ?= $(RTL_DIR)/mre_partition.sv
CLUSTER_RTL ?= $(RTL_DIR)/mre_cluster.sv
PARTITION_SDC ?= constraints/mre_partition.func.sdc
CLUSTER_SDC ?= constraints/mre_cluster.func.sdc

# slow corner of every threshold voltage, macros last
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
SYNTH_LIBS := $(foreach vt,LVT RVT SLVT,$(sort $(wildcard $(LIB_DIR)/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*))) \
  $(addprefix $(LIB_DIR)/,fakeram7_256x32.lib fakeram_256x64.lib fakeregfile_128x64.lib)

include tools/tools.mk
include kit/kit.mk

PARTITION := $(BUILD)/partition
CLUSTER := $(BUILD)/cluster
STAMPS := $(PARTITION)/stamps
RESULTS := $(PARTITION)/flow/results/asap7/mre_partition/base
REPORTS := $(PARTITION)/flow/reports/asap7/mre_partition/base

.PHONY: all synth partition-synth cluster-synth partition-place partition-abstract partition-equivalence \
  partition-scan partition-cts partition-grt partition-route partition-final partition-views partition-signoff \
  model bench clean signoff cluster-signoff hierarchy-checks eco-hierarchy-checks view-gap view-gap-eco view-gap-self-test \
  port-gap port-gap-self-test rc-correlation rc-correlation-self-test pictures x-check scan-sim scan-sim-partition \
  scan-sim-cluster sim-checks-self-test x-check-handoff scan-sim-handoff scan-sim-handoff-partition \
  scan-sim-handoff-cluster docs ci-bench-cluster ci-bench-partition ci-early-partition ci-early-cluster \
  ci-floorplan FORCE
all: synth partition-place partition-abstract

# a stamp holds the hash of its prerequisites' content and of the settings given, and is rewritten only
# when that hash changes, so a stage is redone for a change of content and never for a date alone.
define content_stamp
	@mkdir -p $(@D)
	@{ echo '$(strip $1)' $(filter-out FORCE,$^); cat $(filter-out FORCE,$^); } | sha256sum > $@.new.$$$$ && \
	  if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; echo "$(@F) changed"; fi
endef

# synthesis
synth: partition-synth cluster-synth
partition-synth: $(PARTITION)/synth.v
cluster-synth: $(CLUSTER)/synth.v

$(STAMPS)/synth.hash: $(RTL) $(PARTITION_RTL) $(PARTITION_SDC) tools/synth.tcl FORCE
	$(call content_stamp,$(SYNTH_LIBS))

$(PARTITION)/synth.v: $(STAMPS)/synth.hash
	$(call synthesize,mre_partition,$(PARTITION),$(PARTITION_SDC),$(PARTITION_RTL),)
	@cat $(PARTITION)/cell_summary.rpt

$(CLUSTER)/stamps/synth.hash: $(RTL) $(CLUSTER_RTL) $(CLUSTER_SDC) tools/synth.tcl FORCE
	$(call content_stamp,$(SYNTH_LIBS))

$(CLUSTER)/synth.v: $(CLUSTER)/stamps/synth.hash
	$(call synthesize,mre_cluster,$(CLUSTER),$(CLUSTER_SDC),$(CLUSTER_RTL),mre_partition)
	@cat $(CLUSTER)/cell_summary.rpt

partition-equivalence: $(PARTITION)/synth.v
	$(call prove_equivalence,mre_partition,$(PARTITION)/equivalence,$(PARTITION_RTL),scan_out,$(PARTITION),core_clk)

# partition layout through global placement, one database per stage
$(STAMPS)/1_synth.hash: $(PARTITION)/synth.v $(PARTITION_SDC) flow/partition/config.mk FORCE
	$(call content_stamp,$(LAYOUT_DONT_USE))

$(RESULTS)/1_synth.odb: $(STAMPS)/1_synth.hash
	@mkdir -p $(RESULTS)
	cp $(PARTITION)/synth.v $(RESULTS)/1_2_yosys.v
	cp $(PARTITION_SDC) $(RESULTS)/1_2_yosys.sdc
	$(call layout,partition,do-1_synth,$(PARTITION_SDC))

define layout_stage
$(STAMPS)/$1.hash: $(STAMPS)/$2.hash $3 FORCE
	$$(call content_stamp)

$(RESULTS)/$1.odb: $(STAMPS)/$1.hash | $(RESULTS)/$2.odb
	$$(call layout,partition,do-$1,$(PARTITION_SDC))
endef

$(eval $(call layout_stage,2_1_floorplan,1_synth,flow/scripts/floorplan.tcl flow/scripts/scan_swap.tcl))
$(eval $(call layout_stage,2_2_floorplan_macro,2_1_floorplan,flow/scripts/macro_place.tcl flow/scripts/macro_blockages.tcl))
$(eval $(call layout_stage,2_3_floorplan_tapcell,2_2_floorplan_macro,))
$(eval $(call layout_stage,2_4_floorplan_pdn,2_3_floorplan_tapcell,flow/scripts/pdn.tcl flow/scripts/pins.tcl))
$(eval $(call layout_stage,3_1_place_gp_skip_io,2_4_floorplan_pdn,))
$(eval $(call layout_stage,3_2_place_iop,3_1_place_gp_skip_io,))
$(eval $(call layout_stage,3_3_place_gp,3_2_place_iop,))

# the floorplan copies that the placement steps read
$(RESULTS)/2_4_floorplan_pdn.odb: | $(RESULTS)/2_floorplan.sdc
$(RESULTS)/2_floorplan.sdc: $(RESULTS)/2_1_floorplan.odb
	cp $(RESULTS)/2_1_floorplan.sdc $@
$(RESULTS)/3_1_place_gp_skip_io.odb: | $(RESULTS)/2_floorplan.odb
$(RESULTS)/2_floorplan.odb: $(RESULTS)/2_4_floorplan_pdn.odb
	cp $< $@

# views of the placed partition, each redone when the placement or its own script changes
define layout_view
$(STAMPS)/$1.hash: $(STAMPS)/$2.hash $3 FORCE
	$$(call content_stamp)
endef

$(eval $(call layout_view,placed_def,3_3_place_gp,flow/scripts/write_def.tcl))
$(eval $(call layout_view,placed_timing,3_3_place_gp,flow/scripts/placed_timing.tcl))
$(eval $(call layout_view,picture,placed_def,flow/scripts/picture.tcl))
$(eval $(call layout_view,abstract,3_3_place_gp,flow/scripts/abstract.tcl))
$(eval $(call layout_view,timing_view,3_3_place_gp,flow/scripts/timing_view.tcl flow/scripts/corner_constraints.tcl \
  $(PARTITION_SDC)))

partition-place: $(PARTITION)/placed.def $(PARTITION)/placed_timing.rpt $(PARTITION)/placed.png $(PARTITION)/placed_checks.log

# the placed database fails on a constraint that matches nothing, an unconstrained endpoint, an illegal
# macro or an unconnected supply pin
$(PARTITION)/placed_checks.log: $(RESULTS)/3_3_place_gp.odb $(PARTITION_SDC) flow/scripts/placed_checks.tcl
	$(call layout_script,partition,flow/scripts/placed_checks.tcl,$(PARTITION_SDC))
	grep -h "placed design checks" $(BUILD)/partition/flow/logs/asap7/mre_partition/base/placed_checks.log > $@

$(PARTITION)/placed.def: $(STAMPS)/placed_def.hash | $(RESULTS)/3_3_place_gp.odb
	$(call layout_script,partition,flow/scripts/write_def.tcl,$(PARTITION_SDC))
	cp $(RESULTS)/3_3_place_gp.def $@

$(PARTITION)/placed_timing.rpt: $(STAMPS)/placed_timing.hash | $(RESULTS)/3_3_place_gp.odb
	$(call layout_script,partition,flow/scripts/placed_timing.tcl,$(PARTITION_SDC))
	cp $(REPORTS)/placed_timing.rpt $@
	@sed -n '1,4p' $@

$(PARTITION)/placed.png: $(STAMPS)/picture.hash | $(PARTITION)/placed.def
	DEF_FILE=$(PARTITION)/placed.def IMAGE_FILE=$@ PLATFORM_DIR=$(PLATFORM_DIR) QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit flow/scripts/picture.tcl > $(PARTITION)/picture.log 2>&1

# views for the top: the placed partition with its pins, and its timing at each corner in a session of its own
partition-abstract: $(PARTITION)/mre_partition.lef $(PARTITION)/mre_partition_slow.lib $(PARTITION)/mre_partition_fast.lib \
  $(PARTITION)/mre_partition_typical.lib

$(PARTITION)/mre_partition.lef: $(STAMPS)/abstract.hash | $(RESULTS)/3_3_place_gp.odb
	$(call layout_script,partition,flow/scripts/abstract.tcl,$(PARTITION_SDC))
	cp $(RESULTS)/mre_partition.lef $@

$(PARTITION)/mre_partition_%.lib: $(STAMPS)/timing_view.hash | $(RESULTS)/3_3_place_gp.odb
	$(call layout_script,partition,flow/scripts/timing_view.tcl,$(PARTITION_SDC),CORNERS=$*)
	cp $(RESULTS)/mre_partition_$*.lib $@

# partition layout after global placement. The scan chains are stitched into a copy of the placed database,
# and the later stages run as the flow variant scan, whose global placement is that copy.
SCAN := $(PARTITION)/flow/results/asap7/mre_partition/scan
SCAN_REPORTS := $(PARTITION)/flow/reports/asap7/mre_partition/scan
SCAN_LOGS := $(PARTITION)/flow/logs/asap7/mre_partition/scan

partition-scan: $(SCAN)/3_3_place_gp.odb
partition-cts: $(SCAN)/4_cts.odb
partition-grt: $(SCAN)/5_1_grt.odb
partition-route: $(SCAN)/5_route.odb
partition-final: $(PARTITION)/final.def $(PARTITION)/final.gds $(PARTITION)/routed.png
partition-views: $(PARTITION)/final.lef $(PARTITION)/final_slow.lib $(PARTITION)/final_fast.lib \
  $(PARTITION)/final_typical.lib $(PARTITION)/final.v $(PARTITION)/final.spef $(PARTITION)/final_slow_slack.tsv

$(STAMPS)/scan_3_3_place_gp.hash: $(STAMPS)/3_3_place_gp.hash flow/scripts/scan_stitch.tcl FORCE
	$(call content_stamp)

$(SCAN)/3_3_place_gp.odb: $(STAMPS)/scan_3_3_place_gp.hash | $(RESULTS)/3_3_place_gp.odb $(RESULTS)/2_floorplan.sdc
	@mkdir -p $(SCAN)
	cp $(RESULTS)/2_floorplan.sdc $(SCAN)/2_floorplan.sdc
	$(call layout_script,partition,flow/scripts/scan_stitch.tcl,$(PARTITION_SDC),FLOW_VARIANT=scan \
	  PLACED_DB=$(abspath $(RESULTS)/3_3_place_gp.odb))
	cp $(SCAN_REPORTS)/scan_chains.rpt $(PARTITION)/scan_chains.rpt
	@grep -h "^scan stitch" $(SCAN_LOGS)/scan_stitch.log

# $(call scan_stage,stage,previous stage,own scripts,steps of the flow)
define scan_stage
$(STAMPS)/scan_$1.hash: $(STAMPS)/scan_$2.hash $3 FORCE
	$$(call content_stamp)

$(SCAN)/$1.odb: $(STAMPS)/scan_$1.hash | $(SCAN)/$2.odb
	$$(call layout,partition,$4 FLOW_VARIANT=scan,$(PARTITION_SDC))
endef

$(eval $(call scan_stage,3_place,3_3_place_gp,,do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc))
$(eval $(call scan_stage,4_cts,3_place,flow/scripts/cts_memories.tcl flow/scripts/cts_repair.tcl \
  flow/scripts/corner_constraints.tcl flow/scripts/stage_timing.tcl tools/tools.mk,do-4_1_cts do-4_cts))
$(eval $(call scan_stage,5_1_grt,4_cts,flow/scripts/global_route_corners.tcl flow/scripts/corner_constraints.tcl \
  flow/scripts/stage_timing.tcl,do-5_1_grt))
$(eval $(call scan_stage,5_2_route,5_1_grt,,do-5_2_route))
$(eval $(call scan_stage,5_route,5_2_route,,do-5_3_fillcell do-5_route do-5_route.sdc))
$(eval $(call scan_stage,6_final,5_route,flow/scripts/stage_timing.tcl,do-6_1_fill do-6_1_fill.sdc do-6_final.sdc \
  do-6_report))

$(SCAN)/6_final.gds: $(STAMPS)/scan_6_final.hash | $(SCAN)/6_final.odb
	$(call layout,partition,do-gds FLOW_VARIANT=scan,$(PARTITION_SDC))

# the routed partition and its views for the top, each Liberty file written in a session with one corner
$(PARTITION)/final.def: $(SCAN)/6_final.odb
	cp $(SCAN)/6_final.def $@
	@sed -n '/^tns\|^wns\|^worst slack/p' $(SCAN_REPORTS)/6_finish.rpt

$(PARTITION)/final.gds: $(SCAN)/6_final.gds
	cp $< $@

$(PARTITION)/final.v: $(SCAN)/6_final.odb
	cp $(SCAN)/6_final.v $@

$(PARTITION)/final.spef: $(SCAN)/6_final.odb
	cp $(SCAN)/6_final.spef $@

$(eval $(call layout_view,final_abstract,scan_6_final,flow/scripts/final_abstract.tcl))
$(eval $(call layout_view,final_timing_view,scan_6_final,flow/scripts/final_timing_view.tcl \
  flow/scripts/port_slack.tcl flow/scripts/parasitic_annotation.tcl flow/scripts/corner_constraints.tcl \
  $(TIMING_VIEW_TCL) $(PARTITION_SDC)))

$(PARTITION)/final.lef: $(STAMPS)/final_abstract.hash | $(SCAN)/6_final.odb
	$(call layout_script,partition,flow/scripts/final_abstract.tcl,$(PARTITION_SDC),FLOW_VARIANT=scan)
	cp $(SCAN)/mre_partition.lef $@

# each view is timed on sign-off's extraction of its corner. An extraction-only run gives it in a folder of its
# own, so that the views, and the top's layout after them, need not wait for the level's whole sign-off, which
# empties its folder when it starts.
view_corner = $(if $(filter slow,$1),SS,$(if $(filter fast,$1),FF,TT))
PARTITION_EXTRACTION := $(BUILD)/signoff/mre_partition_extraction

# $(call extraction,configuration,folder)
define extraction
	signoff run $1 --only parasitics -j $(THREADS) --out $2
	@for corner in SS TT FF; do test -s $2/parasitics/$$corner.spef || \
	  { echo "$2/parasitics/$$corner.spef: not written"; exit 1; }; done
	@touch $2/parasitics.done
endef

$(STAMPS)/extraction.hash: $(STAMPS)/scan_6_final.hash signoff/mre_partition.toml signoff/mre_partition.common.toml FORCE
	$(call content_stamp)

$(PARTITION_EXTRACTION)/parasitics.done: $(STAMPS)/extraction.hash | $(PARTITION)/synth.v $(PARTITION)/final.def \
  $(PARTITION)/final.gds
	$(call extraction,signoff/mre_partition.toml,$(PARTITION_EXTRACTION))

$(PARTITION)/final_%.lib: $(STAMPS)/final_timing_view.hash $(PARTITION_EXTRACTION)/parasitics.done | $(SCAN)/6_final.odb
	$(call layout_script,partition,flow/scripts/final_timing_view.tcl,$(PARTITION_SDC),FLOW_VARIANT=scan CORNERS=$* \
	  RUN_LOG_NAME_STEM=final_timing_view_$* TIMING_VIEW_TCL=$(abspath $(TIMING_VIEW_TCL)) \
	  TIMING_VIEW_SPEF=$(abspath $(PARTITION_EXTRACTION))/parasitics/$(call view_corner,$*).spef)
	cp $(SCAN)/mre_partition_$*.lib $@

# the partition's setup slack at each port under its budgets, for the budget view of the top's layout
$(PARTITION)/final_%_slack.tsv: $(STAMPS)/final_timing_view.hash $(PARTITION_EXTRACTION)/parasitics.done | $(SCAN)/6_final.odb
	$(call layout_script,partition,flow/scripts/port_slack.tcl,$(PARTITION_SDC),FLOW_VARIANT=scan CORNERS=$* \
	  RUN_LOG_NAME_STEM=port_slack_$* TIMING_VIEW_TCL=$(abspath $(TIMING_VIEW_TCL)) \
	  TIMING_VIEW_SPEF=$(abspath $(PARTITION_EXTRACTION))/parasitics/$(call view_corner,$*).spef)
	cp $(SCAN)/mre_partition_$*.slack.tsv $@

$(PARTITION)/routed.png: $(PARTITION)/final.def flow/scripts/routed_picture.tcl
	DEF_FILE=$(PARTITION)/final.def IMAGE_FILE=$@ PLATFORM_DIR=$(PLATFORM_DIR) QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit flow/scripts/routed_picture.tcl > $(PARTITION)/routed_picture.log 2>&1

# the whole sign-off of the routed partition, in both modes
partition-signoff: $(PARTITION)/synth.v $(PARTITION)/final.def $(PARTITION)/final.gds
	signoff run signoff/mre_partition.toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/mre_partition

# kit-update ECO of the routed partition: the stock sign-off's database on the changed kit, banned cells swapped
# one for one, then repaired on the new capacitance and routed again where it changed
PARTITION_ECO := $(PARTITION)/flow/results/asap7/mre_partition/eco
PARTITION_ECO_LOGS := $(PARTITION)/flow/logs/asap7/mre_partition/eco
ECO_OUT := $(PARTITION)/eco
ECO_SETTINGS = FLOW_VARIANT=eco PLATFORM_DIR=$(abspath $(KIT_OUT)) ECO_SWAPS=$(abspath $(KIT_OUT)/swaps.tsv)
# the ECO times the routed nets on their own extraction, so its repairs aim at zero slack
PARTITION_ECO_MARGINS := ECO_SETUP_MARGIN=0 ECO_HOLD_MARGIN=0

.PHONY: partition-eco partition-eco-views partition-eco-signoff
partition-eco: $(ECO_OUT)/final.def $(ECO_OUT)/final.gds $(ECO_OUT)/final.v $(ECO_OUT)/final.spef $(ECO_OUT)/synth.v \
  $(ECO_OUT)/start.def
partition-eco-views: $(ECO_OUT)/final.lef $(ECO_OUT)/final_slow.lib $(ECO_OUT)/final_fast.lib $(ECO_OUT)/final_typical.lib \
  $(ECO_OUT)/final_slow_slack.tsv

$(STAMPS)/eco.hash: $(STAMPS)/scan_6_final.hash $(KIT_STAMP) flow/scripts/eco.tcl flow/scripts/corner_constraints.tcl FORCE
	$(call content_stamp,$(PARTITION_ECO_MARGINS))

$(PARTITION_ECO)/6_1_fill.odb $(PARTITION_ECO)/6_final.odb $(PARTITION_ECO)/6_final.gds: \
  private ECO_DONT_USE = $(strip $(file < $(KIT_OUT)/banned_cells.txt))

$(PARTITION_ECO)/6_1_fill.odb: $(STAMPS)/eco.hash | $(SCAN)/6_final.odb $(KIT_OUT)/swaps.tsv
	@mkdir -p $(PARTITION_ECO)
	cp $(SCAN)/6_final.odb $(PARTITION_ECO)/6_0_start.odb
	cp $(SCAN)/6_final.sdc $(PARTITION_ECO)/6_0_start.sdc
	$(call layout_script,partition,flow/scripts/eco.tcl,$(PARTITION_SDC),$(ECO_SETTINGS) $(PARTITION_ECO_MARGINS))
	@grep -h "^eco " $(PARTITION_ECO_LOGS)/eco.log

$(PARTITION_ECO)/6_final.odb: $(PARTITION_ECO)/6_1_fill.odb
	$(call layout,partition,do-6_final.sdc do-6_report $(ECO_SETTINGS),$(PARTITION_SDC))

$(PARTITION_ECO)/6_final.gds: $(PARTITION_ECO)/6_final.odb
	$(call layout,partition,do-gds $(ECO_SETTINGS),$(PARTITION_SDC))

# the changed kit has no view of a banned cell, so the ECO sign-off reads the synthesized netlist and the stock
# database with the same one-for-one swaps that the ECO makes first
$(ECO_OUT)/synth.v: $(PARTITION)/synth.v $(KIT_OUT)/swaps.tsv
	@mkdir -p $(ECO_OUT)
	python3 kit/swap_cells.py $(KIT_OUT)/swaps.tsv $< $@

$(ECO_OUT)/start.def: $(PARTITION)/final.def $(KIT_OUT)/swaps.tsv
	@mkdir -p $(ECO_OUT)
	python3 kit/swap_cells.py $(KIT_OUT)/swaps.tsv $< $@

$(ECO_OUT)/final.def: $(PARTITION_ECO)/6_final.odb
	@mkdir -p $(ECO_OUT)
	cp $(PARTITION_ECO)/6_final.def $@

$(ECO_OUT)/final.v: $(PARTITION_ECO)/6_final.odb
	@mkdir -p $(ECO_OUT)
	cp $(PARTITION_ECO)/6_final.v $@

$(ECO_OUT)/final.spef: $(PARTITION_ECO)/6_final.odb
	@mkdir -p $(ECO_OUT)
	cp $(PARTITION_ECO)/6_final.spef $@

$(ECO_OUT)/final.gds: $(PARTITION_ECO)/6_final.gds
	@mkdir -p $(ECO_OUT)
	cp $< $@

$(ECO_OUT)/final.lef: $(PARTITION_ECO)/6_final.odb flow/scripts/final_abstract.tcl
	@mkdir -p $(ECO_OUT)
	$(call layout_script,partition,flow/scripts/final_abstract.tcl,$(PARTITION_SDC),$(ECO_SETTINGS))
	cp $(PARTITION_ECO)/mre_partition.lef $@

PARTITION_ECO_EXTRACTION := $(BUILD)/signoff/mre_partition_eco_extraction

$(PARTITION_ECO_EXTRACTION)/parasitics.done: $(ECO_OUT)/final.def $(ECO_OUT)/final.gds $(ECO_OUT)/synth.v \
  $(KIT_OUT)/banned_cells.txt signoff/mre_partition_eco.toml signoff/mre_partition.common.toml | $(ECO_OUT)/start.def
	$(call extraction,signoff/mre_partition_eco.toml,$(PARTITION_ECO_EXTRACTION))

$(ECO_OUT)/final_%.lib: $(PARTITION_ECO)/6_final.odb flow/scripts/final_timing_view.tcl flow/scripts/parasitic_annotation.tcl \
  flow/scripts/corner_constraints.tcl $(TIMING_VIEW_TCL) $(PARTITION_SDC) $(PARTITION_ECO_EXTRACTION)/parasitics.done
	@mkdir -p $(ECO_OUT)
	$(call layout_script,partition,flow/scripts/final_timing_view.tcl,$(PARTITION_SDC),$(ECO_SETTINGS) CORNERS=$* \
	  RUN_LOG_NAME_STEM=final_timing_view_$* TIMING_VIEW_TCL=$(abspath $(TIMING_VIEW_TCL)) \
	  TIMING_VIEW_SPEF=$(abspath $(PARTITION_ECO_EXTRACTION))/parasitics/$(call view_corner,$*).spef)
	cp $(PARTITION_ECO)/mre_partition_$*.lib $@

$(ECO_OUT)/final_%_slack.tsv: $(PARTITION_ECO)/6_final.odb flow/scripts/port_slack.tcl flow/scripts/parasitic_annotation.tcl \
  flow/scripts/corner_constraints.tcl \
  $(TIMING_VIEW_TCL) $(PARTITION_SDC) $(PARTITION_ECO_EXTRACTION)/parasitics.done
	@mkdir -p $(ECO_OUT)
	$(call layout_script,partition,flow/scripts/port_slack.tcl,$(PARTITION_SDC),$(ECO_SETTINGS) CORNERS=$* \
	  RUN_LOG_NAME_STEM=port_slack_$* TIMING_VIEW_TCL=$(abspath $(TIMING_VIEW_TCL)) \
	  TIMING_VIEW_SPEF=$(abspath $(PARTITION_ECO_EXTRACTION))/parasitics/$(call view_corner,$*).spef)
	cp $(PARTITION_ECO)/mre_partition_$*.slack.tsv $@

# the top's ECO views wait only for the extraction of the top's ECO layout, which make cluster-eco writes
CLUSTER_ECO_EXTRACTION := $(BUILD)/signoff/mre_cluster_eco_extraction

$(CLUSTER_ECO_EXTRACTION)/parasitics.done: $(abspath $(CLUSTER)/eco/final.def $(CLUSTER)/eco/final.gds $(CLUSTER)/eco/synth.v) \
  $(KIT_OUT)/banned_cells.txt signoff/mre_cluster_eco.toml signoff/mre_cluster.common.toml | $(abspath $(CLUSTER)/eco/start.def)
	$(call extraction,signoff/mre_cluster_eco.toml,$(CLUSTER_ECO_EXTRACTION))

# the ECO's own check against the stock database, then the sign-off of the changed kit
partition-eco-signoff: partition-eco
	python3 checks/eco_check.py --level mre_partition --start $(PARTITION)/final.def --final $(ECO_OUT)/final.def \
	  --banned $(KIT_OUT)/banned_cells.txt --swaps $(KIT_OUT)/swaps.tsv
	signoff run signoff/mre_partition_eco.toml $(SIGNOFF_FLAGS) $(ECO_SIGNOFF_FLAGS) --out $(BUILD)/signoff/mre_partition_eco

# hand-off of both levels after the ECO. The writers' own comment lines are left out of the copies.
# The abstracts, timing views and pin orders come first, since the ECO
# sign-off holds the copies in views/ to them; the standalone constraints and the parasitics come from that run.
HANDOFF := $(BUILD)/handoff
HANDOFF_NOTE := generated by make handoff from the ECO database

.PHONY: handoff-views handoff views
handoff-views: partition-eco partition-eco-views
	@mkdir -p $(HANDOFF)
	$(MAKE) --no-print-directory cluster-eco-views
	{ echo '# $(HANDOFF_NOTE) (flow/scripts/final_abstract.tcl)'; sed -e '/^#/d' $(ECO_OUT)/final.lef; } \
	  > $(HANDOFF)/mre_partition.lef
	{ echo '# $(HANDOFF_NOTE) (flow/scripts/final_abstract.tcl)'; sed -e '/^#/d' $(CLUSTER)/eco/final.lef; } \
	  > $(HANDOFF)/mre_cluster.lef
	for corner in slow typical fast; do \
	  { echo '/* $(HANDOFF_NOTE) (flow/scripts/final_timing_view.tcl, corner '$$corner') */'; \
	    sed -e '/^ *\/\*.*\*\/ *$$/d' $(ECO_OUT)/final_$$corner.lib; } > $(HANDOFF)/mre_partition_$$corner.lib; \
	  { echo '/* $(HANDOFF_NOTE) (flow/scripts/final_timing_view.tcl, corner '$$corner') */'; \
	    sed -e '/^ *\/\*.*\*\/ *$$/d' $(CLUSTER)/eco/final_$$corner.lib; } > $(HANDOFF)/mre_cluster_$$corner.lib; \
	done
	python3 flow/handoff/pin_order.py $(ECO_OUT)/final.def --out $(HANDOFF)/mre_partition.pins.csv
	python3 flow/handoff/pin_order.py $(CLUSTER)/eco/final.def --out $(HANDOFF)/mre_cluster.pins.csv

handoff: handoff-views
	@for level in mre_partition mre_cluster; do test -f $(BUILD)/signoff/$${level}_eco/report.json || \
	  { echo "handoff: $$level has no ECO sign-off run"; exit 1; }; done
	cp $(ECO_OUT)/final.gds $(HANDOFF)/mre_partition.gds
	cp $(CLUSTER)/eco/final.gds $(HANDOFF)/mre_cluster.gds
	$(call layout_script,partition,flow/handoff/netlists.tcl,$(PARTITION_SDC),$(ECO_SETTINGS) HANDOFF_DIR=$(abspath $(HANDOFF)))
	$(MAKE) --no-print-directory cluster-eco-netlists
	for level in mre_partition mre_cluster; do \
	  for corner in SS TT FF; do cp $(BUILD)/signoff/$${level}_eco/parasitics/$$corner.spef $(HANDOFF)/$${level}_$$corner.spef; done; \
	  for mode in func shift; do for corner in SS TT FF; do \
	    python3 flow/handoff/standalone_sdc.py constraints/$$level.$$mode.sdc --mode $$mode --corner $$corner \
	      --effective $(BUILD)/signoff/$${level}_eco/timing/$$mode/$$corner/effective.sdc --pins $(HANDOFF)/$$level.pins.csv \
	      --out $(HANDOFF)/$$level.$$mode.$$corner.sdc || exit 1; \
	  done; done; \
	done
	@ls $(HANDOFF)
	$(MAKE) --no-print-directory handoff-timing

# every standalone SDC of the hand-off timed on the hand-off's own netlist, SPEF and partition views, against the
# worst setup and hold slack of the ECO sign-off at the same mode and corner
.PHONY: handoff-timing
handoff-timing:
	python3 flow/handoff/standalone_timing.py --handoff $(HANDOFF) --signoff $(BUILD)/signoff --platform $(KIT_OUT) \
	  --threads $(THREADS) --out $(BUILD)/handoff_timing

# the standalone constraints' writer on a small block, and their timing against sign-off's figures on another,
# each with a good case and bad ones
.PHONY: handoff-self-test
handoff-self-test:
	python3 flow/handoff/standalone_sdc.py --self-test
	python3 flow/handoff/standalone_timing.py --self-test

# the committed copies of the abstracts, timing views and pin orders
views: handoff-views
	@mkdir -p views
	cp $(foreach level,mre_partition mre_cluster,$(HANDOFF)/$(level).lef $(HANDOFF)/$(level).pins.csv \
	  $(foreach corner,slow typical fast,$(HANDOFF)/$(level)_$(corner).lib)) views/

# protocol models and the bench check of both levels
model:
	@test -x model/murphi/run.sh || { echo "model/murphi/run.sh is missing"; exit 1; }
	model/murphi/run.sh

bench: synth
	signoff run signoff/mre_partition.toml --only lock,design,bench --out $(BUILD)/signoff-bench-partition
	signoff run signoff/mre_cluster.toml --only lock,design,bench --out $(BUILD)/signoff-bench-cluster

# own simulations: no unknown control output after reset, and a shift through every scan chain
x-check: $(PARTITION)/synth.v $(CLUSTER)/synth.v $(PARTITION)/final.v
	tools/sim_checks.sh xcheck rtl partition-synth cluster-synth partition-final cluster-final

scan-sim: scan-sim-partition scan-sim-cluster

scan-sim-partition: $(PARTITION)/final.v
	tools/sim_checks.sh scan partition

scan-sim-cluster: $(PARTITION)/final.v
	tools/sim_checks.sh scan cluster

sim-checks-self-test:
	tools/sim_checks.sh self-test

# the same simulations on the ECO's netlists as make handoff writes them, without supply pins, with the cell models
# of the updated kit; they have a folder of their own, since make signoff runs them beside the stock ones
HANDOFF_SIM := SIM_CHECKS_DIR=$(BUILD)/sim_checks_handoff HANDOFF_DIR=$(HANDOFF) KIT_DIR=$(KIT_OUT)

x-check-handoff:
	$(HANDOFF_SIM) tools/sim_checks.sh xcheck partition-handoff cluster-handoff

scan-sim-handoff:
	$(call run_checks,scan-sim-handoff-partition scan-sim-handoff-cluster)

scan-sim-handoff-partition:
	$(HANDOFF_SIM) tools/sim_checks.sh scan partition-handoff

scan-sim-handoff-cluster:
	$(HANDOFF_SIM) tools/sim_checks.sh scan cluster-handoff

# the project's own checks across the hierarchy, on sign-off's final netlists and parasitics
# every check of a list runs, and the target fails after the last one if any failed
define run_checks
	@failed=""; for check in $1; do $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; done; \
	test -z "$$failed" || { echo "$@: failed:$$failed"; exit 1; }
endef

.PHONY: flat-timing clock-tree ir-split channels flat-timing-eco clock-tree-eco ir-split-eco channels-eco slvt-share-eco \
  port-budgets slvt-share
hierarchy-checks:
	$(call run_checks,flat-timing clock-tree view-gap ir-split channels)

flat-timing:
	checks/flat_timing.sh

clock-tree:
	checks/flat_timing.sh --clock-tree

ir-split:
	python3 checks/ir_split.py

channels:
	python3 checks/channels.py $(CLUSTER)/final.def --lef $(CLUSTER)/flow/partition/mre_partition.lef

# the same checks after the ECO, on the changed kit and the ECO sign-off's netlists and parasitics, with the
# partition's port budgets against the assembled cluster and the top's views against flat timing at its ports
ECO_RUNS := --platform $(KIT_OUT) --top $(BUILD)/signoff/mre_cluster_eco --partition $(BUILD)/signoff/mre_partition_eco

eco-hierarchy-checks:
	$(call run_checks,flat-timing-eco clock-tree-eco ir-split-eco channels-eco slvt-share-eco view-gap-eco port-gap \
	  port-budgets)

flat-timing-eco:
	checks/flat_timing.sh $(ECO_RUNS) --out $(BUILD)/checks/flat_eco

clock-tree-eco:
	checks/flat_timing.sh --clock-tree $(ECO_RUNS) --out $(BUILD)/checks/clock_eco

ir-split-eco:
	python3 checks/ir_split.py --partition-report $(BUILD)/signoff/mre_partition_eco/report.json \
	  --top-report $(BUILD)/signoff/mre_cluster_eco/report.json

channels-eco:
	python3 checks/channels.py $(CLUSTER)/eco/final.def --lef $(CLUSTER)/flow/partition_eco/mre_partition.lef

slvt-share-eco:
	python3 checks/slvt_share.py $(ECO_OUT)/final.def
	python3 checks/slvt_share.py $(CLUSTER)/eco/final.def

# the share of the stock databases, which the ECO started from; both are taken before the target fails
slvt-share:
	@status=0; for design in $(PARTITION)/final.def $(CLUSTER)/final.def; do \
	  echo "$$design"; python3 checks/slvt_share.py $$design || status=1; done; exit $$status

port-budgets:
	checks/flat_timing.sh --budgets --modes func --corners "SS TT FF" $(ECO_RUNS) --out $(BUILD)/checks/port_budgets

# the partition's timing views against flat timing at every partition pin, on sign-off's netlists and parasitics,
# of the stock design and after the ECO
view-gap:
	checks/view_gap.sh

view-gap-eco:
	checks/view_gap.sh --platform $(KIT_OUT) --top $(BUILD)/signoff/mre_cluster_eco \
	  --partition $(BUILD)/signoff/mre_partition_eco --views $(CLUSTER)/flow/partition_eco --out $(BUILD)/checks/view_gap_eco

view-gap-self-test:
	checks/view_gap.sh --self-test

# the router's global-route estimate on the layer values of flow/scripts/ against sign-off's extraction, each level
# on both kits; every run is made before the target fails
rc-correlation:
	@failed=""; for level in mre_partition mre_cluster; do \
	  ROUTER=$(ROUTER_EXE) checks/rc_correlation.sh --level $$level --corners "SS FF TT" \
	    --layer-rc flow/scripts/layer_rc.tcl || failed="$$failed $$level"; \
	  ROUTER=$(ROUTER_EXE) checks/rc_correlation.sh --level $$level --eco --corners "SS FF TT" \
	    --layer-rc flow/scripts/layer_rc_eco.tcl || failed="$$failed $${level}_eco"; \
	done; test -z "$$failed" || { echo "rc-correlation: failed:$$failed"; exit 1; }

rc-correlation-self-test:
	ROUTER=$(ROUTER_EXE) checks/rc_correlation.sh --self-test

# the top's own timing views under views/ against flat timing at the top's ports, after the ECO
port-gap:
	checks/port_gap.sh --platform $(KIT_OUT) --top $(BUILD)/signoff/mre_cluster_eco \
	  --partition $(BUILD)/signoff/mre_partition_eco --views views --out $(BUILD)/checks/port_gap

port-gap-self-test:
	checks/port_gap.sh --self-test

# the bad inputs of the own checks across the hierarchy, which need no build (the correlation check's need the
# sign-off runs)
.PHONY: hierarchy-self-test
hierarchy-self-test:
	$(call run_checks,spef-ports-self-test flat-timing-self-test view-gap-self-test port-gap-self-test)

.PHONY: spef-ports-self-test
spef-ports-self-test:
	python3 checks/spef_ports.py --self-test

.PHONY: flat-timing-self-test
flat-timing-self-test:
	checks/flat_timing.sh --self-test

# make signoff: the partition from its netlist to GDS and its timing views, which wait only for an extraction-only
# run. Then two lanes side by side: the partition's whole sign-off, and the top's layout. Then two more: the top's
# sign-off with the own checks of the stock design, and the kit-update ECO with its sign-off at the release bars, the
# hand-off, the simulations of the hand-off's netlists and the own checks after the ECO. Inside the ECO lane the
# partition's whole sign-off runs beside the top's ECO and views, and the top's sign-off waits for both, since its
# levels check reads the partition's run. Each lane calls only targets whose files no other lane writes at that time.
# A lane goes on past a failing step so that it reports every miss, and make signoff fails if any step failed.
ECO_SIGNOFF_FLAGS ?=
SIGNOFF_LOG := $(BUILD)/make_signoff
define signoff_lane
	@mkdir -p $(SIGNOFF_LOG); failed=""; for step in $2; do \
	  echo "make signoff: $$step"; \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	echo "$$failed" > $(SIGNOFF_LOG)/$1.failed
endef

# $(call side_by_side,target,target): two lanes at once, each with its own log
define side_by_side
	@$(MAKE) --no-print-directory $1 > $(SIGNOFF_LOG)/$1.log 2>&1 & \
	$(MAKE) --no-print-directory $2 > $(SIGNOFF_LOG)/$2.log 2>&1; wait; \
	tail -n 3 $(SIGNOFF_LOG)/$1.log $(SIGNOFF_LOG)/$2.log
endef

.PHONY: signoff signoff-partition signoff-top signoff-stock signoff-eco signoff-eco-partition signoff-eco-top
signoff:
	@rm -rf $(SIGNOFF_LOG) && mkdir -p $(SIGNOFF_LOG)
	$(call signoff_lane,layout,partition-views)
	$(call side_by_side,signoff-partition,signoff-top)
	$(call side_by_side,signoff-stock,signoff-eco)
	@failed="$$(cat $(SIGNOFF_LOG)/*.failed | tr -s ' \n' ' ')"; \
	if [ -n "$$(echo $$failed)" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every step passed"

signoff-partition:
	$(call signoff_lane,partition,partition-signoff)

signoff-top:
	$(call signoff_lane,top,cluster-gds)

signoff-stock:
	$(call signoff_lane,stock,cluster-signoff x-check scan-sim slvt-share hierarchy-checks)

signoff-eco:
	$(call signoff_lane,eco,partition-eco-views)
	$(call side_by_side,signoff-eco-partition,signoff-eco-top)
	$(call signoff_lane,eco-release,"cluster-eco-signoff ECO_SIGNOFF_FLAGS=--release" handoff x-check-handoff \
	  scan-sim-handoff eco-hierarchy-checks)

signoff-eco-partition:
	$(call signoff_lane,eco-partition,"partition-eco-signoff ECO_SIGNOFF_FLAGS=--release")

signoff-eco-top:
	$(call signoff_lane,eco-top,cluster-eco handoff-views)

cluster-signoff:
	@grep '^sources' signoff/mre_cluster.common.toml | diff -q - $(CLUSTER)/power_sources.toml > /dev/null || \
	  { echo "signoff/mre_cluster.common.toml: power sources differ from $(CLUSTER)/power_sources.toml"; exit 1; }
	signoff run signoff/mre_cluster.toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/mre_cluster

# small copies of the layout pictures for the documents
pictures: $(PARTITION)/placed.png
	@mkdir -p doc/images
	convert $(PARTITION)/placed.png -resize 560x -colors 64 doc/images/partition_placed.png
	if [ -f $(CLUSTER)/place.png ]; then convert $(CLUSTER)/place.png -resize 700x -colors 64 doc/images/cluster_placed.png; fi
	if [ -f $(PARTITION)/routed.png ]; then convert $(PARTITION)/routed.png -resize 560x -colors 64 doc/images/partition_routed.png; fi
	if [ -f $(CLUSTER)/routed.png ]; then convert $(CLUSTER)/routed.png -resize 900x -colors 64 doc/images/cluster_routed.png; fi

# continuous integration
CI := $(BUILD)/ci

docs:
	@for file in doc/*.rst runs/*.rst tools/README.rst model/murphi/README.rst kit/README.rst tb/survivors.rst; do \
	  python3 -m docutils --halt=warning $$file /dev/null || exit 1; done
	@echo "documents parse"

ci-bench-cluster:
	signoff run signoff/mre_cluster.toml --only lock,design,bench,coverage,mutants -j 8 --out $(CI)/signoff-cluster

ci-bench-partition:
	signoff run signoff/mre_partition.toml --only lock,design,bench,coverage -j 3 --out $(CI)/signoff-partition

ci-early-partition: $(PARTITION)/placed.def
	signoff run signoff/mre_partition.toml --early $(PARTITION)/placed.def -j 3 --out $(CI)/early-partition

ci-early-cluster: $(CLUSTER)/synth.v partition-abstract
	signoff run signoff/mre_cluster.toml --early $(CLUSTER)/synth.v -D partition_views=$(PARTITION) -j $(THREADS) \
	  --out $(CI)/early-cluster

ci-floorplan: $(PARTITION)/placed.def
	python3 checks/check_floorplan.py --self-test
	python3 checks/check_floorplan.py $(PARTITION)/placed.def --config flow/partition/config.mk
	python3 checks/slvt_share.py --self-test
	python3 checks/slvt_share.py $(PARTITION)/placed.def
	python3 checks/eco_check.py --self-test
	python3 flow/scripts/budget_view.py --self-test

clean:
	rm -rf $(PARTITION) $(CLUSTER) $(BUILD)/signoff-bench-partition $(BUILD)/signoff-bench-cluster

include tools/cluster.mk

FORCE:
