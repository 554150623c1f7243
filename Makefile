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

PARTITION := $(BUILD)/partition
CLUSTER := $(BUILD)/cluster
STAMPS := $(PARTITION)/stamps
RESULTS := $(PARTITION)/flow/results/asap7/mre_partition/base
REPORTS := $(PARTITION)/flow/reports/asap7/mre_partition/base

.PHONY: all synth partition-synth cluster-synth partition-place partition-abstract partition-equivalence \
  model bench clean pictures docs ci-bench-cluster ci-bench-partition ci-early-partition ci-early-cluster ci-floorplan FORCE
all: synth partition-place partition-abstract

# a stamp holds the hash of its prerequisites' content and of the settings given, and is rewritten only
# when that hash changes, so a stage is redone for a change of content and never for a date alone.
define content_stamp
	@mkdir -p $(@D)
	@{ echo '$(strip $1)' $(filter-out FORCE,$^); cat $(filter-out FORCE,$^); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F) changed"; fi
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
$(eval $(call layout_view,timing_view,3_3_place_gp,flow/scripts/timing_view.tcl $(PARTITION_SDC)))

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

# protocol models and the bench check of both levels
model:
	@test -x model/murphi/run.sh || { echo "model/murphi/run.sh is missing"; exit 1; }
	model/murphi/run.sh

bench: synth
	signoff run signoff/mre_partition.toml --only lock,design,bench --out $(BUILD)/signoff-bench-partition
	signoff run signoff/mre_cluster.toml --only lock,design,bench --out $(BUILD)/signoff-bench-cluster

# small copies of the layout pictures for the documents
pictures: $(PARTITION)/placed.png
	@mkdir -p doc/images
	convert $(PARTITION)/placed.png -resize 560x -colors 64 doc/images/partition_placed.png
	if [ -f $(CLUSTER)/place.png ]; then convert $(CLUSTER)/place.png -resize 700x -colors 64 doc/images/cluster_placed.png; fi

# continuous integration
CI := $(BUILD)/ci

docs:
	@for file in doc/*.rst runs/*.rst tools/README.rst; do \
	  python3 -m docutils --halt=warning $$file /dev/null || exit 1; done
	@echo "documents parse"

ci-bench-cluster:
	signoff run signoff/mre_cluster.toml --only lock,design,bench,mutants -j 8 --out $(CI)/signoff-cluster

ci-bench-partition:
	signoff run signoff/mre_partition.toml --only lock,design,bench --out $(CI)/signoff-partition

ci-early-partition: $(PARTITION)/placed.def
	signoff run signoff/mre_partition.toml --early $(PARTITION)/placed.def --out $(CI)/early-partition

ci-early-cluster: $(CLUSTER)/synth.v partition-abstract
	signoff run signoff/mre_cluster.toml --early $(CLUSTER)/synth.v --out $(CI)/early-cluster

ci-floorplan: $(PARTITION)/placed.def
	python3 checks/check_floorplan.py --self-test
	python3 checks/check_floorplan.py $(PARTITION)/placed.def --config flow/partition/config.mk
	python3 checks/slvt_share.py --self-test
	python3 checks/slvt_share.py $(PARTITION)/placed.def

clean:
	rm -rf $(PARTITION) $(CLUSTER) $(BUILD)/signoff-bench-partition $(BUILD)/signoff-bench-cluster

include tools/cluster.mk

FORCE:
