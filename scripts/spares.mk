# Spare cell report of both levels

SPARE_PART_SETTINGS := flow/cdec_part/setup.tcl
SPARE_TOP_SETTINGS := flow/bingata_cdec/setup.tcl
SPARE_REPORT = python3 scripts/spare_report.py --lef $(CHECK_LEFS)

.PHONY: spare-report spare-report-part spare-report-top spare-report-test

spare-report: spare-report-part spare-report-top
	@echo "spare-report: both levels passed"

spare-report-part:
	@echo "== spare cells of the partition"
	@$(SPARE_REPORT) --def $(CHECK_PART)/$(CHECK_STAGE).def --spares $(CHECK_PART)/reports/spares.rpt \
	  --settings $(SPARE_PART_SETTINGS) --out $(CHECKS)/spares_cdec_part.rst

# The partition stands in the top's DEF as a block, so only the top's own registers are measured
spare-report-top:
	@echo "== spare cells of the top"
	@$(SPARE_REPORT) --def $(CHECK_TOP)/$(CHECK_STAGE).def --spares $(CHECK_TOP)/reports/spares.rpt \
	  --settings $(SPARE_TOP_SETTINGS) --out $(CHECKS)/spares_bingata_cdec.rst

# Each case edits a copy of the partition's final DEF
SPARE_TEST := $(CHECKS)/spare_report_test

spare-report-test:
	@echo "== spare report with a spare output connected, which must fail"
	@mkdir -p $(SPARE_TEST)
	@sed -f tests/cases/spare_report_output_connected.sed $(CHECK_PART)/$(CHECK_STAGE).def > $(SPARE_TEST)/output_connected.def
	@$(call expect_failure,$(SPARE_TEST)/output_connected.log,^MISS g00: output spare_g00_inv_0 Y is connected to net test_mode,\
	  $(SPARE_REPORT) --def $(SPARE_TEST)/output_connected.def --spares $(CHECK_PART)/reports/spares.rpt \
	  --settings $(SPARE_PART_SETTINGS) --out $(SPARE_TEST)/output_connected.rst)
	@echo "== spare report with a spare input moved off its tie, which must fail"
	@sed -f tests/cases/spare_report_input_moved.sed $(CHECK_PART)/$(CHECK_STAGE).def > $(SPARE_TEST)/input_moved.def
	@$(call expect_failure,$(SPARE_TEST)/input_moved.log,^MISS g00: input spare_g00_nand2_1 B is on net rst_n,\
	  $(SPARE_REPORT) --def $(SPARE_TEST)/input_moved.def --spares $(CHECK_PART)/reports/spares.rpt \
	  --settings $(SPARE_PART_SETTINGS) --out $(SPARE_TEST)/input_moved.rst)
	@echo "spare-report-test: every case failed as it must"

# Layout pictures with the spare groups marked, for the run records
SPARE_PICTURE = python3 scripts/spare_picture.py

.PHONY: spare-pictures
spare-pictures:
	@echo "== layout pictures with the spare groups marked"
	@mkdir -p $(CHECKS)
	@$(SPARE_PICTURE) --gds $(CHECK_PART)/final.gds --spares $(CHECK_PART)/reports/spares.rpt \
	  --out $(CHECKS)/spares_cdec_part.png
	@$(SPARE_PICTURE) --gds $(CHECK_TOP)/bingata_cdec.gds --spares $(CHECK_TOP)/reports/spares.rpt \
	  --mark 3 --out $(CHECKS)/spares_bingata_cdec.png
