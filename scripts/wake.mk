# Partition wake on the unfixed gate enable

WAKE_TEST := $(BUILD)/checks/wake_fix_test
WAKE_EDIT := tests/cases/part_clock_wake_unfixed.sed
WAKE_MESSAGE := first sector request after (the header|a header hit) after [0-9]+ cycles. expected [0-9]+ with the root gates closed

.PHONY: wake-fix-test

# The bench runs on a copy, so the checkout's RTL is never edited. Only the
# partition's configuration is copied, because a pending row could turn the
# expected failure into an open verdict.
wake-fix-test:
	@echo "== copying the partition's RTL, bench and configuration to $(WAKE_TEST)"
	@rm -rf $(WAKE_TEST)
	@mkdir -p $(WAKE_TEST)/signoff $(WAKE_TEST)/tests/cases
	@cp -r rtl tb designs $(WAKE_TEST)/
	@cp signoff/cdec_part.toml signoff/cdec_part.limits.toml $(WAKE_TEST)/signoff/
	@cp -r tests/cases/pool $(WAKE_TEST)/tests/cases/

	@echo "== leaving dispatch_valid out of the enable in part_clock.sv"
	@sed -f $(WAKE_EDIT) rtl/part/part_clock.sv > $(WAKE_TEST)/rtl/part/part_clock.sv
	@if cmp -s rtl/part/part_clock.sv $(WAKE_TEST)/rtl/part/part_clock.sv; then \
	  echo "FAIL: $(WAKE_EDIT) changed nothing in part_clock.sv"; exit 1; fi
	@diff rtl/part/part_clock.sv $(WAKE_TEST)/rtl/part/part_clock.sv || true

	@echo "== partition bench on the edited RTL, which must fail on its wake timing"
	@$(call expect_failure,$(WAKE_TEST)/check.log,$(WAKE_MESSAGE),\
	  (cd $(WAKE_TEST) && signoff run signoff/cdec_part.toml --only bench -j $(THREADS) --out bench_out))

	@echo "== failing runs, each of which must be a wake failure"
	@grep -E '^ +fail ' $(WAKE_TEST)/check.log
	@if grep -E '^ +fail ' $(WAKE_TEST)/check.log | grep -v -E '$(WAKE_MESSAGE)'; then \
	  echo "FAIL: a run failed for another reason"; exit 1; fi
	@ls $(WAKE_TEST)/bench_out/bench/run.*.log > /dev/null || { echo "FAIL: no run log to read"; exit 1; }
	@if cat $(WAKE_TEST)/bench_out/bench/run.*.log | grep -E 'ERROR|%Error|Assertion' | grep -v -E '$(WAKE_MESSAGE)'; then \
	  echo "FAIL: a run reported another error"; exit 1; fi
	@echo "wake-fix-test: the bench caught the partition's lost wake edge"
