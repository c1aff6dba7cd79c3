# HAND-OFF VIEWS FOR CHIP INTEGRATION
# Every view comes from the final layouts and lands in HANDOFF. The checks, their logs and the
# files that only they read stay in HANDOFF_WORK.

HANDOFF = $(BUILD)/handoff
HANDOFF_WORK = $(BUILD)/handoff_work
HANDOFF_TOP := frb_top
HANDOFF_MODES := func shift
HANDOFF_CORNERS := ss tt ff
HANDOFF_SHIFT = $(HANDOFF_WORK)/shift
STA ?= sta -no_init -no_splash -exit

handoff_final = $(BUILD)/$(1)/pnr/11_final.odb
handoff_partition_views = $(foreach p,$(PNR_PARTITIONS),$(1)/$(p)/pnr/$(if $(2),$(p)_$(2).lib,views.done))
handoff_mode_sdc = constraints/$(1)$(if $(filter shift,$(2)),_shift).sdc
handoff_view_build = $(if $(filter shift,$(1)),$(HANDOFF_SHIFT),$(BUILD))
handoff_scan_en = $(if $(filter shift,$(1)),SCAN_EN=1)
handoff_session_sdc = $(HANDOFF_WORK)/read/$(1)_$(2)_session.sdc

# Fails unless netlist $(1) holds exactly the modules $(2).
handoff_modules = modules=$$(sed -n 's/^module \([^ (]*\).*/\1/p' $(1) | sort | tr '\n' ' '); \
  if [ "$$modules" != "$(sort $(2)) " ]; then echo "$(1) holds the modules $$modules, not $(sort $(2))"; exit 1; fi

HANDOFF_VIEWS = \
  $(HANDOFF)/$(HANDOFF_TOP).gds $(HANDOFF)/$(HANDOFF_TOP).lef $(HANDOFF)/$(HANDOFF_TOP).v \
  $(foreach m,$(HANDOFF_MODES),$(foreach c,$(HANDOFF_CORNERS),$(HANDOFF)/lib/$(HANDOFF_TOP)_$(m)_$(c).lib)) \
  $(foreach l,$(PNR_LEVELS),$(foreach c,$(HANDOFF_CORNERS),$(HANDOFF)/spef/$(l)_$(c).spef)) \
  $(foreach l,$(PNR_LEVELS),$(foreach m,$(HANDOFF_MODES),$(HANDOFF)/sdc/$(l)_$(m).sdc))
HANDOFF_CHECKS = \
  $(foreach m,$(HANDOFF_MODES),$(HANDOFF_WORK)/read/$(HANDOFF_TOP)_$(m)_flat.pass) \
  $(HANDOFF_WORK)/equiv/pass

.PHONY: handoff handoff-bad

handoff: $(HANDOFF_VIEWS) $(HANDOFF_CHECKS)
	@echo "hand-off views in $(HANDOFF):"
	@cd $(HANDOFF) && find . -type f | sort | sed 's|^\./|  |'

# GDS
# The top's GDS already holds each partition's own layout in place of its abstract. The check
# finds every partition where the DEF places it, with the cells of its own GDS.
$(HANDOFF)/$(HANDOFF_TOP).gds: $(BUILD)/$(HANDOFF_TOP)/pnr/final.gds flow/check_gds.py \
  $(foreach p,$(PNR_PARTITIONS),$(BUILD)/$(p)/pnr/final.gds $(BUILD)/$(p)/pnr/views.done)
	@mkdir -p $(@D) $(HANDOFF_WORK)
	@echo "hand-off: GDS"
	@$(PYTHON_EXE) flow/check_gds.py --gds $< --def $(BUILD)/$(HANDOFF_TOP)/pnr/final.def \
	  $(foreach p,$(PNR_PARTITIONS),--block $(p)=$(BUILD)/$(p)/pnr/final.gds --lef $(p)=$(BUILD)/$(p)/pnr/$(p).lef) \
	  > $(HANDOFF_WORK)/gds.log 2>&1 || { tail -n 20 $(HANDOFF_WORK)/gds.log; exit 1; }
	@grep -h "GDS CHECK" $(HANDOFF_WORK)/gds.log
	@cp $< $@

# ABSTRACT
$(HANDOFF)/$(HANDOFF_TOP).lef: $(BUILD)/$(HANDOFF_TOP)/pnr/views.done
	@mkdir -p $(@D)
	@cp $(BUILD)/$(HANDOFF_TOP)/pnr/$(HANDOFF_TOP).lef $@

