# LAYOUT FLOW
# The router's command line, PNR, comes from tools/tools.mk.

PNR_LEVELS := frb_quarter frb_replay frb_top
PNR_PARTITIONS := frb_quarter frb_replay
BUILD ?= build
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PNR_THREADS ?= 8
OPENROAD ?= openroad
SDC_DIR ?= constraints
PNR_SDC = $(SDC_DIR)/$(1).sdc

pnr_results = $(BUILD)/$(1)/pnr
PNR_STAGES := 1_floorplan 2_io 3_scan 4_tap 5_pdn 6_global 7_placed
.SECONDARY: $(foreach l,$(PNR_LEVELS),$(foreach s,$(PNR_STAGES),$(BUILD)/$(l)/pnr/$(s).odb))
pnr_env = LEVEL=$(1) RESULTS=$(call pnr_results,$(1)) BUILD=$(BUILD) \
  NETLIST=$(BUILD)/$(1)/synth.v SDC=$(call PNR_SDC,$(1)) \
  PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(PNR_THREADS) LAYOUT_HOOKS=$(PNR_HOOKS) OPENROAD=$(OPENROAD)
pnr_common = flow/load.tcl flow/settings/kit.tcl flow/settings/$(1).tcl $(call PNR_SDC,$(1)) $(PNR_HOOKS)

# RELEASE BASE OF THE TOP
# The top's layout is release 1.0's with an ECO. Its stages up to 10_eco lay out the release's
# netlist, synthesized from the RTL with flow/release/rtl.patch taken back, against the partitions'
# views of that release; 10_mend brings the routed layout to the current netlist and views. The
# replay partition is laid out once more with the release's settings (flow/release/settings.tcl);
# the quarter is unchanged since the release, so its views are the current ones.
RELEASE := $(BUILD)/release
TOP_RELEASE_STAGES := $(PNR_STAGES) 8_cts 9_groute 10_route 10_hold 10_eco
pnr_netlist = $(if $(filter frb_top,$(1)),$(RELEASE)/frb_top/synth.v,$(BUILD)/$(1)/synth.v)
pnr_release_env = $(if $(and $(filter frb_top,$(1)),$(filter $(2),$(TOP_RELEASE_STAGES))),\
  NETLIST=$(RELEASE)/frb_top/synth.v PARTITION_BUILD=$(RELEASE))

# Run one stage and keep its log; on failure show the log's end.
define pnr_stage
	@mkdir -p $(call pnr_results,$(1))/logs
	@echo "layout $(1): $(2)"
	@$(call pnr_env,$(1)) $(call pnr_release_env,$(1),$(2)) $(PNR) $(3) > $(call pnr_results,$(1))/logs/$(2).log 2>&1 || \
	  { tail -n 30 $(call pnr_results,$(1))/logs/$(2).log; exit 1; }
endef

.SECONDEXPANSION:

# STAGES
$(BUILD)/%/pnr/1_floorplan.odb: $$(call pnr_netlist,$$*) flow/floorplan.tcl $$(call pnr_common,$$*)
	$(call pnr_stage,$*,1_floorplan,flow/floorplan.tcl)

$(BUILD)/%/pnr/2_io.odb: $(BUILD)/%/pnr/1_floorplan.odb flow/io.tcl flow/pin_plan.tcl $$(call pnr_common,$$*)
	$(call pnr_stage,$*,2_io,flow/io.tcl)

$(BUILD)/%/pnr/3_scan.odb: $(BUILD)/%/pnr/2_io.odb flow/scan.tcl $$(call pnr_common,$$*)
	$(call pnr_stage,$*,3_scan,flow/scan.tcl)

$(BUILD)/%/pnr/4_tap.odb: $(BUILD)/%/pnr/3_scan.odb flow/tapcell.tcl $$(call pnr_common,$$*)
	$(call pnr_stage,$*,4_tap,flow/tapcell.tcl)

$(BUILD)/%/pnr/5_pdn.odb: $(BUILD)/%/pnr/4_tap.odb flow/power.tcl $$(call pnr_common,$$*)
	$(call pnr_stage,$*,5_pdn,flow/power.tcl)

$(BUILD)/%/pnr/6_global.odb: $(BUILD)/%/pnr/5_pdn.odb flow/global_place.tcl $$(call pnr_common,$$*)
	$(call pnr_stage,$*,6_global,flow/global_place.tcl)

$(BUILD)/%/pnr/7_placed.odb: $(BUILD)/%/pnr/6_global.odb flow/detail_place.tcl flow/scan_stitch.tcl $$(call pnr_common,$$*)
	$(call pnr_stage,$*,7_placed,flow/detail_place.tcl)

$(BUILD)/%/pnr/reports/placed_timing.rpt: $(BUILD)/%/pnr/7_placed.odb scripts/report_placed_timing.tcl
	$(call pnr_stage,$*,placed_timing,scripts/report_placed_timing.tcl)

