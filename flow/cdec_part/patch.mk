# cdec_part metal-only patch on release 1.3's base

PATCH_PART := $(BUILD)/patch/cdec_part
PATCH_PART_LIST := flow/cdec_part/patch.list

$(PATCH_PART)/%: export MACRO_LEFS := $(call macro_lefs,$(PART_MACROS))
$(PATCH_PART)/%: export LIBS_SLOW := $(call asap7_cells,SS) $(call macro_libs,$(PART_MACROS))
$(PATCH_PART)/%: export LIBS_FAST := $(call asap7_cells,FF) $(call macro_libs,$(PART_MACROS))
$(PATCH_PART)/%: export LIBS_TYPICAL := $(call asap7_cells,TT) $(call macro_libs,$(PART_MACROS))
$(PATCH_PART)/%: export FLOW_TOP := cdec_part

.PHONY: cdec_part-patch cdec_part-patch-synth

cdec_part-patch-synth: $(PATCH_PART)/synth.v

# Synthesis of the fixed RTL, which the patch follows and sign-off compares with
$(PATCH_PART)/synth.stamp: FORCE
	@$(call stamp,$(PART_RTL) $(PART_SDC) $(SYNTH_SCRIPT) tools/tools.mk flow/lib/asap7.mk)

$(PATCH_PART)/synth.v: $(PATCH_PART)/synth.stamp
	@echo "== CDEC_PART synthesis of the fixed RTL"
	@mkdir -p $(PATCH_PART)/logs
	@SYNTH_TOP=cdec_part SYNTH_OUT=$(PATCH_PART) SYNTH_SDC=$(PART_SDC) SYNTH_RTL="$(PART_RTL)" \
	  STD_LIBS="$(call asap7_cells,SS)" MACRO_LIBS="$(call macro_libs,$(PART_MACROS))" \
	  $(SYNTH_RUN) 2>&1 | tee $(PATCH_PART)/logs/synth.log | $(SYNTH_PROGRESS)
	@test -s $@

cdec_part-patch: $(PATCH_PART)/synth.v $(PATCH_PART)/final.gds $(PATCH_PART)/cdec_part.lef \
  $(foreach corner,slow typical fast,$(PATCH_PART)/cdec_part_$(corner).lib) \
  $(foreach mode,$(PART_MODES),$(PATCH_PART)/reports/final_$(mode)/timing.rpt $(PATCH_PART)/reports/patch_paths_$(mode).rpt) \
  $(PATCH_PART)/final.png $(PATCH_PART)/reports/spares.rpt

# Run a layout script on the patch folder of a level: $(call run_patch,LEVEL,SCRIPT,LOG[,VARIABLES])
run_patch = mkdir -p $(BUILD)/patch/$(1)/logs && \
  FLOW_BUILD=$(BUILD)/patch/$(1) FLOW_BASE=$(BUILD)/$(1) FLOW_SDC=constraints/$(1)/$(1).sdc $(4) \
  $(PNR) flow/$(1)/$(2).tcl 2>&1 | tee $(BUILD)/patch/$(1)/logs/$(3).log | $(progress)

# Extract a DEF of a level's patch folder: $(call run_patch_extract,LEVEL,DEF,SPEF_STEM,LOG)
run_patch_extract = mkdir -p $(BUILD)/patch/$(1)/logs && \
  FLOW_BUILD=$(BUILD)/patch/$(1) EXTRACT_DEF=$(BUILD)/patch/$(1)/$(2) EXTRACT_STEM=$(BUILD)/patch/$(1)/$(3) \
  EXTRACT_CORNERS="slow fast" $(EXTRACT) flow/lib/extract.tcl 2>&1 | tee $(BUILD)/patch/$(1)/logs/$(4).log | $(progress)

# Patch on release 1.3's final routed database
$(PATCH_PART)/patch.stamp: $(PART)/final.odb FORCE
	@$(call stamp,$(PART)/final.odb $(PATCH_PART_LIST) $(PART_SDC) $(PART_SETUP) flow/lib/patch.tcl \
	  flow/cdec_part/patch.tcl)

$(PATCH_PART)/final.odb $(PATCH_PART)/final.def $(PATCH_PART)/final.v $(PATCH_PART)/final.sdc &: $(PATCH_PART)/patch.stamp
	@$(call run_patch,cdec_part,patch,patch,FLOW_PATCH_LIST=$(PATCH_PART_LIST))

