# TARGETS THAT SIGN-OFF DOES NOT MEASURE
# TARGETS_STAGE names the database of each level that the tree and cell checks read. Its wires
# are timed by the level's own slow SPEF at the final stage and by the placement estimate before,
# unless TARGETS_PARASITICS says placement, extraction or a SPEF file. The flat check takes its
# netlists and parasitics from flow/flat.mk.

TARGETS_STAGE ?= final
TARGETS_PARASITICS ?=
TARGETS_DIR = $(BUILD)/targets
TAP_NETS ?= trunk_tap_*_net_*
TARGET_PARTITIONS := frb_quarter frb_replay

targets_env = PLATFORM_DIR=$(PLATFORM_DIR) BUILD=$(BUILD) THREADS=$(FLAT_THREADS)
targets_design = $(BUILD)/$(1)/pnr/$(TARGETS_STAGE).def
clock_targets = $(if $(filter frb_top,$(1)),taps insertion neighbours,insertion skew)
targets_parasitics = $(or $(TARGETS_PARASITICS),$(if $(filter final,$(TARGETS_STAGE)),$(call FLAT_HANDOFF_SPEF,$(1),SS),placement))

# Run one check with its log in TARGETS_DIR, print its verdicts and keep its exit status.
define target_check
	@mkdir -p $(TARGETS_DIR)
	@$(2) $(PNR) $(3) > $(TARGETS_DIR)/$(1).log 2>&1; status=$$?; \
	grep -E '^(ok|FAIL) ' $(TARGETS_DIR)/$(1).log; \
	if [ $$status -ne 0 ]; then grep -E '^Error' $(TARGETS_DIR)/$(1).log; echo "$(1): failed, see $(TARGETS_DIR)/$(1).log"; fi; \
	exit $$status
endef

# CHECKS
.PHONY: check-targets check-targets-bad \
  $(foreach l,$(TARGET_PARTITIONS),target-utilisation-$(l)) \
  $(foreach l,$(PNR_LEVELS),target-cells-$(l) target-clock-$(l)) target-clock-flat

$(foreach l,$(TARGET_PARTITIONS),target-utilisation-$(l)): target-utilisation-%:
	$(call target_check,utilisation_$*,$(targets_env) LEVEL=$* DESIGN=$(BUILD)/$*/pnr/5_pdn.def \
	  TARGETS=utilisation,scripts/check_cell_targets.tcl)

$(foreach l,$(PNR_LEVELS),target-cells-$(l)): target-cells-%:
	$(call target_check,cells_$*,$(targets_env) LEVEL=$* DESIGN=$(call targets_design,$*) \
	  TARGETS="hold slvt",scripts/check_cell_targets.tcl)

$(foreach l,$(PNR_LEVELS),target-clock-$(l)): target-clock-%:
	$(call target_check,clock_$*,$(targets_env) SCOPE=$* CORNER=SS DESIGN=$(call targets_design,$*) \
	  SDC=constraints/$*.sdc PARASITICS=$(call targets_parasitics,$*) TAP_NETS='$(TAP_NETS)' \
	  TARGETS="$(call clock_targets,$*)",scripts/check_clock_targets.tcl)

target-clock-flat: $(FLAT_NETLISTS) $(filter-out $(FLAT_LEVELS),$(call flat_spefs,SS))
	$(call target_check,clock_flat,$(targets_env) SCOPE=flat TOP=$(FLAT_TOP) CORNER=SS SDC=constraints/$(FLAT_TOP).sdc \
	  NETLISTS="$(FLAT_NETLISTS)" SPEFS="$(call flat_spefs,SS)" PARASITICS=$(FLAT_PARASITICS) \
	  TAP_NETS='$(TAP_NETS)' TARGETS="insertion skew neighbours",scripts/check_clock_targets.tcl)

TARGET_CHECKS := $(foreach l,$(TARGET_PARTITIONS),target-utilisation-$(l)) \
  $(foreach l,$(PNR_LEVELS),target-cells-$(l) target-clock-$(l)) target-clock-flat

