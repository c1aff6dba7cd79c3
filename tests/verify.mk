# MUTANTS AND COVERAGE
# Both checks need only the sources. A run leaves its report in
# build/signoff/LEVEL.CHECK and its log in build/ci/CHECK-LEVEL.log, and the
# CI form also a .pass file.
VERIFY_CORES ?= 3
VERIFY := $(BUILD)/ci

# $(3), where given, goes before the command (CI's lane).
define signoff_only
	@mkdir -p $(VERIFY)
	$(3)$(SIGNOFF) run signoff/$(2).toml --only $(1) -j $(VERIFY_CORES) --out $(BUILD)/signoff/$(2).$(1) \
	  > $(VERIFY)/$(1)-$(2).log 2>&1 || { tail -n 30 $(VERIFY)/$(1)-$(2).log; exit 1; }
	@tail -n 1 $(VERIFY)/$(1)-$(2).log
endef

.PHONY: mutants coverage $(foreach l,$(LEVELS),mutants-$(l) coverage-$(l))

mutants: $(foreach l,$(LEVELS),mutants-$(l))

coverage: $(foreach l,$(LEVELS),coverage-$(l))

$(foreach l,$(LEVELS),mutants-$(l)): mutants-%:
	$(call signoff_only,mutants,$*)

$(foreach l,$(LEVELS),coverage-$(l)): coverage-%:
	$(call signoff_only,coverage,$*)

# CI
$(VERIFY)/mutants-%.pass:
	$(call signoff_only,mutants,$*,$(CI_LANE) )
	@touch $@

$(VERIFY)/coverage-%.pass:
	$(call signoff_only,coverage,$*,$(CI_LANE) )
	@touch $@
