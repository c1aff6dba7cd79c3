# EQUIVALENCE OF THE FLAT NETLIST
# The hand-off netlist is proved module by module: each partition's module against its RTL, and
# the top's module against the top's RTL with the partitions as black boxes compared at their pins.
# As for the stitched levels, scan_en is held at 0 and the scan outputs are taken off both sides.
# A single proof of the flat netlist found no partner for the registers that synthesis dropped
# because nothing reads them, since no level's synthesis stages fit it as hints.
HANDOFF_UNITS := frb_top frb_quarter frb_replay
HANDOFF_EQUIV = $(HANDOFF_WORK)/equiv

$(HANDOFF_EQUIV)/pass: $(HANDOFF)/$(HANDOFF_TOP).v $(foreach u,$(HANDOFF_UNITS),$(HANDOFF_EQUIV)/$(u)/pass)
	@$(call handoff_modules,$<,$(HANDOFF_UNITS))
	@touch $@

$(foreach u,$(HANDOFF_UNITS),$(HANDOFF_EQUIV)/$(u)/pass): $(HANDOFF_EQUIV)/%/pass: $(HANDOFF)/$(HANDOFF_TOP).v \
  $(BUILD)/%/synth.stamp flow/flat_netlist.py tests/scan/scan_off_netlist.sh $(SYNTH_RTL)
	@rm -rf $(@D) && mkdir -p $(@D)/in
	@echo "equivalence: module $* of the flat netlist against the RTL"
	@$(SYNTH) ref --top $* $(addprefix --lib ,$(EQUIV_LIBS)) $(call equiv_boxes,$*) --remove-port scan_out \
	  -o $(@D)/in/ref.v --findings $(@D)/in/findings.txt rtl/frb_pkg.sv $(filter-out rtl/frb_pkg.sv,$(sort $(SYNTH_RTL))) \
	  > $(@D)/in/ref.log 2>&1 || { tail -n 20 $(@D)/in/ref.log; exit 1; }
	@$(PYTHON_EXE) flow/flat_netlist.py --top $< --only $* --output $(@D)/in/module.v > $(@D)/in/module.log
	@tests/scan/scan_off_netlist.sh $* $(@D)/in/module.v $(@D)/in/netlist.v
	@if grep -q '^\(x\|undriven\|full_case\|parallel_case\) ' $(@D)/in/findings.txt; then x=dont_care; else x=free; fi; \
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/netlist.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$*'"; \
	  echo "verilog_design2_top: '$*'"; \
	  echo "liberty_files: [$(foreach lib,$(EQUIV_LIBS),'$(lib)',)]" | sed 's/,]/]/'; \
	  echo "mode: replace"; \
	  echo "golden_x: $$x"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(call equiv_clocks,$*)]"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "$(call equiv_rules,$*)"; \
	  echo "hints: ['$$(realpath $(BUILD)/$*/synth/stages)']"; \
	  echo "budget_wall_s: 1800"; \
	  echo "threads: $(SYNTH_THREADS)"; } > $(@D)/in/job.yaml
	@cd $$(realpath $(@D)) && $(EQUIV) --config in/job.yaml > in/eqcheck.log 2>&1 || \
	  { tail -n 5 in/eqcheck.log; exit 1; }
	@grep -h "Verdict" $(@D)/in/eqcheck.log
	@touch $@
