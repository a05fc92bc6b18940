# Checks of every landing

.PHONY: ci ci-model ci-function ci-layout ci-early

ci: ci-model ci-function ci-layout ci-early
	@echo "ci: 4 passed, 0 failed"

# Reference model and its generated cases
ci-model:
	@echo "== reference model"
	python3 model/test_model.py
	@echo "== test cases against their generator"
	python3 model/make_cases.py
	git diff --exit-code --stat -- tests/cases/pool

# Limits, design description, bench, coverage and mutants at both levels
ci-function:
	@echo "== four-state reset of the RTL, and its bad input"
	$(MAKE) four_state_reset four_state_reset-test
	@echo "== partition: lock, design, bench, coverage, mutants"
	signoff run signoff/cdec_part.toml --only lock,design,bench,coverage,mutants
	@echo "== top: lock, design, bench, coverage, mutants"
	signoff run signoff/bingata_cdec.toml --only lock,design,bench,coverage,mutants
	@echo "== partition bench on the enable without its capture registers, which must fail"
	$(MAKE) wake-fix-test
	@echo "== TAP status crossing: fail bits settled at tck before done"
	$(MAKE) tap-status

# Partition through global placement, its equivalence, floorplan checks and grid drop,
# then on to its final layout for the abstract, the spare report and the base layers
ci-layout:
	@echo "== partition flow through placement"
	$(MAKE) cdec_part-place cdec_part-equiv cdec_part-check cdec_part-check-test cdec_part-abstract \
	  cdec_part-drop cdec_part-drop-test
	@echo "== partition spare cells and base layers, and their bad inputs"
	$(MAKE) cdec_part-gds spare-report-part spare-report-test base-layers-compare-part base-layers-test

# Constraints of both levels before routing
ci-early:
	@echo "== partition: early sign-off on the placed layout"
	signoff run signoff/cdec_part.toml --early $(BUILD)/cdec_part/placed.def
	@echo "== top: early sign-off on the synthesized netlist"
	$(MAKE) bingata_cdec-synth
	signoff run signoff/bingata_cdec.toml --early $(BUILD)/bingata_cdec/synth.v
