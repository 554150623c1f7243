SYNTHESIS_EXE := gatesyn
ROUTER_EXE := /usr/local/bin/laypnr
EQUIVALENCE_EXE := eqcheck

# synthesis: $(call synthesize,top,folder,sdc,top source,black boxes)
define synthesize
	@mkdir -p $2
	@echo "synthesis of $1 into $2"
	@SYNTH_TOP=$1 SYNTH_OUT=$2 SYNTH_SDC=$3 SYNTH_SOURCES='$4' SYNTH_RTL_DIR=$(RTL_DIR) SYNTH_BLACKBOXES='$5' \
	SYNTH_LIBS='$(SYNTH_LIBS)' SYNTH_THREADS=$(THREADS) \
	$(SYNTHESIS_EXE) tools/synth.tcl > $2/synth.log 2>&1 || { tail -20 $2/synth.log; exit 1; }
	@grep -h "FLOW-040\|FLOW-042" $2/synth.log || true
endef

# the layout flow on the router; the stage targets skip the flow's own synthesis
LAYOUT_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* ICG*

# the router's tree builder spends skew on timing unless it is bounded; its sink slew aim keeps the
# typical corner under the 60 ps clock slew limit
ROUTER_CTS_ARGS := -max_skew 40 -max_sink_slew 60

define layout
	@mkdir -p $(BUILD)/$1
	@echo "layout of mre_$1: $(firstword $2)"
	@$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(abspath flow/$1/config.mk) WORK_HOME=$(abspath $(BUILD)/$1/flow) \
	  OPENROAD_EXE=$(ROUTER_EXE) NUM_CORES=$(THREADS) SDC_FILE=$(abspath $3) \
	  DONT_USE_CELLS='$(LAYOUT_DONT_USE) $(ECO_DONT_USE)' ROUTER_CTS_ARGS='$(ROUTER_CTS_ARGS)' \
	  -o $(abspath $(BUILD)/$1/flow/results/asap7/mre_$1/base/1_2_yosys.v) \
	  -o $(abspath $(BUILD)/$1/flow/results/asap7/mre_$1/base/1_2_yosys.sdc) \
	  $2 >> $(BUILD)/$1/layout.log 2>&1 || { tail -30 $(BUILD)/$1/layout.log; exit 1; }
endef

# settings of the router's own for the timing views
TIMING_VIEW_TCL := tools/timing_view.tcl

# a script of OpenROAD commands on the router, with the flow's variables
define layout_script
$(call layout,$1,run RUN_SCRIPT=$(abspath $2) RUN_LOG_NAME_STEM=$(basename $(notdir $2)) $4,$3)
endef

# equivalence of a synthesized level with its RTL, with scan outputs left out and any value allowed where the
# reference holds x, such as a read past the end of an array:
# $(call prove_equivalence,top,folder,top source,removed ports,synthesis folder,clocks)
define prove_equivalence
	@rm -rf $2 && mkdir -p $2/inputs
	@echo "equivalence of $5/synth.v with the RTL of $1"
	@$(SYNTHESIS_EXE) ref --top $1 $(addprefix --lib ,$(SYNTH_LIBS)) $(addprefix --remove-port ,$4) \
	  -y $(RTL_DIR) -o $2/inputs/ref.v --findings $2/ref.findings $3 > $2/ref.log 2>&1 || { tail -20 $2/ref.log; exit 1; }
	@perl -0pe 's/,\s*(?:$(subst $(space),|,$(strip $4)))\b(?=[^;]*\);)//; s/\boutput(\s+\[[^]]*\])?\s+($(subst $(space),|,$(strip $4)));/wire$$1 $$2;/g' \
	  $5/synth.v > $2/inputs/net.v
	@cp -r $5/hints $2/inputs/hints
	@printf '%s\n' \
	  "input_paths:" \
	  "  - ['inputs/ref.v', 'inputs/ref.v.boxes']" \
	  "  - ['inputs/net.v', 'inputs/ref.v.boxes']" \
	  "verilog_design1_top: '$1'" \
	  "verilog_design2_top: '$1'" \
	  "liberty_files: [$(subst $(space),$(comma) ,$(strip $(SYNTH_LIBS)))]" \
	  "mode: replace" \
	  "golden_x: $$(if grep -q '^\(x\|undriven\|full_case\|parallel_case\) ' $2/ref.findings; then echo dont_care; else echo free; fi)" \
	  "coarse_cells: true" \
	  "clock: [$(subst $(space),$(comma) ,$(strip $6))]" \
	  $(if $(word 2,$6),"control_rule: off") \
	  "constants: {scan_en: 0}" \
	  "hints: ['inputs/hints']" \
	  "threads: $(THREADS)" \
	  "budget_wall_s: 1800" \
	  "report_json: 'report.json'" > $2/job.yaml
	@cd $$(realpath $2) && $(EQUIVALENCE_EXE) --config job.yaml > eqcheck.log 2>&1; \
	  status=$$?; tail -5 eqcheck.log; exit $$status
endef
comma := ,
space := $(subst ,, )