# FLAT NETLIST
# The top's final netlist with each partition's final netlist for its instances, read back by the
# timer with every cell linked to its Liberty view.
$(HANDOFF)/$(HANDOFF_TOP).v: $(foreach l,$(PNR_LEVELS),$(call handoff_final,$(l))) flow/flat_netlist.py \
  flow/handoff_read.tcl
	@mkdir -p $(@D) $(HANDOFF_WORK)
	@echo "hand-off: flat netlist"
	@$(PYTHON_EXE) flow/flat_netlist.py --top $(BUILD)/$(HANDOFF_TOP)/pnr/final.v \
	  $(foreach p,$(PNR_PARTITIONS),--block $(p)=$(BUILD)/$(p)/pnr/final.v) --output $@ \
	  > $(HANDOFF_WORK)/netlist.log 2>&1 || { cat $(HANDOFF_WORK)/netlist.log; exit 1; }
	@TOP=$(HANDOFF_TOP) LABEL=netlist NETLISTS=$@ PLATFORM_DIR=$(PLATFORM_DIR) $(STA) flow/handoff_read.tcl \
	  >> $(HANDOFF_WORK)/netlist.log 2>&1; status=$$?; \
	grep -h "^READ BACK" $(HANDOFF_WORK)/netlist.log | head -n 20; exit $$status

# LIBERTY
# The functional views are the flow's own. The shift views are written the same way, one corner a
# session, from the shift constraints with scan_en held at 1, and the top's shift views time the
# partitions by theirs. Each hand-off copy names its library after its mode and corner, so that
# views of both modes can be read side by side.
define handoff_liberty
	@mkdir -p $(@D)
	@sed '0,/^library (.*) {$$/s//library ($(2)) {/' $(1) > $@
	@grep -q '^library ($(2)) {$$' $@ || { echo "no library group in $(1)"; exit 1; }
endef

$(foreach c,$(HANDOFF_CORNERS),$(HANDOFF)/lib/$(HANDOFF_TOP)_func_$(c).lib): $(HANDOFF)/lib/$(HANDOFF_TOP)_func_%.lib: \
  $(BUILD)/$(HANDOFF_TOP)/pnr/views.done
	$(call handoff_liberty,$(BUILD)/$(HANDOFF_TOP)/pnr/$(HANDOFF_TOP)_$*.lib,$(HANDOFF_TOP)_func_$*)

$(foreach c,$(HANDOFF_CORNERS),$(HANDOFF)/lib/$(HANDOFF_TOP)_shift_$(c).lib): $(HANDOFF)/lib/$(HANDOFF_TOP)_shift_%.lib: \
  $(HANDOFF_SHIFT)/$(HANDOFF_TOP)/pnr/views.done
	$(call handoff_liberty,$(HANDOFF_SHIFT)/$(HANDOFF_TOP)/pnr/$(HANDOFF_TOP)_$*.lib,$(HANDOFF_TOP)_shift_$*)

# The view session reads its layout and slow SPEF from its results folder, and the partitions' views
# from BUILD, so each level's shift views are made in a folder of the same shape.
$(HANDOFF_SHIFT)/%/pnr/views.done: $(BUILD)/%/pnr/11_final.odb flow/timing_view.tcl constraints/%_shift.sdc
	@mkdir -p $(@D)/logs
	@ln -sfn $(abspath $(BUILD)/$*/pnr/11_final.odb) $(@D)/11_final.odb
	@ln -sfn $(abspath $(BUILD)/$*/pnr/final_ss.spef) $(@D)/final_ss.spef
	@for corner in SS TT FF; do \
	  echo "hand-off: shift view of $* at $$corner"; \
	  CORNER=$$corner $(call pnr_env,$*) RESULTS=$(@D) BUILD=$(HANDOFF_SHIFT) SDC=constraints/$*_shift.sdc SCAN_EN=1 \
	    $(PNR) flow/timing_view.tcl > $(@D)/logs/view_$$corner.log 2>&1 || \
	    { tail -n 30 $(@D)/logs/view_$$corner.log; exit 1; }; \
	done
	@touch $@

$(HANDOFF_SHIFT)/$(HANDOFF_TOP)/pnr/views.done: $(call handoff_partition_views,$(HANDOFF_SHIFT))

# PARASITICS
# The kit's extraction rules hold one model, so the flow writes the same extraction for SS and FF.
# TT takes that extraction too, once the SS and FF files are seen to be the same.
$(foreach l,$(PNR_LEVELS),$(HANDOFF)/spef/$(l)_ss.spef): $(HANDOFF)/spef/%_ss.spef: $(BUILD)/%/pnr/11_final.odb
	@mkdir -p $(@D)
	@cp $(BUILD)/$*/pnr/final_ss.spef $@

