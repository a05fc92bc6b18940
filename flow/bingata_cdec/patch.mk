# bingata_cdec on the patched partition

# The top's layout is release 1.3's. Its database, netlists, parasitics and
# stage reports are copied unchanged, and only what reads the partition's
# views or layout is made again.
PATCH_TOP := $(BUILD)/patch/bingata_cdec
PATCH_TOP_COPIES := final.odb final.def final.v final_supplies.v synth.v \
  bingata_cdec_slow.spef bingata_cdec_fast.spef \
  reports/spares.rpt reports/final_clock.rpt reports/scan_chains.rpt reports/drop.rpt

$(PATCH_TOP)/%: export MACRO_LEFS := $(call macro_lefs,$(TOP_MACROS)) $(PATCH_PART)/cdec_part.lef
$(PATCH_TOP)/%: export LIBS_SLOW := $(call asap7_cells,SS) $(call macro_libs,$(TOP_MACROS)) $(PATCH_PART)/cdec_part_slow.lib
$(PATCH_TOP)/%: export LIBS_FAST := $(call asap7_cells,FF) $(call macro_libs,$(TOP_MACROS)) $(PATCH_PART)/cdec_part_fast.lib
$(PATCH_TOP)/%: export LIBS_TYPICAL := $(call asap7_cells,TT) $(call macro_libs,$(TOP_MACROS)) \
  $(PATCH_PART)/cdec_part_typical.lib
$(PATCH_TOP)/%: export FLOW_TOP := bingata_cdec

.PHONY: bingata_cdec-patch

bingata_cdec-patch: $(addprefix $(PATCH_TOP)/,$(PATCH_TOP_COPIES)) \
  $(foreach mode,$(TOP_MODES),$(PATCH_TOP)/reports/timing_$(mode).rpt) $(PATCH_TOP)/bingata_cdec.gds \
  $(PATCH_TOP)/final.png

# Check that the partition's pins and blockages are the base's
$(PATCH_TOP)/abstract.same: $(PART)/cdec_part.lef $(PATCH_PART)/cdec_part.lef
	@mkdir -p $(@D)
	@cmp -s $^ || { echo "FLOW-FAIL the patched partition's abstract differs from the base's"; exit 1; }
	@echo "check: the patched partition's abstract equals the base's"
	@touch $@

# Copy the base with its dates, which the checks compare
$(addprefix $(PATCH_TOP)/,$(PATCH_TOP_COPIES)): $(PATCH_TOP)/%: $(TOP)/% | $(PATCH_TOP)/abstract.same
	@mkdir -p $(@D)
	@cp -p $< $@

# Timing of each mode on the patched partition's views
$(PATCH_TOP)/reports/timing_%.rpt: $(PATCH_TOP)/final.odb $(PATCH_TOP)/bingata_cdec_slow.spef \
  $(PATCH_TOP)/bingata_cdec_fast.spef $(PATCH_PART)/cdec_part_slow.lib $(PATCH_PART)/cdec_part_fast.lib \
  flow/bingata_cdec/timing.tcl $(TOP_SDC)
	@$(call run_patch,bingata_cdec,timing,timing_$*,SIGNOFF_MODE=$*)

# GDS with the patched partition's layout
$(PATCH_TOP)/bingata_cdec.gds: $(PATCH_TOP)/final.def $(PATCH_PART)/final.gds flow/bingata_cdec/gds.py
	@echo "== BINGATA_CDEC GDS on the patched partition"
	@mkdir -p $(PATCH_TOP)/logs
	@klayout -zz -rd tech=$(KLAYOUT_TECH) -rd def_file=$< \
	  -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(call macro_lefs,$(TOP_MACROS)) $(PATCH_PART)/cdec_part.lef" \
	  -rd gds_files="$(CELL_GDS) $(PATCH_PART)/final.gds" \
	  -rd allow_empty='fake(ram|regfile)_.*' -rd top=bingata_cdec -rd out_file=$@ \
	  -r flow/bingata_cdec/gds.py 2>&1 | tee $(PATCH_TOP)/logs/gds.log | grep --line-buffered -E '^(gds|FLOW-FAIL)'
	@test -s $@

$(PATCH_TOP)/final.png: $(PATCH_TOP)/final.def flow/bingata_cdec/image.tcl
	@echo "== BINGATA_CDEC picture of the final layout"
	@FLOW_BUILD=$(PATCH_TOP) FLOW_STAGE=final $(IMAGE) flow/bingata_cdec/image.tcl > $(PATCH_TOP)/logs/image_final.log 2>&1
	@test -s $@

# The top's layout against its release 1.3 start
# The sign-off's frozen check stops when the start equals the final layout, which
# it must at the top, so the DEFs are compared here byte for byte.
FROZEN_TOP_START := $(BUILD)/bingata_cdec/final.def
FROZEN_TOP_FINAL := $(PATCH_TOP)/final.def
frozen_top = ( if cmp $(1) $(FROZEN_TOP_START); then \
	  echo "PASS frozen-top: $(1) equals its start $(FROZEN_TOP_START)"; \
	else echo "FAIL frozen-top: $(1) differs from its start $(FROZEN_TOP_START)"; exit 1; fi )

.PHONY: frozen-top frozen-top-test

frozen-top:
	@echo "== top layout against its release 1.3 start"
	@$(call frozen_top,$(FROZEN_TOP_FINAL))

frozen-top-test:
	@echo "== top layout with one spare moved by a site, which must fail"
	@mkdir -p $(BASE_TEST)
	@sed -f tests/cases/frozen_top_moved.sed $(FROZEN_TOP_FINAL) > $(BASE_TEST)/frozen_top_moved.def
	@$(call expect_failure,$(BASE_TEST)/frozen_top_moved.log,^FAIL frozen-top,$(call frozen_top,$(BASE_TEST)/frozen_top_moved.def))