# Each corner's timing view is written from the routed partition in a session of its own, the three side by side.
$(BUILD)/%/pnr/views.done: $(BUILD)/%/pnr/11_final.odb flow/abstract.tcl flow/timing_view.tcl
	$(call pnr_stage,$*,abstract_lef,flow/abstract.tcl)
	@pids=""; for corner in SS TT FF; do \
	  ( CORNER=$$corner $(call pnr_env,$*) $(PNR) flow/timing_view.tcl > $(call pnr_results,$*)/logs/view_$$corner.log 2>&1 || \
	    { tail -n 30 $(call pnr_results,$*)/logs/view_$$corner.log; exit 1; } ) & pids="$$pids $$!"; \
	done; status=0; for pid in $$pids; do wait $$pid || status=1; done; exit $$status
	@touch $@

# The top places the partitions by their abstracts and times them by their slow views, those of
# the release up to its ECO. It also waits for the current views, without depending on their dates,
# so that the checks of its placed layout, which read the current abstracts, find them built.
$(BUILD)/frb_top/pnr/1_floorplan.odb: $(foreach p,$(PNR_PARTITIONS),$(RELEASE)/$(p)/pnr/views.done) \
  | $(foreach p,$(PNR_PARTITIONS),$(BUILD)/$(p)/pnr/views.done)

# The release's RTL, and a make of its own for the release's top netlist and replay partition.
# It runs each time and leaves its results' dates alone where nothing changed.
$(RELEASE)/rtl.stamp: $(SYNTH_RTL) flow/release/rtl.patch
	@rm -rf $(RELEASE)/rtl && mkdir -p $(RELEASE)/rtl
	@cp $(SYNTH_RTL) $(RELEASE)/rtl/
	@patch -R -s -p1 -d $(RELEASE) < flow/release/rtl.patch
	@touch $@

.PHONY: release-always
$(RELEASE)/frb_top/synth.v $(RELEASE)/frb_replay/pnr/views.done: $(RELEASE)/rtl.stamp release-always
	@SETTINGS_TRIAL=flow/release/settings.tcl $(MAKE) --no-print-directory BUILD=$(RELEASE) \
	  RTL_DIR=$(RELEASE)/rtl $@

$(RELEASE)/frb_quarter/pnr/views.done: $(BUILD)/frb_quarter/pnr/views.done
	@mkdir -p $(RELEASE) && ln -sfn ../frb_quarter $(RELEASE)/frb_quarter

$(BUILD)/%/pnr/placed.png: $(BUILD)/%/pnr/7_placed.odb scripts/save_picture.tcl
	@$(call pnr_env,$*) QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_splash scripts/save_picture.tcl \
	  > $(call pnr_results,$*)/logs/picture.log 2>&1 || { tail -n 30 $(call pnr_results,$*)/logs/picture.log; exit 1; }

$(BUILD)/%/pnr/routed.png: $(BUILD)/%/pnr/final.gds scripts/save_picture.tcl
	@$(call pnr_env,$*) PICTURE_STAGE=final QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_splash scripts/save_picture.tcl \
	  > $(call pnr_results,$*)/logs/picture_routed.log 2>&1 || { tail -n 30 $(call pnr_results,$*)/logs/picture_routed.log; exit 1; }

# TARGETS
.PHONY: place-all check-floorplan check-floorplan-bad \
  $(foreach l,$(PNR_LEVELS),floorplan-$(l) place-$(l) abstract-$(l) picture-$(l) picture-routed-$(l))

$(foreach l,$(PNR_LEVELS),floorplan-$(l)): floorplan-%: $(BUILD)/%/pnr/5_pdn.odb
$(foreach l,$(PNR_LEVELS),place-$(l)): place-%: $(BUILD)/%/pnr/reports/placed_timing.rpt
$(foreach l,$(PNR_LEVELS),abstract-$(l)): abstract-%: $(BUILD)/%/pnr/views.done
$(foreach l,$(PNR_LEVELS),picture-$(l)): picture-%: $(BUILD)/%/pnr/placed.png
$(foreach l,$(PNR_LEVELS),picture-routed-$(l)): picture-routed-%: $(BUILD)/%/pnr/routed.png

place-all: $(foreach l,$(PNR_LEVELS),place-$(l))

check-floorplan: place-all
	@for level in $(PNR_LEVELS); do \
	  $(call pnr_env,$$level) DEF=$(BUILD)/$$level/pnr/7_placed.def $(OPENROAD) -exit -no_splash \
	    scripts/check_floorplan.tcl || exit 1; \
	done

# The check must reject a quarter whose SRAM is turned, whose lane pins sit on the wrong
# edge and whose core is half empty.
check-floorplan-bad:
	@if $(call pnr_env,frb_quarter) DEF=tests/cases/frb_quarter_bad_floorplan.def $(OPENROAD) -exit -no_splash \
	    scripts/check_floorplan.tcl; then \
	  echo "check_floorplan passed a bad floorplan"; exit 1; \
	else \
	  echo "check_floorplan rejected the bad floorplan, as it must"; \
	fi
