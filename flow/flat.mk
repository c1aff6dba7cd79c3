# FLAT TIMING ACROSS BOTH LEVELS
# FLAT_STAGE names the layout stage whose DEF each level gives. With FLAT_STAGE = synth the
# synthesized netlists are timed without parasitics. A routed stage takes FLAT_PARASITICS = extraction
# and, once the tree is built, FLAT_CLOCK_TREE = 1.

FLAT_STAGE ?= 7_placed
FLAT_PARASITICS ?= placement
FLAT_CLOCK_TREE ?= 0
FLAT_THREADS ?= 4
FLAT_TOP := frb_top
FLAT_LEVELS := frb_top frb_quarter frb_replay
FLAT_SESSIONS := func_ss func_ff shift_ss shift_ff
FLAT_DIR = $(BUILD)/flat/$(FLAT_STAGE)

ifeq ($(FLAT_STAGE),synth)
flat_netlist = $(BUILD)/$(1)/synth.v
flat_spef =
override FLAT_PARASITICS := none
else
flat_netlist = $(FLAT_DIR)/$(1)/netlist.v
flat_spef = $(FLAT_DIR)/$(1)/parasitics.spef
endif

FLAT_NETLISTS = $(foreach l,$(FLAT_LEVELS),$(call flat_netlist,$(l)))
FLAT_SPEFS = $(foreach l,$(FLAT_LEVELS),$(if $(call flat_spef,$(l)),$(l) $(call flat_spef,$(l))))
flat_mode = $(word 1,$(subst _, ,$(1)))
flat_corner = $(if $(filter %_ss,$(1)),SS,FF)
flat_sdc = constraints/$(FLAT_TOP)$(if $(filter shift,$(call flat_mode,$(1))),_shift).sdc

# NETLIST AND PARASITICS OF ONE LEVEL
# Both come from the level's own layout, so their names always agree.
$(FLAT_DIR)/%/netlist.v $(FLAT_DIR)/%/parasitics.spef: $(BUILD)/%/pnr/$(FLAT_STAGE).odb flow/flat_level.tcl \
  constraints/%.sdc
	@mkdir -p $(@D)
	@echo "flat timing: netlist and parasitics of $*"
	@LEVEL=$* DEF=$(BUILD)/$*/pnr/$(FLAT_STAGE).def OUT=$(@D) BUILD=$(BUILD) SDC=constraints/$*.sdc \
	  PARASITICS=$(FLAT_PARASITICS) CLOCK_TREE_BUILT=$(FLAT_CLOCK_TREE) PLATFORM_DIR=$(PLATFORM_DIR) \
	  THREADS=$(FLAT_THREADS) $(PNR) flow/flat_level.tcl > $(@D)/level.log 2>&1 || { tail -n 20 $(@D)/level.log; exit 1; }

# ONE MODE AND CORNER A SESSION
$(foreach s,$(FLAT_SESSIONS),$(FLAT_DIR)/timing/$(s).summary): $(FLAT_DIR)/timing/%.summary: \
  $(FLAT_NETLISTS) $(filter-out $(FLAT_LEVELS),$(FLAT_SPEFS)) flow/flat_timing.tcl constraints/$(FLAT_TOP).sdc \
  constraints/$(FLAT_TOP)_shift.sdc
	@mkdir -p $(@D)
	@echo "flat timing: $(call flat_mode,$*) at $(call flat_corner,$*)"
	@TOP=$(FLAT_TOP) MODE=$(call flat_mode,$*) CORNER=$(call flat_corner,$*) SDC=$(call flat_sdc,$*) \
	  SCAN_EN=$(if $(filter shift,$(call flat_mode,$*)),1,0) CLOCK_TREE_BUILT=$(FLAT_CLOCK_TREE) \
	  NETLISTS="$(FLAT_NETLISTS)" SPEFS="$(FLAT_SPEFS)" PARASITICS=$(FLAT_PARASITICS) REPORTS=$(@D) \
	  PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(FLAT_THREADS) \
	  $(PNR) flow/flat_timing.tcl > $(@D)/$*.log 2>&1 || { tail -n 20 $(@D)/$*.log; exit 1; }

.PHONY: flat-timing
flat-timing: $(foreach s,$(FLAT_SESSIONS),$(FLAT_DIR)/timing/$(s).summary)
	@{ printf "%-6s %-3s %9s %11s %6s %9s %11s %6s %8s\n" mode "" "setup WNS" "setup TNS" ends \
	  "hold WNS" "hold TNS" ends time; cat $^; } > $(FLAT_DIR)/timing/summary.txt
	@cat $(FLAT_DIR)/timing/summary.txt
