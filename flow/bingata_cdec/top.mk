# bingata_cdec stages

TOP := $(BUILD)/bingata_cdec
TOP_RTL := rtl/common/cdec_pkg.sv \
  $(filter-out rtl/common/cdec_pkg.sv,$(sort $(wildcard rtl/common/*.sv))) \
  $(sort $(wildcard rtl/top/*.sv))
TOP_SDC := constraints/bingata_cdec/bingata_cdec.sdc
TOP_MACROS := fakeram_256x128 fakeram_256x64
TOP_SETUP := flow/lib/flow.tcl flow/bingata_cdec/setup.tcl flow/lib/asap7.mk tools/tools.mk

# Partition views, from the partition's own flow unless a folder is named
PART_VIEWS ?= $(BUILD)/cdec_part
TOP_PART_VIEWS := $(PART_VIEWS)/cdec_part.lef $(PART_VIEWS)/cdec_part_slow.lib $(PART_VIEWS)/cdec_part_fast.lib

$(TOP)/%: export MACRO_LEFS := $(call macro_lefs,$(TOP_MACROS)) $(PART_VIEWS)/cdec_part.lef
$(TOP)/%: export LIBS_SLOW := $(call asap7_cells,SS) $(call macro_libs,$(TOP_MACROS)) $(PART_VIEWS)/cdec_part_slow.lib
$(TOP)/%: export LIBS_FAST := $(call asap7_cells,FF) $(call macro_libs,$(TOP_MACROS)) $(PART_VIEWS)/cdec_part_fast.lib
$(TOP)/%: export FLOW_TOP := bingata_cdec

.PHONY: bingata_cdec bingata_cdec-synth bingata_cdec-floorplan bingata_cdec-place \
  bingata_cdec-drop bingata_cdec-image

bingata_cdec: bingata_cdec-place bingata_cdec-drop bingata_cdec-image
bingata_cdec-synth: $(TOP)/synth.v
bingata_cdec-floorplan: $(TOP)/floorplan.odb
bingata_cdec-place: $(TOP)/placed.odb
bingata_cdec-drop: $(TOP)/reports/drop.rpt
bingata_cdec-image: $(TOP)/placed.png

# Synthesis, with the partitions as black boxes by their slow view
# The return buffer is a memory of 5,200 bits built from flops, over the default limit.
$(TOP)/synth.stamp: FORCE
	@$(call stamp,$(TOP_RTL) $(TOP_SDC) $(SYNTH_SCRIPT) tools/tools.mk flow/lib/asap7.mk $(PART_VIEWS)/cdec_part_slow.lib)

$(TOP)/synth.v: $(TOP)/synth.stamp $(PART_VIEWS)/cdec_part_slow.lib
	@echo "== BINGATA_CDEC synthesis"
	@mkdir -p $(TOP)/logs
	SYNTH_TOP=bingata_cdec SYNTH_OUT=$(TOP) SYNTH_SDC=$(TOP_SDC) SYNTH_RTL="$(TOP_RTL)" \
	  SYNTH_MEMORY_LIMIT=8192 STD_LIBS="$(call asap7_cells,SS)" \
	  MACRO_LIBS="$(call macro_libs,$(TOP_MACROS)) $(PART_VIEWS)/cdec_part_slow.lib" \
	  $(SYNTH_RUN) 2>&1 | tee $(TOP)/logs/synth.log | $(SYNTH_PROGRESS)
	@test -s $@
	@$(call run_layout,bingata_cdec,../lib/netlist_report,synth_report)

# Floorplan and power grid
$(TOP)/floorplan.stamp: FORCE
	@$(call stamp,$(TOP)/synth.v $(TOP_SDC) $(TOP_SETUP) $(TOP_PART_VIEWS) \
	  flow/bingata_cdec/floorplan.tcl flow/bingata_cdec/pdn.tcl)

$(TOP)/floorplan.odb $(TOP)/floorplan.def &: $(TOP)/floorplan.stamp $(TOP)/synth.v $(TOP_PART_VIEWS)
	@$(call run_layout,bingata_cdec,floorplan,floorplan)

# Placement and repair
$(TOP)/place.stamp: FORCE
	@$(call stamp,$(TOP)/floorplan.odb $(TOP_SDC) $(TOP_SETUP) flow/bingata_cdec/place.tcl)

$(TOP)/placed.odb $(TOP)/placed.def $(TOP)/placed.v &: $(TOP)/place.stamp $(TOP)/floorplan.odb
	@$(call run_layout,bingata_cdec,place,place)

# Static drop of the grid alone, fed at the bumps
$(TOP)/reports/drop.rpt: $(TOP)/floorplan.odb flow/bingata_cdec/drop.tcl
	@$(call run_layout,bingata_cdec,drop,drop)

$(TOP)/placed.png: $(TOP)/placed.def flow/bingata_cdec/image.tcl
	@echo "== BINGATA_CDEC picture"
	FLOW_BUILD=$(TOP) $(IMAGE) flow/bingata_cdec/image.tcl > $(TOP)/logs/image.log 2>&1
	@test -s $@
