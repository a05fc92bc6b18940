# bingata_cdec stages

TOP := $(BUILD)/bingata_cdec
TOP_RTL := rtl/common/cdec_pkg.sv \
  $(filter-out rtl/common/cdec_pkg.sv,$(sort $(wildcard rtl/common/*.sv))) \
  $(sort $(wildcard rtl/top/*.sv))
TOP_SDC := constraints/bingata_cdec/bingata_cdec.sdc
TOP_MACROS := fakeram_256x128 fakeram_256x64
TOP_SETUP := flow/lib/flow.tcl flow/lib/spares.tcl flow/bingata_cdec/setup.tcl flow/lib/asap7.mk tools/tools.mk

# Partition views, from the partition's own flow unless a folder is named
PART_VIEWS ?= $(BUILD)/cdec_part
TOP_PART_VIEWS := $(PART_VIEWS)/cdec_part.lef $(PART_VIEWS)/cdec_part_slow.lib $(PART_VIEWS)/cdec_part_fast.lib

# Timing modes of the final layout
TOP_MODES := func shift mbist
TOP_TIMING := $(foreach mode,$(TOP_MODES),$(TOP)/reports/timing_$(mode).rpt)

$(TOP)/%: export MACRO_LEFS := $(call macro_lefs,$(TOP_MACROS)) $(PART_VIEWS)/cdec_part.lef
$(TOP)/%: export LIBS_SLOW := $(call asap7_cells,SS) $(call macro_libs,$(TOP_MACROS)) $(PART_VIEWS)/cdec_part_slow.lib
$(TOP)/%: export LIBS_FAST := $(call asap7_cells,FF) $(call macro_libs,$(TOP_MACROS)) $(PART_VIEWS)/cdec_part_fast.lib
$(TOP)/%: export FLOW_TOP := bingata_cdec

.PHONY: bingata_cdec bingata_cdec-synth bingata_cdec-floorplan bingata_cdec-scan bingata_cdec-place \
  bingata_cdec-cts bingata_cdec-route bingata_cdec-eco bingata_cdec-final bingata_cdec-timing \
  bingata_cdec-gds bingata_cdec-drop bingata_cdec-image bingata_cdec-bumps

bingata_cdec: bingata_cdec-timing bingata_cdec-gds bingata_cdec-drop bingata_cdec-image
bingata_cdec-synth: $(TOP)/synth.v
bingata_cdec-floorplan: $(TOP)/floorplan.odb
bingata_cdec-scan: $(TOP)/scan.odb
bingata_cdec-cts: $(TOP)/cts.odb
bingata_cdec-route: $(TOP)/routed.odb $(TOP)/routed_slow.spef $(TOP)/routed_fast.spef
bingata_cdec-eco: $(TOP)/eco.odb
bingata_cdec-final: $(TOP)/final.odb $(TOP)/bingata_cdec_slow.spef $(TOP)/bingata_cdec_fast.spef
bingata_cdec-timing: $(TOP_TIMING)
bingata_cdec-gds: $(TOP)/bingata_cdec.gds
bingata_cdec-place: $(TOP)/placed.odb
bingata_cdec-drop: $(TOP)/reports/drop.rpt
bingata_cdec-image: $(TOP)/placed.png $(TOP)/final.png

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
$(TOP)/floorplan.stamp: $(TOP)/synth.v FORCE
	@$(call stamp,$(TOP)/synth.v $(TOP_SDC) $(TOP_SETUP) $(TOP_PART_VIEWS) \
	  flow/bingata_cdec/floorplan.tcl flow/bingata_cdec/pdn.tcl)

$(TOP)/floorplan.odb $(TOP)/floorplan.def &: $(TOP)/floorplan.stamp $(TOP)/synth.v $(TOP_PART_VIEWS)
	@$(call run_layout,bingata_cdec,floorplan,floorplan)

# Scan flops
$(TOP)/scan.stamp: $(TOP)/floorplan.odb FORCE
	@$(call stamp,$(TOP)/floorplan.odb $(TOP_SDC) $(TOP_SETUP) flow/lib/scan.tcl \
	  flow/lib/chains.tcl flow/bingata_cdec/chains.tcl flow/bingata_cdec/scan.tcl)

$(TOP)/scan.odb: $(TOP)/scan.stamp $(TOP)/floorplan.odb
	@$(call run_layout,bingata_cdec,scan,scan)

# Placement, chains and repair
$(TOP)/place.stamp: $(TOP)/scan.odb FORCE
	@$(call stamp,$(TOP)/scan.odb $(TOP_SDC) $(TOP_SETUP) flow/lib/scan.tcl \
	  flow/lib/chains.tcl flow/bingata_cdec/chains.tcl flow/bingata_cdec/place.tcl)

$(TOP)/placed.odb $(TOP)/placed.def $(TOP)/placed.v &: $(TOP)/place.stamp $(TOP)/scan.odb
	@$(call run_layout,bingata_cdec,place,place)

# Clock tree and repair
$(TOP)/cts.stamp: $(TOP)/placed.odb FORCE
	@$(call stamp,$(TOP)/placed.odb $(TOP_SDC) $(TOP_SETUP) $(TOP_PART_VIEWS) flow/lib/scan.tcl \
	  flow/lib/chains.tcl flow/lib/clocks.tcl flow/bingata_cdec/chains.tcl flow/bingata_cdec/cts.tcl)

$(TOP)/cts.odb: $(TOP)/cts.stamp $(TOP)/placed.odb
	@$(call run_layout,bingata_cdec,cts,cts)

# Global and detailed routing
$(TOP)/route.stamp: $(TOP)/cts.odb FORCE
	@$(call stamp,$(TOP)/cts.odb $(TOP_SDC) $(TOP_SETUP) flow/bingata_cdec/route.tcl)

$(TOP)/routed.odb $(TOP)/routed.def &: $(TOP)/route.stamp $(TOP)/cts.odb
	@$(call run_layout,bingata_cdec,route,route)

# Parasitics of the routed top, from its DEF
$(TOP)/extract_routed.stamp: $(TOP)/routed.def FORCE
	@$(call stamp,$(TOP)/routed.def $(PART_VIEWS)/cdec_part.lef $(EXTRACT_SETUP),$(EXTRACT_VERSION))

$(TOP)/routed_slow.spef $(TOP)/routed_fast.spef &: $(TOP)/extract_routed.stamp
	@$(call run_extract,bingata_cdec,routed.def,routed,extract_routed)

# ECO on the routed database, only when its fix list exists
TOP_ECO_LIST ?= flow/bingata_cdec/eco.list
TOP_ROUTED := $(if $(wildcard $(TOP_ECO_LIST)),$(TOP)/eco.odb,$(TOP)/routed.odb)

$(TOP)/eco.stamp: $(TOP)/routed.odb $(TOP)/routed_slow.spef $(TOP)/routed_fast.spef FORCE
	@$(call stamp,$(TOP)/routed.odb $(TOP)/routed_slow.spef $(TOP)/routed_fast.spef $(TOP_ECO_LIST) \
	  $(TOP_SDC) $(TOP_SETUP) flow/bingata_cdec/eco.tcl)

$(TOP)/eco.odb $(TOP)/eco.def &: $(TOP)/eco.stamp $(TOP)/routed.odb
	@$(call run_layout,bingata_cdec,eco,eco,FLOW_ECO_LIST=$(TOP_ECO_LIST))

# Final database, DEF and netlists
$(TOP)/final.stamp: $(TOP_ROUTED) FORCE
	@$(call stamp,$(TOP_ROUTED) $(TOP_SDC) $(TOP_SETUP) flow/bingata_cdec/final.tcl)

$(TOP)/final.odb $(TOP)/final.def $(TOP)/final.v &: $(TOP)/final.stamp $(TOP_ROUTED)
	@$(call run_layout,bingata_cdec,final,final,FLOW_ROUTED=$(TOP_ROUTED))

# Parasitics of the final top, from its DEF
$(TOP)/extract_final.stamp: $(TOP)/final.def FORCE
	@$(call stamp,$(TOP)/final.def $(PART_VIEWS)/cdec_part.lef $(EXTRACT_SETUP),$(EXTRACT_VERSION))

$(TOP)/bingata_cdec_slow.spef $(TOP)/bingata_cdec_fast.spef &: $(TOP)/extract_final.stamp
	@$(call run_extract,bingata_cdec,final.def,bingata_cdec,extract_final)

# Timing of the final layout at both corners, one session a mode
$(TOP)/reports/timing_%.rpt: $(TOP)/final.odb $(TOP)/bingata_cdec_slow.spef $(TOP)/bingata_cdec_fast.spef \
  flow/bingata_cdec/timing.tcl $(TOP_SDC)
	@$(call run_layout,bingata_cdec,timing,timing_$*,SIGNOFF_MODE=$*)

# GDS of the top, with the kit's cells and the partition's own layout
# The kit has no layout for its SRAMs, so they stay empty here and inside the partition too.
$(TOP)/bingata_cdec.gds: $(TOP)/final.def $(PART_VIEWS)/final.gds flow/bingata_cdec/gds.py
	@echo "== BINGATA_CDEC GDS"
	@klayout -zz -rd tech=$(KLAYOUT_TECH) -rd def_file=$< \
	  -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" \
	  -rd gds_files="$(CELL_GDS) $(PART_VIEWS)/final.gds" \
	  -rd allow_empty='fake(ram|regfile)_.*' -rd top=bingata_cdec -rd out_file=$@ \
	  -r flow/bingata_cdec/gds.py 2>&1 | tee $(TOP)/logs/gds.log | grep --line-buffered -E '^(gds|FLOW-FAIL)'
	@test -s $@

# Static drop of the grid alone, fed at the bumps
$(TOP)/reports/drop.rpt: $(TOP)/floorplan.odb flow/bingata_cdec/drop.tcl
	@$(call run_layout,bingata_cdec,drop,drop)

# Bump feed points for the sign-off drop analysis, as TOML lines for its [power] table
bingata_cdec-bumps: $(TOP)/bump_sources.toml

$(TOP)/bump_sources.toml: $(TOP)/final.def flow/bingata_cdec/bump_sources.py
	@echo "== BINGATA_CDEC bump feed points"
	@flow/bingata_cdec/bump_sources.py $< > $@

$(TOP)/%.png: $(TOP)/%.def flow/bingata_cdec/image.tcl
	@echo "== BINGATA_CDEC picture of $*"
	@FLOW_BUILD=$(TOP) FLOW_STAGE=$* $(IMAGE) flow/bingata_cdec/image.tcl > $(TOP)/logs/image_$*.log 2>&1
	@test -s $@

# Bump feed points for the sign-off configuration, which the repository keeps
.PHONY: bingata_cdec-bump-sources
bingata_cdec-bump-sources: $(TOP)/final.def flow/bingata_cdec/bump_sources.py
	@echo "== BINGATA_CDEC bump feed points for sign-off"
	@( echo "# Bump feed points of the top, generated by flow/bingata_cdec/bump_sources.py"; \
	  echo "# from build/bingata_cdec/final.def (make bingata_cdec-bump-sources); do not edit"; \
	  echo; echo "[power]"; flow/bingata_cdec/bump_sources.py $< ) > signoff/bingata_cdec_bumps.toml
