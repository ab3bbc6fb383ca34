# FORMAL PROOFS
# The statistics units never take the stream setting while their write-back runs, which
# is why survivor 90 of the top's mutant draw reaches no output. Each proof has a bad
# input that must end in a counterexample, so a proof that can no longer fail is noticed.
# The miter of survivor 90 itself has not been decided and is kept apart.
FORMAL_DIR ?= $(BUILD)/formal
SBY ?= sby

.PHONY: formal formal-mutant90

# $(call formal_run,PROOFS,BAD_INPUTS)
define formal_run
	@mkdir -p $(FORMAL_DIR)
	@for task in $(1) $(2); do \
	  dir=$(abspath $(FORMAL_DIR))/$$task; \
	  (cd tests/formal && $(SBY) -f -d $$dir stats.sby $$task > $$dir.log 2>&1); \
	  echo "$$task: $$(cat $$dir/status 2>/dev/null || echo 'no status')"; \
	done
	@for task in $(1); do \
	  grep -q '^PASS ' $(FORMAL_DIR)/$$task/status || { echo "FAIL $$task: not proved"; exit 1; }; \
	done
	@for task in $(2); do \
	  grep -q '^FAIL ' $(FORMAL_DIR)/$$task/status && test -s $(FORMAL_DIR)/$$task/engine_0/trace.vcd \
	    || { echo "FAIL $$task: no counterexample"; exit 1; }; \
	done
endef

formal:
	$(call formal_run,setting,setting_broken)

formal-mutant90:
	$(call formal_run,mutant90,mutant_live)
