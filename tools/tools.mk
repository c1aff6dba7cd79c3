# SYNTHESIS
SYNTH := gatesyn
SYNTH_THREADS ?= 4
RTL_DIR ?= rtl
SYNTH_RTL := $(wildcard $(RTL_DIR)/*.sv)

# Level $(1) into folder $(2), with the defines $(3); on failure show the log's end. A netlist
# that comes out the same as the one before keeps its date, so that an RTL change in one level
# does not send the others through layout again; synth.stamp records the run.
define synth_level
	@mkdir -p $(2)/synth
	@echo "synthesis $(1): $(2)/synth.v"
	@if [ -f $(2)/synth.v ]; then cp -p $(2)/synth.v $(2)/synth/previous.v; else rm -f $(2)/synth/previous.v; fi
	@SYNTH_THREADS=$(SYNTH_THREADS) RTL_DIR=$(RTL_DIR) $(SYNTH) --run-record $(2)/synth/run.json tools/synth.tcl $(1) $(2) $(3) \
	  > $(2)/synth/synth.log 2>&1 || { tail -n 30 $(2)/synth/synth.log; exit 1; }
	@grep -h "FLOW-040" $(2)/synth/synth.log
	@if [ -f $(2)/synth/previous.v ] && cmp -s $(2)/synth.v $(2)/synth/previous.v; then \
	  touch -r $(2)/synth/previous.v $(2)/synth.v; echo "synthesis $(1): netlist unchanged"; fi
	@rm -f $(2)/synth/previous.v
	@touch $(2)/synth.stamp
endef

$(BUILD)/%/synth.stamp: tools/synth.tcl $(SYNTH_RTL) constraints/%.sdc
	$(call synth_level,$*,$(BUILD)/$*)

$(BUILD)/lanes16/%/synth.stamp: tools/synth.tcl $(SYNTH_RTL) constraints/%.sdc
	$(call synth_level,$*,$(BUILD)/lanes16/$*,FRB_LANES_16)

$(BUILD)/%/synth.v: $(BUILD)/%/synth.stamp ;
.PRECIOUS: $(BUILD)/%/synth.stamp $(BUILD)/lanes16/%/synth.stamp

# LAYOUT
# The layout scripts reach the router's own commands through the procedures of PNR_HOOKS.
PNR := laypnr -no_init -no_splash -exit
PNR_HOOKS := tools/layout_hooks.tcl

# SIMULATION
SIM := poppy
export SIM

# EQUIVALENCE
# The synthesized netlist against the RTL. The checker refuses paths through
# links and inputs in its working folder, so it runs in the level's real
# folder with its inputs in equiv/. Where the RTL leaves a value open, an x of
# the reference may take any value.
EQUIV := eqcheck
EQUIV_KIT := $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_LIBS := \
  $(foreach vt,R L SL,$(foreach group,SEQ INVBUF SIMPLE AO OA,\
    $(firstword $(wildcard $(EQUIV_KIT)/asap7sc7p5t_$(group)_$(vt)VT_SS_nldm_*.lib*)))) \
  $(foreach macro,fakeram_256x128 fakeram7_256x32 fakeram7_128x64,$(EQUIV_KIT)/$(macro).lib)
equiv_boxes = $(if $(filter frb_top,$(1)),--blackbox frb_quarter --blackbox frb_replay)
comma := ,
equiv_clocks = $(if $(filter frb_top,$(1)),'core_clk'$(comma) 'fabric_clk','core_clk')
equiv_rules = $(if $(filter frb_top,$(1)),control_rule: off)

$(BUILD)/%/equiv/pass: $(BUILD)/%/synth.v $(BUILD)/%/synth.stamp
	@rm -rf $(@D) && mkdir -p $(@D)
	@echo "equivalence $*: synth.v against the RTL"
	@$(SYNTH) ref --top $* $(addprefix --lib ,$(EQUIV_LIBS)) $(call equiv_boxes,$*) \
	  -o $(@D)/ref.v --findings $(@D)/findings.txt rtl/frb_pkg.sv $(filter-out rtl/frb_pkg.sv,$(sort $(SYNTH_RTL))) \
	  > $(@D)/ref.log 2>&1 || { tail -n 20 $(@D)/ref.log; exit 1; }
	@cp $< $(@D)/synth.v
	@if grep -q '^\(x\|undriven\|full_case\|parallel_case\) ' $(@D)/findings.txt; then x=dont_care; else x=free; fi; \
	{ echo "input_paths:"; \
	  echo "  - ['equiv/ref.v', 'equiv/ref.v.boxes']"; \
	  echo "  - ['equiv/synth.v', 'equiv/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$*'"; \
	  echo "verilog_design2_top: '$*'"; \
	  echo "liberty_files: [$(foreach lib,$(EQUIV_LIBS),'$(lib)',)]" | sed 's/,]/]/'; \
	  echo "mode: replace"; \
	  echo "golden_x: $$x"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(call equiv_clocks,$*)]"; \
	  echo "$(call equiv_rules,$*)"; \
	  echo "hints: ['synth/stages']"; \
	  echo "budget_wall_s: 1800"; \
	  echo "threads: $(SYNTH_THREADS)"; } > $(@D)/job.yaml
	@cd $$(realpath $(BUILD)/$*) && $(EQUIV) --config equiv/job.yaml > equiv/eqcheck.log 2>&1 || \
	  { tail -n 5 equiv/eqcheck.log; exit 1; }
	@grep -h "Verdict" $(@D)/eqcheck.log
	@touch $@
