# FLAT TIMING ACROSS BOTH LEVELS
# FLAT_STAGE names the layout stage whose DEF each level gives. With FLAT_STAGE = synth the
# synthesized netlists are timed without parasitics. A routed stage takes FLAT_PARASITICS = extraction
# and, once the tree is built, FLAT_CLOCK_TREE = 1. FLAT_FROM = handoff takes each level's own final
# netlist and its SPEF of each corner, as the routed flow writes them, in place of a fresh extraction.

FLAT_STAGE ?= 7_placed
FLAT_PARASITICS ?= placement
FLAT_CLOCK_TREE ?= 0
FLAT_FROM ?= layout
FLAT_THREADS ?= 4
FLAT_TOP := frb_top
FLAT_LEVELS := frb_top frb_quarter frb_replay
FLAT_CORNERS := SS FF
FLAT_SESSIONS := func_ss func_ff shift_ss shift_ff
FLAT_DIR = $(BUILD)/flat/$(FLAT_STAGE)
FLAT_HANDOFF_NETLIST ?= $(BUILD)/$(1)/pnr/final.v
FLAT_HANDOFF_SPEF ?= $(BUILD)/$(1)/pnr/final_$(call flat_lower,$(2)).spef

flat_lower = $(subst S,s,$(subst F,f,$(1)))

ifeq ($(FLAT_STAGE),synth)
flat_netlist = $(BUILD)/$(1)/synth.v
flat_spef =
override FLAT_PARASITICS := none
else ifeq ($(FLAT_FROM),handoff)
FLAT_DIR = $(BUILD)/flat/handoff
flat_netlist = $(call FLAT_HANDOFF_NETLIST,$(1))
flat_spef = $(call FLAT_HANDOFF_SPEF,$(1),$(2))
override FLAT_PARASITICS := extraction
override FLAT_CLOCK_TREE := 1
else
flat_netlist = $(FLAT_DIR)/$(1)/netlist.v
flat_spef = $(FLAT_DIR)/$(1)/parasitics_$(2).spef
endif

FLAT_NETLISTS = $(foreach l,$(FLAT_LEVELS),$(call flat_netlist,$(l)))
flat_spefs = $(foreach l,$(FLAT_LEVELS),$(if $(call flat_spef,$(l),$(1)),$(l) $(call flat_spef,$(l),$(1))))
flat_mode = $(word 1,$(subst _, ,$(1)))
flat_corner = $(if $(filter %_ss,$(1)),SS,FF)
flat_sdc = constraints/$(FLAT_TOP)$(if $(filter shift,$(call flat_mode,$(1))),_shift).sdc

# NETLIST AND PARASITICS OF ONE LEVEL
# All come from the level's own layout, so their names always agree.
$(FLAT_DIR)/%/netlist.v $(foreach c,$(FLAT_CORNERS),$(FLAT_DIR)/%/parasitics_$(c).spef): \
  $(BUILD)/%/pnr/$(FLAT_STAGE).odb flow/flat_level.tcl constraints/%.sdc
	@mkdir -p $(@D)
	@echo "flat timing: netlist and parasitics of $*"
	@LEVEL=$* DEF=$(BUILD)/$*/pnr/$(FLAT_STAGE).def OUT=$(@D) BUILD=$(BUILD) SDC=constraints/$*.sdc \
	  PARASITICS=$(FLAT_PARASITICS) CLOCK_TREE_BUILT=$(FLAT_CLOCK_TREE) CORNERS="$(FLAT_CORNERS)" \
	  PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(FLAT_THREADS) $(PNR) flow/flat_level.tcl > $(@D)/level.log 2>&1 || \
	  { tail -n 20 $(@D)/level.log; exit 1; }

# ONE MODE AND CORNER A SESSION
$(foreach s,$(FLAT_SESSIONS),$(FLAT_DIR)/timing/$(s).summary): $(FLAT_DIR)/timing/%.summary: \
  $(FLAT_NETLISTS) $$(filter-out $(FLAT_LEVELS),$$(call flat_spefs,$$(call flat_corner,$$*))) flow/flat_timing.tcl \
  constraints/$(FLAT_TOP).sdc constraints/$(FLAT_TOP)_shift.sdc
	@mkdir -p $(@D)
	@echo "flat timing: $(call flat_mode,$*) at $(call flat_corner,$*)"
	@TOP=$(FLAT_TOP) MODE=$(call flat_mode,$*) CORNER=$(call flat_corner,$*) SDC=$(call flat_sdc,$*) \
	  SCAN_EN=$(if $(filter shift,$(call flat_mode,$*)),1,0) CLOCK_TREE_BUILT=$(FLAT_CLOCK_TREE) \
	  NETLISTS="$(FLAT_NETLISTS)" SPEFS="$(call flat_spefs,$(call flat_corner,$*))" PARASITICS=$(FLAT_PARASITICS) \
	  REPORTS=$(@D) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(FLAT_THREADS) \
	  $(PNR) flow/flat_timing.tcl > $(@D)/$*.log 2>&1 || { tail -n 20 $(@D)/$*.log; exit 1; }

# Each session leaves its summary before it judges, so a failed session still shows in the tables.
# The tables are gathered by the shell after the sessions, since make would look for them before.
flat_show = for file in $(foreach s,$(1),$(FLAT_DIR)/timing/$(s)$(2)); do [ ! -f $$file ] || cat $$file; done

.PHONY: flat-timing
flat-timing:
	@status=0; for session in $(FLAT_SESSIONS); do \
	  $(MAKE) --no-print-directory $(FLAT_DIR)/timing/$$session.summary || status=1; \
	done; \
	{ printf "%-6s %-3s %9s %11s %6s %9s %11s %6s %8s\n" mode "" "setup WNS" "setup TNS" ends \
	    "hold WNS" "hold TNS" ends time; \
	  $(call flat_show,$(FLAT_SESSIONS),.figures); \
	  echo; echo "Replay partition to quarters, worst slack in ps (setup at SS, hold at FF):"; \
	  $(call flat_show,$(FLAT_SESSIONS),_replay_quarter.summary); \
	  echo; echo "Hold at FF by level, worst slack in ps and failing endpoints:"; \
	  $(call flat_show,func_ff shift_ff,_hold.summary); \
	  echo; echo "Port budget references:"; \
	  for session in $(FLAT_SESSIONS); do \
	    sed -n "s/^Port budgets of /$$session: /p" $(FLAT_DIR)/timing/$$session.rpt 2>/dev/null; \
	  done; \
	} > $(FLAT_DIR)/timing/summary.txt; \
	cat $(FLAT_DIR)/timing/summary.txt; exit $$status
