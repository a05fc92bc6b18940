# Sign-off of every level from a clean build
#
# The top's layout needs only the partition's views, so with make -j2 it is
# built while the partition's sign-off runs. The two sign-off runs never
# overlap: the top's waits for the partition's. SIGNOFF_ARGS passes options to
# both runs, such as --record.

SIGNOFF_ARGS ?=

# Name of a recorded run, such as S3
# Without it the records carry the name "current" and stay in the build folder,
# so that a run leaves the checkout as it was.
RECORD_RUN ?=
RUN_NAME := $(or $(RECORD_RUN),current)

.PHONY: signoff signoff-part signoff-part-layout signoff-top signoff-top-layout signoff-own-checks signoff-handoff signoff-record

signoff: signoff-part signoff-top signoff-own-checks signoff-handoff signoff-record
	@echo "signoff: both levels and the project's own checks have run"

# Partition to GDS and views
signoff-part-layout:
	@echo "== partition: layout to GDS and views"
	$(MAKE) cdec_part cdec_part-gds cdec_part-abstract

signoff-part: signoff-part-layout
	@echo "== partition: sign-off"
	signoff run signoff/cdec_part.toml $(SIGNOFF_ARGS)

# Top to GDS on the partition's views
signoff-top-layout: signoff-part-layout
	@echo "== top: layout to GDS"
	$(MAKE) bingata_cdec

signoff-top: signoff-top-layout signoff-part
	@echo "== top: partition power from the partition's sign-off"
	$(MAKE) macro_power macro_power-test
	@echo "== top: sign-off"
	signoff run signoff/bingata_cdec.toml $(SIGNOFF_ARGS)
	@echo "== top: the own check that stands in for the open DRC item"
	$(MAKE) nested_markers nested_markers-test nested_markers-draws
	@echo "== top: drop of both levels together, and its maps"
	$(MAKE) ir_drop ir_drop-test ir_maps POWER_RUN="$(RUN_NAME)"

# The own checks read both levels' final netlists
signoff-own-checks: signoff-top-layout
	$(MAKE) own-checks
	$(MAKE) own-checks-test
	$(MAKE) spare-report spare-report-test spare-pictures
	$(MAKE) base-layers base-layers-compare base-layers-test BASE_RUN="$(RUN_NAME)"
	$(MAKE) power_table power_table-test POWER_RUN="$(RUN_NAME)" \
	  $(if $(RECORD_RUN),POWER_DOC=doc/power_table.rst)

# Hand-off views of both levels with their manifest
signoff-handoff: signoff-top-layout
	$(MAKE) handoff handoff-test HANDOFF_RUN=$(RUN_NAME)

# Records of the run: added cells, timing excerpts and the power breakdown of both levels
signoff-record: signoff-part signoff-top signoff-own-checks
	$(MAKE) added-cells timing_excerpts timing_excerpts-test RECORD_RUN=$(RUN_NAME) \
	  TIMING_PART_RUN=$(RUN_NAME) TIMING_TOP_RUN=$(RUN_NAME)
	$(MAKE) power_breakdown POWER_RUN="$(RUN_NAME)"
	$(MAKE) power_breakdown-test
