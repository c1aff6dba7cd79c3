BUILD := build
LEVELS := frb_quarter frb_replay frb_top
SIGNOFF := signoff

.DEFAULT_GOAL := all
.DELETE_ON_ERROR:

include tools/tools.mk
include flow/flow.mk
include flow/flat.mk
include flow/route.mk
include flow/handoff.mk
include tools/handoff.mk
include tools/scan.mk
include tests/verify.mk
include scripts/targets.mk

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

# HAND-OFF VIEWS
# GDS, LEF, Liberty of each corner, netlist, SPEF and SDC of every level.
.PHONY: views signoff

views: $(foreach l,$(LEVELS),final-$(l))

# WHOLE SIGN-OFF
# Every level from its RTL to GDS, then the sign-off command on each, then the project's own
# checks of what sign-off doesn't measure. One whole run at a time: the partitions first, each as
# soon as its own views are built (with -j, while the top is still in layout), the top last.
# 'make release' runs the same with the release bars, under which no check may stay open. Sign-off
# records no figures in a release run: it compares them with runs/signoff.csv.
SIGNOFF_CORES ?= 8
SIGNOFF_FLAGS ?= --record
signoff_after = $(if $(filter frb_replay,$(1)),signoff-run-frb_quarter,$(if $(filter frb_top,$(1)),signoff-run-frb_replay))

.PHONY: release $(foreach l,$(LEVELS),signoff-run-$(l))
release:
	@$(MAKE) --no-print-directory signoff SIGNOFF_FLAGS=--release

# Each run leaves its verdict in its log; a level that fails does not stop the others.
$(foreach l,$(LEVELS),signoff-run-$(l)): signoff-run-%: final-% | $$(call signoff_after,$$*)
	@rm -f $(BUILD)/signoff_$*.log
	-$(SIGNOFF) run signoff/$*.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) > $(BUILD)/signoff_$*.log 2>&1
	@tail -n 2 $(BUILD)/signoff_$*.log

signoff: $(foreach l,$(LEVELS),signoff-run-$(l))
	@status=0; for level in $(LEVELS); do \
	  grep -q "^SIGNOFF \(PASS\|OPEN\)" $(BUILD)/signoff_$$level.log || { echo "$$level: not signed off"; status=1; }; \
	done; \
	$(MAKE) -k --no-print-directory check-floorplan check-targets scan-shift four-state-netlist equiv-scan \
	  flat-timing FLAT_FROM=handoff || status=1; \
	exit $$status

# CONTINUOUS INTEGRATION
# Each check leaves a .pass file, so a check that fails or can't run counts as
# failed, and so do the checks that need its results. The partitions run through
# detailed routing, and the routed checks run the sign-off command's layout and
# timing groups on their final layouts; a miss that signoff/pending lists leaves
# them open and passes. Unconstrained endpoints and constraints that match
# nothing are judged by the early run on each placed, stitched netlist, which
# the routed run would repeat at an hour a level. The top routes on the
# partitions' final views. Layout runs at 8 threads, as the committed results
# do, since the router's results change with the thread count. The scan checks
# read the stitched netlists of the placed levels.
# The top's layout is the run's longest chain, and make hands a free job slot to whichever job
# it reaches first, so a layout stage could wait behind checks that nothing waits for. The checks
# therefore run in CI_LANES lanes (scripts/ci_lane.sh), at most that many at once, and make gets
# enough slots that a layout stage or the top's routed check never waits for one. CI_SECONDS
# leaves three minutes of CI's three hours for the package install and the tally.
CI := $(BUILD)/ci
CI_JOBS ?= 40
CI_LANES ?= 3
CI_LANE = scripts/ci_lane.sh $(CI)/lanes $(CI_LANES)
CI_SYNTH_THREADS ?= 3
CI_PNR_THREADS ?= 8
CI_SIGNOFF_CORES ?= 3
CI_SECONDS := 10620
CI_ROUTED := placement,macros,grid,routing,parasitics,slack
CI_CHECKS := \
  $(foreach l,$(LEVELS),signoff-$(l) synth-$(l) equiv-$(l) early-$(l) equiv-scan-$(l) mutants-$(l) coverage-$(l)) \
  $(foreach l,$(PNR_LEVELS),route-$(l) routed-$(l)) \
  check-floorplan check-targets-bad scan-shift scan-shift-bad four-state-netlist handoff handoff-bad eco-patch-bad

ci:
	@rm -rf $(CI) && mkdir -p $(CI)
	@timeout $(CI_SECONDS) $(MAKE) --no-print-directory -k -j $(CI_JOBS) \
	  SYNTH_THREADS=$(CI_SYNTH_THREADS) PNR_THREADS=$(CI_PNR_THREADS) VERIFY_CORES=$(CI_SIGNOFF_CORES) ci-checks || true
	@passed=0; failed=0; \
	for check in $(CI_CHECKS); do \
	  if [ -f $(CI)/$$check.pass ]; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "failed: $$check"; fi; \
	done; \
	echo "$$passed passed, $$failed failed" | tee $(CI)/summary; \
	test $$failed -eq 0

ci-checks: $(foreach c,$(CI_CHECKS),$(CI)/$(c).pass)