# The spare groups' places are the base's
$(PATCH_PART)/reports/spares.rpt: $(PART)/reports/spares.rpt
	@mkdir -p $(@D)
	cp $< $@

# Parasitics of the patched partition
$(PATCH_PART)/extract.stamp: $(PATCH_PART)/final.def FORCE
	@$(call stamp,$(PATCH_PART)/final.def $(EXTRACT_SETUP),$(EXTRACT_VERSION))

$(PATCH_PART)/final_slow.spef $(PATCH_PART)/final_fast.spef &: $(PATCH_PART)/extract.stamp
	@$(call run_patch_extract,cdec_part,final.def,final,extract_final)

$(PATCH_PART)/final_typical.spef: $(PATCH_PART)/final_slow.spef
	cp $< $@

# Timing of every mode, and the paths through the patch
PATCH_PART_TIMING_STAMPS := $(foreach mode,$(PART_MODES),$(PATCH_PART)/reports/final_$(mode)/timing.stamp)
.SECONDARY: $(PATCH_PART_TIMING_STAMPS)

$(PATCH_PART_TIMING_STAMPS): $(PATCH_PART)/reports/final_%/timing.stamp: $(PATCH_PART)/final.odb \
  $(PATCH_PART)/final_slow.spef $(PATCH_PART)/final_fast.spef FORCE
	@$(call stamp,$(PATCH_PART)/final.odb $(PATCH_PART)/final_slow.spef $(PATCH_PART)/final_fast.spef \
	  $(PART_SDC) $(PART_SETUP) flow/cdec_part/timing.tcl flow/cdec_part/patch_paths.tcl flow/lib/patch.tcl \
	  $(PATCH_PART_LIST))

$(PATCH_PART)/reports/final_%/timing.rpt $(PATCH_PART)/reports/patch_paths_%.rpt &: $(PATCH_PART)/reports/final_%/timing.stamp
	@$(call run_patch,cdec_part,timing,timing_final_$*,FLOW_TIMING_STAGE=final SIGNOFF_MODE=$*)
	@$(call run_patch,cdec_part,patch_paths,patch_paths_$*,SIGNOFF_MODE=$* FLOW_PATCH_LIST=$(PATCH_PART_LIST))

# Views for the top, each corner in a session of its own
$(PATCH_PART)/abstract.stamp: $(PATCH_PART)/final.odb FORCE
	@$(call stamp,$(PATCH_PART)/final.odb $(PART_SETUP) flow/cdec_part/abstract.tcl)

$(PATCH_PART)/cdec_part.lef: $(PATCH_PART)/abstract.stamp
	@$(call run_patch,cdec_part,abstract,abstract)

$(PATCH_PART)/view_%.stamp: $(PATCH_PART)/final.odb $(PATCH_PART)/final_%.spef FORCE
	@$(call stamp,$(PATCH_PART)/final.odb $(PATCH_PART)/final_$*.spef $(PART_SDC) $(PART_SETUP) \
	  flow/cdec_part/timing_view.tcl)

$(PATCH_PART)/cdec_part_%.lib: $(PATCH_PART)/view_%.stamp
	@$(call run_patch,cdec_part,timing_view,timing_view_$*,FLOW_CORNER=$* SDC_NO_DRIVER=1)

.SECONDARY: $(PATCH_PART)/view_slow.stamp $(PATCH_PART)/view_typical.stamp $(PATCH_PART)/view_fast.stamp

# Layout merged with the cells' own
$(PATCH_PART)/gds.stamp: $(PATCH_PART)/final.def FORCE
	@$(call stamp,$(PATCH_PART)/final.def flow/lib/gds_merge.py flow/lib/asap7.mk)

$(PATCH_PART)/final.gds: $(PATCH_PART)/gds.stamp
	@echo "== CDEC_PART layout merge of the patch"
	@$(call gds_merge,$(PATCH_PART)/final.def,$@,$(call macro_lefs,$(PART_MACROS)),$(PART_GDS_EMPTY),$(PATCH_PART)/logs/gds.log)
	@test -s $@

$(PATCH_PART)/final.png: $(PATCH_PART)/final.def flow/cdec_part/image.tcl
	@echo "== CDEC_PART picture of the patched layout"
	@FLOW_BUILD=$(PATCH_PART) FLOW_IMAGE_STAGE=final $(IMAGE) flow/cdec_part/image.tcl > $(PATCH_PART)/logs/image_final.log 2>&1
	@test -s $@