$(foreach l,$(PNR_LEVELS),$(HANDOFF)/spef/$(l)_ff.spef): $(HANDOFF)/spef/%_ff.spef: $(BUILD)/%/pnr/11_final.odb
	@mkdir -p $(@D)
	@cp $(BUILD)/$*/pnr/final_ff.spef $@

$(foreach l,$(PNR_LEVELS),$(HANDOFF)/spef/$(l)_tt.spef): $(HANDOFF)/spef/%_tt.spef: $(HANDOFF)/spef/%_ss.spef $(HANDOFF)/spef/%_ff.spef
	@cmp -s $< $(HANDOFF)/spef/$*_ff.spef || { echo "$*: the SS and FF extractions differ, so TT can't take either"; exit 1; }
	@cp $< $@

# CONSTRAINTS
# Each mode's constraints as read on the final layout, with the port reference that sign-off's
# at_mean_arrival picks written out as a plain reference pin. Each file must read back with no
# message on the level's final netlist and give there the constraints that the layout session
# held. The top's must also read back on the flat netlist, where the timer keeps an exception
# through a partition pin in another form.
define handoff_sdc
	@mkdir -p $(@D) $(HANDOFF_WORK)/read
	@echo "hand-off: constraints of $(1), $(2) mode"
	@$(call pnr_env,$(1)) MODE=$(2) SDC=$(call handoff_mode_sdc,$(1),$(2)) $(call handoff_scan_en,$(2)) OUTPUT=$@ \
	  SESSION_SDC=$(call handoff_session_sdc,$(1),$(2)) VIEW_BUILD=$(call handoff_view_build,$(2)) \
	  $(PNR) flow/handoff_sdc.tcl > $(HANDOFF_WORK)/read/$(1)_$(2)_sdc.log 2>&1 || \
	  { tail -n 20 $(HANDOFF_WORK)/read/$(1)_$(2)_sdc.log; exit 1; }
	@grep -h "^HANDOFF $(1)" $(HANDOFF_WORK)/read/$(1)_$(2)_sdc.log
	@TOP=$(1) LABEL=$(1)_$(2) NETLISTS=$(BUILD)/$(1)/pnr/final.v SDC=$@ PLATFORM_DIR=$(PLATFORM_DIR) \
	  SESSION_SDC=$(call handoff_session_sdc,$(1),$(2)) \
	  BLOCK_LIBERTY="$(if $(filter $(HANDOFF_TOP),$(1)),$(call handoff_partition_views,$(call handoff_view_build,$(2)),ss))" \
	  $(STA) flow/handoff_read.tcl > $(HANDOFF_WORK)/read/$(1)_$(2).log 2>&1; status=$$?; \
	grep -h "^READ BACK" $(HANDOFF_WORK)/read/$(1)_$(2).log | head -n 20; exit $$status
endef

$(foreach l,$(PNR_LEVELS),$(HANDOFF)/sdc/$(l)_func.sdc): $(HANDOFF)/sdc/%_func.sdc: $(BUILD)/%/pnr/11_final.odb \
  constraints/%.sdc flow/handoff_sdc.tcl flow/handoff_read.tcl
	$(call handoff_sdc,$*,func)

$(foreach l,$(PNR_LEVELS),$(HANDOFF)/sdc/$(l)_shift.sdc): $(HANDOFF)/sdc/%_shift.sdc: $(BUILD)/%/pnr/11_final.odb \
  constraints/%_shift.sdc flow/handoff_sdc.tcl flow/handoff_read.tcl
	$(call handoff_sdc,$*,shift)

$(HANDOFF)/sdc/$(HANDOFF_TOP)_func.sdc: $(call handoff_partition_views,$(BUILD))
$(HANDOFF)/sdc/$(HANDOFF_TOP)_shift.sdc: $(call handoff_partition_views,$(HANDOFF_SHIFT))

$(foreach m,$(HANDOFF_MODES),$(HANDOFF_WORK)/read/$(HANDOFF_TOP)_$(m)_flat.pass): $(HANDOFF_WORK)/read/$(HANDOFF_TOP)_%_flat.pass: \
  $(HANDOFF)/sdc/$(HANDOFF_TOP)_%.sdc $(HANDOFF)/$(HANDOFF_TOP).v
	@TOP=$(HANDOFF_TOP) LABEL=$(HANDOFF_TOP)_$*_flat NETLISTS=$(HANDOFF)/$(HANDOFF_TOP).v SDC=$< PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(STA) flow/handoff_read.tcl > $(HANDOFF_WORK)/read/$(HANDOFF_TOP)_$*_flat.log 2>&1; status=$$?; \
	grep -h "^READ BACK" $(HANDOFF_WORK)/read/$(HANDOFF_TOP)_$*_flat.log | head -n 20; exit $$status
	@touch $@