$(foreach l,$(LEVELS),$(CI)/signoff-$(l).pass): $(CI)/signoff-%.pass:
	$(CI_LANE) $(SIGNOFF) run signoff/$*.toml --only lock,design,bench -j $(CI_SIGNOFF_CORES) --out $(BUILD)/signoff/$*.ci \
	  > $(CI)/signoff-$*.log 2>&1 || { tail -n 20 $(CI)/signoff-$*.log; exit 1; }
	@tail -n 1 $(CI)/signoff-$*.log
	@touch $@

$(foreach l,$(LEVELS),$(CI)/synth-$(l).pass): $(CI)/synth-%.pass: $(BUILD)/%/synth.v
	@touch $@

$(foreach l,$(LEVELS),$(CI)/equiv-$(l).pass): $(CI)/equiv-%.pass: $(BUILD)/%/equiv/pass
	@touch $@

$(foreach l,$(LEVELS),$(CI)/early-$(l).pass): $(CI)/early-%.pass: $(BUILD)/%/pnr/7_placed.odb
	$(CI_LANE) $(SIGNOFF) run signoff/$*.toml --early $(call placed_def,$*) -j $(CI_SIGNOFF_CORES) --out $(BUILD)/signoff/$*.early \
	  > $(CI)/early-$*.log 2>&1 || { tail -n 20 $(CI)/early-$*.log; exit 1; }
	@tail -n 1 $(CI)/early-$*.log
	@touch $@

# The router's own DRC count and overflow stop their stages, so a routed level is clean of both.
$(foreach l,$(PNR_LEVELS),$(CI)/route-$(l).pass): $(CI)/route-%.pass: final-%
	@touch $@

# The top's routed check reads its final DEF and the partitions' views and GDS, not its own GDS
# or views, so it starts once the finish stage has written the DEF, and takes no lane.
routed_after = $(if $(filter frb_top,$(1)),$(BUILD)/frb_top/pnr/11_final.odb \
  $(foreach p,$(PNR_PARTITIONS),$(CI)/route-$(p).pass),$(CI)/route-$(1).pass)
$(foreach l,$(PNR_LEVELS),$(CI)/routed-$(l).pass): $(CI)/routed-%.pass: $$(call routed_after,$$*)
	$(if $(filter frb_top,$*),,$(CI_LANE) )$(SIGNOFF) run signoff/$*.toml --only $(CI_ROUTED) -j $(CI_SIGNOFF_CORES) --out $(BUILD)/signoff/$*.routed \
	  > $(CI)/routed-$*.log 2>&1 || { tail -n 30 $(CI)/routed-$*.log; exit 1; }
	@tail -n 1 $(CI)/routed-$*.log
	@touch $@

# The routed netlists.
$(foreach l,$(PNR_LEVELS),$(CI)/equiv-scan-$(l).pass): $(CI)/equiv-scan-%.pass: $(CI)/route-%.pass
	$(CI_LANE) $(MAKE) --no-print-directory FLAT_FROM=handoff $(BUILD)/$*/equiv_scan/pass > $(CI)/equiv-scan-$*.log 2>&1 || \
	  { tail -n 20 $(CI)/equiv-scan-$*.log; exit 1; }
	@touch $@

$(CI)/check-floorplan.pass: $(foreach p,$(PNR_PARTITIONS),$(CI)/route-$(p).pass) $(BUILD)/frb_top/pnr/7_placed.odb
	$(CI_LANE) $(MAKE) --no-print-directory check-floorplan > $(CI)/check-floorplan.log 2>&1 || \
	  { tail -n 20 $(CI)/check-floorplan.log; exit 1; }
	@touch $@

# The top's ECO patch check on a patch with one rewire left out.
$(CI)/eco-patch-bad.pass: $(CI)/route-frb_top.pass
	$(CI_LANE) $(MAKE) --no-print-directory eco-patch-bad > $(CI)/eco-patch-bad.log 2>&1 || { tail -n 20 $(CI)/eco-patch-bad.log; exit 1; }
	@touch $@

# The hand-off views of every level, and their checks on broken copies.
$(CI)/handoff.pass: $(foreach l,$(PNR_LEVELS),$(CI)/route-$(l).pass)
	$(CI_LANE) $(MAKE) --no-print-directory handoff > $(CI)/handoff.log 2>&1 || { tail -n 20 $(CI)/handoff.log; exit 1; }
	@touch $@

$(CI)/handoff-bad.pass: $(CI)/handoff.pass
	$(CI_LANE) $(MAKE) --no-print-directory handoff-bad > $(CI)/handoff-bad.log 2>&1 || { tail -n 20 $(CI)/handoff-bad.log; exit 1; }
	@touch $@

# The flat timing's bad input runs on the routed top's hand-off views.
$(CI)/check-targets-bad.pass: $(foreach l,$(PNR_LEVELS),$(CI)/route-$(l).pass)
	$(CI_LANE) $(MAKE) --no-print-directory check-targets-bad > $(CI)/check-targets-bad.log 2>&1 || \
	  { tail -n 20 $(CI)/check-targets-bad.log; exit 1; }
	@touch $@

$(foreach c,scan-shift scan-shift-bad four-state-netlist,$(CI)/$(c).pass): $(CI)/%.pass: \
  $(foreach p,$(PNR_PARTITIONS),$(CI)/route-$(p).pass) $(BUILD)/frb_top/pnr/7_placed.odb
	$(CI_LANE) $(MAKE) --no-print-directory $* > $(CI)/$*.log 2>&1 || { tail -n 20 $(CI)/$*.log; exit 1; }
	@touch $@
