# Hand-off views of both levels

HANDOFF := $(BUILD)/handoff
HANDOFF_MODES := func shift mbist
HANDOFF_CORNERS := slow typical fast

# Run name for the manifest, such as T7
HANDOFF_RUN ?=

.PHONY: handoff handoff-test handoff-sdc bingata_cdec-abstract

# Top abstract and timing views
bingata_cdec-abstract: $(TOP)/bingata_cdec.lef $(foreach corner,$(HANDOFF_CORNERS),$(TOP)/bingata_cdec_$(corner).lib)

$(TOP)/%: export LIBS_TYPICAL := $(call asap7_cells,TT) $(call macro_libs,$(TOP_MACROS)) \
  $(PART_VIEWS)/cdec_part_typical.lib

$(TOP)/abstract.stamp: $(TOP)/final.odb FORCE
	@$(call stamp,$(TOP)/final.odb $(TOP_SETUP) $(PART_VIEWS)/cdec_part.lef flow/bingata_cdec/abstract.tcl)

$(TOP)/bingata_cdec.lef: $(TOP)/abstract.stamp
	@$(call run_layout,bingata_cdec,abstract,abstract)

# The kit has one set of extraction rules, so the typical view reads the slow corner's parasitics
top_view_spef = $(TOP)/bingata_cdec_$(if $(filter fast,$(1)),fast,slow).spef

$(TOP)/view_%.stamp: $(TOP)/final.odb $(TOP)/bingata_cdec_slow.spef $(TOP)/bingata_cdec_fast.spef \
  $(PART_VIEWS)/cdec_part_%.lib FORCE
	@$(call stamp,$(TOP)/final.odb $(call top_view_spef,$*) $(PART_VIEWS)/cdec_part_$*.lib \
	  $(TOP_SDC) $(TOP_SETUP) flow/bingata_cdec/timing_view.tcl)

$(TOP)/bingata_cdec_%.lib: $(TOP)/view_%.stamp
	@$(call run_layout,bingata_cdec,timing_view,timing_view_$*,FLOW_CORNER=$* \
	  FLOW_SPEF=$(call top_view_spef,$*) SDC_NO_DRIVER=1)
	@test -s $@

.SECONDARY: $(foreach corner,$(HANDOFF_CORNERS),$(TOP)/view_$(corner).stamp)

# Constraints of each mode, from the final layout of each level
# They are written by the router with every variable, loop and port budget resolved,
# so the files read in any SDC reader.
handoff-sdc: $(foreach level,cdec_part bingata_cdec,$(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(level)_$(mode).sdc))

# Write one mode of a level: $(call handoff_sdc,LEVEL,SPEF_STEM,MODE)
handoff_sdc = mkdir -p $(HANDOFF)/logs && \
  FLOW_BUILD=$(BUILD)/$(1) FLOW_SDC=constraints/$(1)/$(1).sdc SIGNOFF_MODE=$(3) \
  FLOW_SPEF_SLOW=$(2)_slow.spef FLOW_SPEF_FAST=$(2)_fast.spef FLOW_SDC_OUT=$@ \
  $(PNR) flow/lib/mode_sdc.tcl 2>&1 | tee $(HANDOFF)/logs/$(1)_$(3)_sdc.log | $(progress)

$(HANDOFF)/cdec_part_%.sdc: export MACRO_LEFS := $(call macro_lefs,$(PART_MACROS))
$(HANDOFF)/cdec_part_%.sdc: export LIBS_SLOW := $(call asap7_cells,SS) $(call macro_libs,$(PART_MACROS))
$(HANDOFF)/cdec_part_%.sdc: export LIBS_FAST := $(call asap7_cells,FF) $(call macro_libs,$(PART_MACROS))

$(HANDOFF)/cdec_part_%.sdc: $(PART)/final.odb $(PART)/final_slow.spef $(PART)/final_fast.spef $(PART_SDC) \
  flow/lib/mode_sdc.tcl flow/lib/flow.tcl
	@rm -f $@
	@$(call handoff_sdc,cdec_part,$(PART)/final,$*)
	@test -s $@

$(HANDOFF)/bingata_cdec_%.sdc: export MACRO_LEFS := $(call macro_lefs,$(TOP_MACROS)) $(PART_VIEWS)/cdec_part.lef
$(HANDOFF)/bingata_cdec_%.sdc: export LIBS_SLOW := $(call asap7_cells,SS) $(call macro_libs,$(TOP_MACROS)) \
  $(PART_VIEWS)/cdec_part_slow.lib
$(HANDOFF)/bingata_cdec_%.sdc: export LIBS_FAST := $(call asap7_cells,FF) $(call macro_libs,$(TOP_MACROS)) \
  $(PART_VIEWS)/cdec_part_fast.lib

