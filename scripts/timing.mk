# Timing excerpts for the run records

TIMING_EXCERPTS := $(BUILD)/checks/timing_excerpts.rst
TIMING_MODES := func shift mbist
TIMING_CORNERS := SS TT FF
FLAT_CORNERS := slow fast

# The runs that made the reports, which the excerpts name
TIMING_PART_RUN ?=
TIMING_TOP_RUN ?=

TIMING_EXCERPTS_RUN = python3 scripts/timing_excerpts.py --partition cdec_part \
  --macros $(PART_MACROS) $(TOP_MACROS) --modes $(TIMING_MODES) \
  --corners $(TIMING_CORNERS) --flat-corners $(FLAT_CORNERS)

.PHONY: timing_excerpts timing_excerpts-test

timing_excerpts:
	@test -n "$(TIMING_PART_RUN)" -a -n "$(TIMING_TOP_RUN)" || \
	  { echo "timing_excerpts: name the runs, as in TIMING_PART_RUN=P6 TIMING_TOP_RUN=T6"; exit 1; }
	@echo "== timing excerpts of runs $(TIMING_PART_RUN) and $(TIMING_TOP_RUN)"
	@$(TIMING_EXCERPTS_RUN) \
	  --level cdec_part $(BUILD)/signoff/cdec_part/timing $(TIMING_PART_RUN) \
	  --level bingata_cdec $(BUILD)/signoff/bingata_cdec/timing $(TIMING_TOP_RUN) \
	  --flat $(BUILD)/checks/flat_timing $(TIMING_TOP_RUN) --out $(TIMING_EXCERPTS)

# The partition's reports with one path cut short, which must fail
TIMING_TEST := $(BUILD)/checks/timing_excerpts_test

timing_excerpts-test:
	@echo "== timing excerpts from a report with a line missing, which must fail"
	@rm -rf $(TIMING_TEST)
	@for mode in $(TIMING_MODES); do for corner in $(TIMING_CORNERS); do \
	  mkdir -p $(TIMING_TEST)/$$mode/$$corner && \
	  cp $(BUILD)/signoff/cdec_part/timing/$$mode/$$corner/setup.rpt \
	    $(BUILD)/signoff/cdec_part/timing/$$mode/$$corner/hold.rpt $(TIMING_TEST)/$$mode/$$corner/ || exit 1; \
	done; done
	@sed -f tests/cases/timing_excerpts_lost_line.sed $(BUILD)/signoff/cdec_part/timing/func/FF/hold.rpt \
	  > $(TIMING_TEST)/func/FF/hold.rpt
	@$(call expect_failure,$(TIMING_TEST)/check.log,func/FF/hold.rpt. path 1: the times do not add up,\
	  $(TIMING_EXCERPTS_RUN) --level cdec_part $(TIMING_TEST) test \
	  --level bingata_cdec $(BUILD)/signoff/bingata_cdec/timing test \
	  --flat $(BUILD)/checks/flat_timing test --out $(TIMING_TEST)/excerpts.rst)
