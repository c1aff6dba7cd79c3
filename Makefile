BUILD := build
LEVELS := frb_quarter frb_replay frb_top
SIGNOFF := signoff

.DEFAULT_GOAL := all
.DELETE_ON_ERROR:

include tools/tools.mk
include flow/flow.mk
include flow/flat.mk

.PHONY: all synth synth-16 equiv model bench signoff-early ci ci-checks

all: synth place-all

# SYNTHESIS
synth: $(foreach l,$(LEVELS),$(BUILD)/$(l)/synth.v)

synth-16: $(foreach l,$(LEVELS),$(BUILD)/lanes16/$(l)/synth.v)

equiv: $(foreach l,$(LEVELS),$(BUILD)/$(l)/equiv/pass)

# MODELS AND TESTBENCH
model:
	$(MAKE) -C model

bench:
	tb/run.sh

# SIGN-OFF BEFORE ROUTING
placed_def = $(BUILD)/$(1)/pnr/7_placed.def

signoff-early: $(foreach l,$(LEVELS),early-$(l))

$(foreach l,$(LEVELS),early-$(l)): early-%: $(BUILD)/%/pnr/7_placed.odb
	$(SIGNOFF) run signoff/$*.toml --early $(call placed_def,$*)

# CONTINUOUS INTEGRATION
# Each check leaves a .pass file, so a check that fails or can't run counts as
# failed, and so do the checks that need its results.
CI := $(BUILD)/ci
CI_JOBS ?= 5
CI_SYNTH_THREADS ?= 3
CI_PNR_THREADS ?= 6
CI_SIGNOFF_CORES ?= 3
CI_SECONDS := 8400
CI_CHECKS := \
  $(foreach l,$(LEVELS),signoff-$(l) synth-$(l) equiv-$(l) place-$(l) early-$(l)) \
  check-floorplan

ci:
	@rm -rf $(CI) && mkdir -p $(CI)
	@timeout $(CI_SECONDS) $(MAKE) --no-print-directory -k -j $(CI_JOBS) \
	  SYNTH_THREADS=$(CI_SYNTH_THREADS) PNR_THREADS=$(CI_PNR_THREADS) ci-checks || true
	@passed=0; failed=0; \
	for check in $(CI_CHECKS); do \
	  if [ -f $(CI)/$$check.pass ]; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "failed: $$check"; fi; \
	done; \
	echo "$$passed passed, $$failed failed" | tee $(CI)/summary; \
	test $$failed -eq 0

ci-checks: $(foreach c,$(CI_CHECKS),$(CI)/$(c).pass)

$(foreach l,$(LEVELS),$(CI)/signoff-$(l).pass): $(CI)/signoff-%.pass:
	$(SIGNOFF) run signoff/$*.toml --only lock,design,bench -j $(CI_SIGNOFF_CORES) --out $(BUILD)/signoff/$*.ci \
	  > $(CI)/signoff-$*.log 2>&1 || { tail -n 20 $(CI)/signoff-$*.log; exit 1; }
	@tail -n 1 $(CI)/signoff-$*.log
	@touch $@

$(foreach l,$(LEVELS),$(CI)/synth-$(l).pass): $(CI)/synth-%.pass: $(BUILD)/%/synth.v
	@touch $@

$(foreach l,$(LEVELS),$(CI)/equiv-$(l).pass): $(CI)/equiv-%.pass: $(BUILD)/%/equiv/pass
	@touch $@

$(foreach l,$(LEVELS),$(CI)/place-$(l).pass): $(CI)/place-%.pass: $(BUILD)/%/pnr/reports/placed_timing.rpt
	@touch $@

$(foreach l,$(LEVELS),$(CI)/early-$(l).pass): $(CI)/early-%.pass: $(BUILD)/%/pnr/7_placed.odb
	$(SIGNOFF) run signoff/$*.toml --early $(call placed_def,$*) -j $(CI_SIGNOFF_CORES) \
	  > $(CI)/early-$*.log 2>&1 || { tail -n 20 $(CI)/early-$*.log; exit 1; }
	@tail -n 1 $(CI)/early-$*.log
	@touch $@

$(CI)/check-floorplan.pass: $(foreach l,$(LEVELS),$(CI)/place-$(l).pass)
	$(MAKE) --no-print-directory check-floorplan > $(CI)/check-floorplan.log 2>&1 || \
	  { tail -n 20 $(CI)/check-floorplan.log; exit 1; }
	@touch $@
