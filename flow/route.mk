# CLOCK TREE, ROUTING AND HAND-OFF
# The stages after placement follow the pattern of flow/flow.mk, one database each.

ROUTE_STAGES := 8_cts 9_groute 10_route 10_hold 10_eco 10_mend 11_final
PYTHON_EXE ?= python3
.SECONDARY: $(foreach l,$(PNR_LEVELS),$(foreach s,$(ROUTE_STAGES),$(BUILD)/$(l)/pnr/$(s).odb))

# STAGES
$(BUILD)/%/pnr/8_cts.odb: $(BUILD)/%/pnr/7_placed.odb flow/cts.tcl $$(call pnr_common,$$*)
	$(call pnr_stage,$*,8_cts,flow/cts.tcl)

# The top builds its own trunk or H-tree down to the partitions' clock pins.
$(BUILD)/frb_top/pnr/8_cts.odb: flow/clock_taps.tcl flow/clock_trunk.tcl flow/clock_htree.tcl

$(BUILD)/%/pnr/9_groute.odb: $(BUILD)/%/pnr/8_cts.odb flow/global_route.tcl constraints/%_shift.sdc $$(call pnr_common,$$*)
	$(call pnr_stage,$*,9_groute,flow/global_route.tcl)

$(BUILD)/%/pnr/10_route.odb: $(BUILD)/%/pnr/9_groute.odb flow/detail_route.tcl $$(call pnr_common,$$*)
	$(call pnr_stage,$*,10_route,flow/detail_route.tcl)

# Hold at the ports with the fast corner alone, as sign-off times it.
$(BUILD)/%/pnr/10_hold.odb: $(BUILD)/%/pnr/10_route.odb flow/eco_hold.tcl $$(call pnr_common,$$*)
	$(call pnr_stage,$*,10_hold,flow/eco_hold.tcl)

# The ECO mends on the routed database what the repairs leave.
$(BUILD)/%/pnr/10_eco.odb: $(BUILD)/%/pnr/10_hold.odb flow/eco_route.tcl $$(call pnr_common,$$*)
	$(call pnr_stage,$*,10_eco,flow/eco_route.tcl)

# At the top, the functional ECO from the release's routed layout to the current netlist, timed
# with the partitions' current views (flow/flow.mk, RELEASE BASE OF THE TOP).
$(BUILD)/frb_top/pnr/10_mend.odb: $(BUILD)/frb_top/pnr/10_eco.odb $(BUILD)/frb_top/synth.v flow/eco_mend.tcl \
  flow/eco_patch.py $(foreach p,$(PNR_PARTITIONS),$(BUILD)/$(p)/pnr/views.done) $(call pnr_common,frb_top)
	$(call pnr_stage,frb_top,10_mend,flow/eco_mend.tcl)

$(BUILD)/frb_top/pnr/11_final.odb: $(BUILD)/frb_top/pnr/10_mend.odb

# The patch's own check must reject a patch with one rewire left out.
MEND_DIR := $(BUILD)/frb_top/pnr/mend
.PHONY: eco-patch-bad
eco-patch-bad: $(BUILD)/frb_top/pnr/10_mend.odb
	@if $(PYTHON_EXE) flow/eco_patch.py --old $(MEND_DIR)/layout.v --new $(BUILD)/frb_top/synth.v --top frb_top \
	    --positions $(MEND_DIR)/positions.txt --liberty $(EQUIV_LIBS) \
	    $(foreach p,$(PNR_PARTITIONS),$(BUILD)/$(p)/pnr/$(p)_ss.lib) --ignore-port 'scan_out*' \
	    --tcl $(MEND_DIR)/spoilt.tcl --report $(MEND_DIR)/spoilt.txt --work $(MEND_DIR) --spoil > $(MEND_DIR)/spoilt.log 2>&1; then \
	  echo "the patch's check passed a spoilt patch"; exit 1; \
	else \
	  grep -h "spoilt on purpose\|check on seed 2" $(MEND_DIR)/spoilt.txt; \
	  grep -q "endpoints still differ" $(MEND_DIR)/spoilt.txt; \
	fi

$(BUILD)/%/pnr/11_final.odb: $(BUILD)/%/pnr/10_eco.odb flow/finish.tcl $$(call pnr_common,$$*)
	$(call pnr_stage,$*,11_final,flow/finish.tcl)

# GDS
# The SRAMs have no layout in the platform and stay empty cells, as in the stock flow.
# At the top each partition's own final.gds takes the place of its abstract.
MERGE_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach sram,fakeram_256x128 fakeram7_256x32 fakeram7_128x64,$(PLATFORM_DIR)/lef/$(sram).lef)
MERGE_GDS = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
merge_blocks = $(if $(filter frb_top,$(1)),$(PNR_PARTITIONS))

$(BUILD)/%/pnr/final.gds: $(BUILD)/%/pnr/11_final.odb flow/merge_gds.py \
  $$(foreach p,$$(call merge_blocks,$$*),$(BUILD)/$$(p)/pnr/final.gds)
	@echo "layout $*: final.gds"
	@$(PYTHON_EXE) flow/merge_gds.py --def $(call pnr_results,$*)/final.def \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --empty '^fakeram' --output $@ \
	  $(foreach p,$(call merge_blocks,$*),--block $(p)) \
	  $(foreach f,$(MERGE_LEFS) $(foreach p,$(call merge_blocks,$*),$(BUILD)/$(p)/pnr/$(p).lef),--lef $(f)) \
	  $(foreach f,$(foreach p,$(call merge_blocks,$*),$(BUILD)/$(p)/pnr/final.gds) $(MERGE_GDS),--gds $(f)) \
	  > $(call pnr_results,$*)/logs/merge_gds.log 2>&1 || { tail -n 30 $(call pnr_results,$*)/logs/merge_gds.log; exit 1; }

# TARGETS
.PHONY: $(foreach l,$(PNR_LEVELS),cts-$(l) route-$(l) final-$(l))

$(foreach l,$(PNR_LEVELS),cts-$(l)): cts-%: $(BUILD)/%/pnr/8_cts.odb
$(foreach l,$(PNR_LEVELS),route-$(l)): route-%: $(BUILD)/%/pnr/10_route.odb
$(foreach l,$(PNR_LEVELS),final-$(l)): final-%: $(BUILD)/%/pnr/final.gds $(BUILD)/%/pnr/views.done