$(HANDOFF)/bingata_cdec_%.sdc: $(TOP)/final.odb $(TOP)/bingata_cdec_slow.spef $(TOP)/bingata_cdec_fast.spef \
  $(TOP_SDC) $(TOP_PART_VIEWS) flow/lib/mode_sdc.tcl flow/lib/flow.tcl
	@rm -f $@
	@$(call handoff_sdc,bingata_cdec,$(TOP)/bingata_cdec,$*)
	@test -s $@

# Views copied from the level builds
# Each entry is the name in the hand-off folder, the built file, the make target and the
# script that wrote it.
HANDOFF_COPIES := \
  cdec_part.gds:$(PART)/final.gds:cdec_part-gds:flow/lib/gds_merge.py \
  cdec_part.lef:$(PART)/cdec_part.lef:cdec_part-abstract:flow/cdec_part/abstract.tcl \
  $(foreach corner,$(HANDOFF_CORNERS),cdec_part_$(corner).lib:$(PART)/cdec_part_$(corner).lib:cdec_part-abstract:flow/cdec_part/timing_view.tcl) \
  cdec_part.v:$(PART)/final.v:cdec_part-finish:flow/cdec_part/finish.tcl \
  $(foreach corner,slow fast,cdec_part_$(corner).spef:$(PART)/final_$(corner).spef:cdec_part-finish:flow/lib/extract.tcl) \
  bingata_cdec.gds:$(TOP)/bingata_cdec.gds:bingata_cdec-gds:flow/bingata_cdec/gds.py \
  bingata_cdec.lef:$(TOP)/bingata_cdec.lef:bingata_cdec-abstract:flow/bingata_cdec/abstract.tcl \
  $(foreach corner,$(HANDOFF_CORNERS),bingata_cdec_$(corner).lib:$(TOP)/bingata_cdec_$(corner).lib:bingata_cdec-abstract:flow/bingata_cdec/timing_view.tcl) \
  bingata_cdec.v:$(TOP)/final.v:bingata_cdec-final:flow/bingata_cdec/final.tcl \
  $(foreach corner,slow fast,bingata_cdec_$(corner).spef:$(TOP)/bingata_cdec_$(corner).spef:bingata_cdec-final:flow/lib/extract.tcl)

HANDOFF_WRITTEN := $(foreach level,cdec_part bingata_cdec,$(foreach mode,$(HANDOFF_MODES),\
  $(level)_$(mode).sdc:$(HANDOFF)/$(level)_$(mode).sdc:handoff-sdc:flow/lib/mode_sdc.tcl))

handoff_field = $(word $(2),$(subst :, ,$(1)))

define handoff_copy
$(HANDOFF)/$(call handoff_field,$(1),1): $(call handoff_field,$(1),2)
	@mkdir -p $$(@D)
	@echo "handoff: $$< to $$@"
	@cp $$< $$@.part
	@mv $$@.part $$@
endef
$(foreach entry,$(HANDOFF_COPIES),$(eval $(call handoff_copy,$(entry))))

HANDOFF_FILES := $(foreach entry,$(HANDOFF_COPIES) $(HANDOFF_WRITTEN),$(HANDOFF)/$(call handoff_field,$(entry),1))
HANDOFF_VIEW_ARGS = $(foreach entry,$(HANDOFF_COPIES) $(HANDOFF_WRITTEN),--view $(subst :, ,$(entry)))
handoff_manifest = python3 scripts/manifest.py --folder $(1) --levels cdec_part bingata_cdec \
  $(if $(HANDOFF_RUN),--run $(HANDOFF_RUN)) $(HANDOFF_VIEW_ARGS) --out $(1)/MANIFEST.rst

# Manifest of every view, rewritten on each call since it records the checkout
handoff: $(HANDOFF_FILES) scripts/manifest.py
	@echo "== hand-off manifest"
	@$(call handoff_manifest,$(HANDOFF))

# The manifest on a folder with one Liberty view cut short, which must fail
HANDOFF_TEST := $(BUILD)/checks/handoff_test

handoff-test: $(HANDOFF_FILES) scripts/manifest.py tests/cases/handoff_view_cut.sed
	@echo "== hand-off manifest with a cut Liberty view, which must fail"
	@rm -rf $(HANDOFF_TEST)
	@mkdir -p $(HANDOFF_TEST)
	@for file in $(notdir $(HANDOFF_FILES)); do ln -s $(abspath $(HANDOFF))/$$file $(HANDOFF_TEST)/$$file; done
	@rm $(HANDOFF_TEST)/bingata_cdec_fast.lib
	@sed -f tests/cases/handoff_view_cut.sed $(HANDOFF)/bingata_cdec_fast.lib > $(HANDOFF_TEST)/bingata_cdec_fast.lib
	@$(call expect_failure,$(HANDOFF_TEST)/check.log,^MISS bingata_cdec_fast.lib,\
	  $(call handoff_manifest,$(HANDOFF_TEST)))