# BAD INPUTS
# Each check must reject a broken copy: constraints with a misspelt port, shift constraints that
# lost the case analysis of scan_en, a flat netlist without the replay partition (the read-back and
# the module list of the equivalence proof), and a DEF that places quarter 1 one row higher than
# its GDS.
HANDOFF_BAD = $(HANDOFF_WORK)/bad

handoff-bad: $(HANDOFF)/sdc/frb_quarter_func.sdc $(HANDOFF)/sdc/frb_quarter_shift.sdc $(HANDOFF)/$(HANDOFF_TOP).v \
  $(HANDOFF)/$(HANDOFF_TOP).gds
	@mkdir -p $(HANDOFF_BAD)
	@sed 's/get_ports rst_n\]/get_ports rst_m]/' $(HANDOFF)/sdc/frb_quarter_func.sdc > $(HANDOFF_BAD)/frb_quarter_func.sdc
	@if TOP=frb_quarter LABEL=bad_port NETLISTS=$(BUILD)/frb_quarter/pnr/final.v SDC=$(HANDOFF_BAD)/frb_quarter_func.sdc \
	    SESSION_SDC=$(call handoff_session_sdc,frb_quarter,func) PLATFORM_DIR=$(PLATFORM_DIR) \
	    $(STA) flow/handoff_read.tcl > $(HANDOFF_BAD)/port.log 2>&1; then \
	  echo "the read-back passed constraints with a misspelt port"; exit 1; \
	fi; grep -h "^READ BACK FAIL" $(HANDOFF_BAD)/port.log | head -n 5
	@echo "the read-back rejected the misspelt port, as it must"
	@grep -v '^set_case_analysis' $(HANDOFF)/sdc/frb_quarter_shift.sdc > $(HANDOFF_BAD)/frb_quarter_shift.sdc
	@if TOP=frb_quarter LABEL=bad_case NETLISTS=$(BUILD)/frb_quarter/pnr/final.v SDC=$(HANDOFF_BAD)/frb_quarter_shift.sdc \
	    SESSION_SDC=$(call handoff_session_sdc,frb_quarter,shift) PLATFORM_DIR=$(PLATFORM_DIR) \
	    $(STA) flow/handoff_read.tcl > $(HANDOFF_BAD)/case.log 2>&1; then \
	  echo "the read-back passed shift constraints without the case analysis"; exit 1; \
	fi; grep -h "^READ BACK\|^  set_case" $(HANDOFF_BAD)/case.log | head -n 8
	@echo "the read-back rejected the shift constraints without the case analysis, as it must"
	@$(PYTHON_EXE) flow/flat_netlist.py --top $(BUILD)/$(HANDOFF_TOP)/pnr/final.v \
	  --block frb_quarter=$(BUILD)/frb_quarter/pnr/final.v --output $(HANDOFF_BAD)/$(HANDOFF_TOP).v > /dev/null
	@if TOP=$(HANDOFF_TOP) LABEL=bad_netlist NETLISTS=$(HANDOFF_BAD)/$(HANDOFF_TOP).v PLATFORM_DIR=$(PLATFORM_DIR) \
	    $(STA) flow/handoff_read.tcl > $(HANDOFF_BAD)/netlist.log 2>&1; then \
	  echo "the read-back passed a netlist without the replay partition"; exit 1; \
	fi; grep -h "^READ BACK FAIL\|not found" $(HANDOFF_BAD)/netlist.log | head -n 5
	@echo "the read-back rejected the netlist without the replay partition, as it must"
	@if ( $(call handoff_modules,$(HANDOFF_BAD)/$(HANDOFF_TOP).v,$(HANDOFF_UNITS)) ); then \
	  echo "the module list passed a netlist without the replay partition"; exit 1; \
	fi
	@echo "the module list rejected the netlist without the replay partition, as it must"
	@awk '/^END COMPONENTS/ { print; exit } \
	  $$2 == "u_quarter1" { $$8 += 2160 } { print }' $(BUILD)/$(HANDOFF_TOP)/pnr/final.def > $(HANDOFF_BAD)/final.def
	@if $(PYTHON_EXE) flow/check_gds.py --gds $(HANDOFF)/$(HANDOFF_TOP).gds --def $(HANDOFF_BAD)/final.def \
	    $(foreach p,$(PNR_PARTITIONS),--block $(p)=$(BUILD)/$(p)/pnr/final.gds) > $(HANDOFF_BAD)/gds.log 2>&1; then \
	  echo "the GDS check passed a quarter away from its DEF place"; exit 1; \
	fi; grep -h "GDS CHECK FAIL" $(HANDOFF_BAD)/gds.log | head -n 5
	@echo "the GDS check rejected the moved quarter, as it must"