# Every check runs, so that each verdict is printed; a check that fails or can't run fails the target.
check-targets:
	@failed=""; for check in $(TARGET_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi

# TAP REPORT
# One corner a session, on the top's final layout with its own SPEF of that corner.
.PHONY: report-taps
report-taps: $(foreach c,SS FF,$(call FLAT_HANDOFF_SPEF,frb_top,$(c)))
	@mkdir -p $(TARGETS_DIR)
	@for corner in SS FF; do \
	  lower=$$(echo $$corner | tr A-Z a-z); \
	  $(targets_env) LEVEL=frb_top RESULTS=$(BUILD)/frb_top/pnr SDC=constraints/frb_top.sdc CORNER=$$corner \
	    STAGE=11_final SPEF=$(BUILD)/frb_top/pnr/final_$$lower.spef \
	    $(PNR) scripts/report_taps.tcl > $(TARGETS_DIR)/taps_$$lower.log 2>&1 || \
	    { tail -n 5 $(TARGETS_DIR)/taps_$$lower.log; exit 1; }; \
	  grep "^TAPS" $(TARGETS_DIR)/taps_$$lower.log; \
	done

# BAD INPUTS
# Each check must fail on its bad input with the verdicts named here, and not merely stop.
define expect_failure
	@mkdir -p $(TARGETS_DIR)
	@if $(2) $(PNR) $(3) > $(TARGETS_DIR)/bad_$(1).log 2>&1; then \
	  echo "$(1): the check passed a bad input"; exit 1; \
	fi; \
	for verdict in $(4); do \
	  if ! grep -q "^FAIL .*$$verdict" $(TARGETS_DIR)/bad_$(1).log; then \
	    echo "$(1): no failed verdict on '$$verdict', see $(TARGETS_DIR)/bad_$(1).log"; exit 1; \
	  fi; \
	done; \
	echo "$(1): rejected, as it must"; grep "^FAIL" $(TARGETS_DIR)/bad_$(1).log
endef

.PHONY: bad-cells bad-clock-level bad-taps bad-clock-flat bad-column bad-flat-timing

# A quarter with hold buffers, SLVT cells and far too few cells for its core.
bad-cells:
	$(call expect_failure,cells,$(targets_env) LEVEL=frb_quarter DESIGN=tests/cases/frb_quarter_bad_cells.def \
	  TARGETS="utilisation hold slvt",scripts/check_cell_targets.tcl,'start utilisation' 'hold buffers' 'SLVT')

# A quarter whose east flops hang twelve delay cells below the root.
bad-clock-level:
	$(call expect_failure,clock_level,$(targets_env) SCOPE=frb_quarter CORNER=SS \
	  DESIGN=tests/cases/frb_quarter_bad_clock.def SDC=tests/cases/clock_targets_bad.sdc PARASITICS=placement \
	  TARGETS="insertion skew",scripts/check_clock_targets.tcl,'insertion' 'skew of frb_quarter')

# A top whose taps are not matched: the column tap hangs close to the root, the replay branch
# takes four buffers and each quarter pair is fed over some 180 um of wire. The partitions come
# in by their own abstracts and slow views.
bad-taps: $(foreach p,$(TARGET_PARTITIONS),$(BUILD)/$(p)/pnr/views.done)
	$(call expect_failure,taps,$(targets_env) SCOPE=frb_top CORNER=SS \
	  DESIGN=tests/cases/frb_top_bad_taps.def SDC=tests/cases/clock_targets_bad.sdc PARASITICS=placement \
	  TAP_NETS='$(TAP_NETS)' TARGETS=taps,scripts/check_clock_targets.tcl,'tap spread')

# Both levels as small netlists without layout: quarter 1 two delay cells late, one replay flop a
# delay cell behind the others, and each quarter's SRAM a delay cell behind its flops.
bad-clock-flat:
	$(call expect_failure,clock_flat,$(targets_env) SCOPE=flat TOP=frb_top CORNER=SS \
	  NETLISTS=tests/cases/frb_top_bad_skew.v SPEFS= PARASITICS=none SDC=tests/cases/clock_targets_bad.sdc \
	  TARGETS="insertion skew neighbours",scripts/check_clock_targets.tcl,'skew of u_replay' \
	  'skew of u_quarter0' 'skew between flops of u_quarter0 and u_quarter1')

# Flat timing of the routed levels with an east budget that the top can't meet. The session must
# fail at the two east ports that carry it.
bad_flat_dir = $(TARGETS_DIR)/bad_flat_timing

bad-flat-timing: $(foreach l,$(FLAT_LEVELS),$(call FLAT_HANDOFF_NETLIST,$(l)) $(call FLAT_HANDOFF_SPEF,$(l),SS))
	@mkdir -p $(bad_flat_dir)
	@if TOP=$(FLAT_TOP) MODE=func CORNER=SS SDC=tests/cases/frb_top_bad_budget.sdc SCAN_EN=0 CLOCK_TREE_BUILT=1 \
	  NETLISTS="$(foreach l,$(FLAT_LEVELS),$(call FLAT_HANDOFF_NETLIST,$(l)))" \
	  SPEFS="$(foreach l,$(FLAT_LEVELS),$(l) $(call FLAT_HANDOFF_SPEF,$(l),SS))" PARASITICS=extraction \
	  REPORTS=$(bad_flat_dir) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(FLAT_THREADS) \
	  $(PNR) flow/flat_timing.tcl > $(bad_flat_dir)/func_ss.log 2>&1; then \
	  echo "flat_timing: the check passed a bad input"; exit 1; \
	fi; \
	if ! grep -q "setup fails at .*top ports" $(bad_flat_dir)/func_ss.log || \
	  ! grep -q "^east_valid (output) .*VIOLATED" $(bad_flat_dir)/func_ss.rpt; then \
	  echo "flat_timing: no setup failure at east_valid, see $(bad_flat_dir)/func_ss.log"; exit 1; \
	fi; \
	echo "flat_timing: rejected, as it must"; grep "^Error" $(bad_flat_dir)/func_ss.log; \
	grep "^east_valid (output) \|^east_replay (output) " $(bad_flat_dir)/func_ss.rpt

# A top whose column stretch beside quarter 0 hangs its flops ten delay cells below the tap. The
# partitions come in by their own abstracts and slow views.
bad-column: $(foreach p,$(TARGET_PARTITIONS),$(BUILD)/$(p)/pnr/views.done)
	$(call expect_failure,column,$(targets_env) SCOPE=frb_top CORNER=SS \
	  DESIGN=tests/cases/frb_top_bad_column.def SDC=tests/cases/clock_targets_bad.sdc PARASITICS=placement \
	  TAP_NETS='$(TAP_NETS)' TARGETS=neighbours,scripts/check_clock_targets.tcl, \
	  'skew between flops of west_column_u_quarter0 and u_quarter0')

check-targets-bad: bad-cells bad-clock-level bad-taps bad-clock-flat bad-column bad-flat-timing
