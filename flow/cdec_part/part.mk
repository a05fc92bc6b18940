# cdec_part stages

PART := $(BUILD)/cdec_part
PART_RTL := rtl/common/cdec_pkg.sv \
  $(filter-out rtl/common/cdec_pkg.sv,$(sort $(wildcard rtl/common/*.sv))) \
  $(sort $(wildcard rtl/part/*.sv))
PART_SDC := constraints/cdec_part/cdec_part.sdc
PART_MACROS := fakeregfile_64x64 fakeregfile_128x64
PART_SETUP := flow/lib/flow.tcl flow/lib/spares.tcl flow/cdec_part/setup.tcl flow/lib/asap7.mk tools/tools.mk tools/pnr_hooks.tcl

$(PART)/%: export MACRO_LEFS := $(call macro_lefs,$(PART_MACROS))
$(PART)/%: export LIBS_SLOW := $(call asap7_cells,SS) $(call macro_libs,$(PART_MACROS))
$(PART)/%: export LIBS_FAST := $(call asap7_cells,FF) $(call macro_libs,$(PART_MACROS))
$(PART)/%: export LIBS_TYPICAL := $(call asap7_cells,TT) $(call macro_libs,$(PART_MACROS))
$(PART)/%: export FLOW_TOP := cdec_part

PART_MODES := func shift mbist
PART_GDS_EMPTY := fakeregfile_.*

# The ECO stage runs only when its fix list exists, and the final layout then
# comes from it
PART_ECO_LIST ?= flow/cdec_part/eco.list
PART_LAYOUT := $(if $(wildcard $(PART_ECO_LIST)),eco,routed)

.PHONY: cdec_part cdec_part-placed cdec_part-synth cdec_part-floorplan cdec_part-scan cdec_part-place \
  cdec_part-timing cdec_part-abstract cdec_part-image cdec_part-check cdec_part-check-test \
  cdec_part-equiv cdec_part-cts cdec_part-route cdec_part-eco cdec_part-finish cdec_part-final-timing \
  cdec_part-gds cdec_part-views cdec_part-final-image cdec_part-drop cdec_part-drop-test

cdec_part: cdec_part-drop cdec_part-views cdec_part-final-timing cdec_part-final-image cdec_part-check
cdec_part-placed: cdec_part-timing cdec_part-image cdec_part-check
cdec_part-synth: $(PART)/synth.v
cdec_part-floorplan: $(PART)/floorplan.odb
cdec_part-scan: $(PART)/scan.odb
cdec_part-place: $(PART)/placed.odb
cdec_part-timing: $(PART)/reports/timing.rpt
cdec_part-abstract: $(PART)/cdec_part.lef $(PART)/cdec_part_slow.lib $(PART)/cdec_part_typical.lib $(PART)/cdec_part_fast.lib
cdec_part-image: $(PART)/placed.png
cdec_part-equiv: $(PART)/equiv/pass
cdec_part-cts: $(PART)/cts.odb
cdec_part-route: $(PART)/routed.odb $(PART)/routed_slow.spef $(PART)/routed_fast.spef
cdec_part-eco: $(PART)/eco.odb
cdec_part-finish: $(PART)/final.odb $(PART)/final_slow.spef $(PART)/final_fast.spef
cdec_part-final-timing: $(foreach mode,$(PART_MODES),$(PART)/reports/final_$(mode)/timing.rpt)
cdec_part-gds: $(PART)/final.gds
cdec_part-views: cdec_part-abstract cdec_part-gds $(PART)/final.v $(PART)/final.sdc
cdec_part-final-image: $(PART)/final.png
cdec_part-drop: $(PART)/reports/drop.rpt

# Synthesis
$(PART)/synth.stamp: FORCE
	@$(call stamp,$(PART_RTL) $(PART_SDC) $(SYNTH_SCRIPT) tools/tools.mk flow/lib/asap7.mk)

$(PART)/synth.v: $(PART)/synth.stamp
	@echo "== CDEC_PART synthesis"
	@mkdir -p $(PART)/logs
	@SYNTH_TOP=cdec_part SYNTH_OUT=$(PART) SYNTH_SDC=$(PART_SDC) SYNTH_RTL="$(PART_RTL)" \
	  STD_LIBS="$(call asap7_cells,SS)" MACRO_LIBS="$(call macro_libs,$(PART_MACROS))" \
	  $(SYNTH_RUN) 2>&1 | tee $(PART)/logs/synth.log | $(SYNTH_PROGRESS)
	@test -s $@
	@$(call run_layout,cdec_part,../lib/netlist_report,synth_report)

# Floorplan, power grid and scan flops
$(PART)/floorplan.stamp: $(PART)/synth.v FORCE
	@$(call stamp,$(PART)/synth.v $(PART_SDC) $(PART_SETUP) flow/cdec_part/floorplan.tcl flow/cdec_part/pdn.tcl)

$(PART)/floorplan.odb: $(PART)/floorplan.stamp
	@$(call run_layout,cdec_part,floorplan,floorplan)

# Static drop of the grid alone, fed at the partition's M6 supply pins
$(PART)/reports/drop.rpt: $(PART)/floorplan.odb flow/cdec_part/drop.tcl
	@$(call run_layout,cdec_part,drop,drop)

# The same run against a share below its figure, which must fail
cdec_part-drop-test: $(PART)/tests/drop_caught

$(PART)/tests/drop_caught: $(PART)/floorplan.odb flow/cdec_part/drop.tcl FORCE
	@echo "== CDEC_PART grid drop against a share of 0.05%, which must fail"
	@rm -f $@
	@mkdir -p $(PART)/tests
	@if $(call run_layout,cdec_part,drop,drop_test,FLOW_DROP_LIMIT=0.05 FLOW_DROP_REPORTS=$(PART)/tests) \
	    > $(PART)/tests/drop.log 2>&1; then \
	  cat $(PART)/tests/drop.log; echo "FAIL: a drop above its share passed"; exit 1; \
	fi
	@grep -m1 'FLOW-FAIL drop: .* above the partition' $(PART)/logs/drop_test.log
	@echo "PASS: the drop above its share was caught"
	@touch $@

$(PART)/scan.stamp: $(PART)/floorplan.odb FORCE
	@$(call stamp,$(PART)/floorplan.odb $(PART_SDC) $(PART_SETUP) flow/lib/scan.tcl flow/cdec_part/scan.tcl)

$(PART)/scan.odb: $(PART)/scan.stamp
	@$(call run_layout,cdec_part,scan,scan)

# Placement, chains and repair
$(PART)/place.stamp: $(PART)/scan.odb FORCE
	@$(call stamp,$(PART)/scan.odb $(PART_SDC) $(PART_SETUP) flow/lib/scan.tcl flow/cdec_part/place.tcl)

$(PART)/placed.odb $(PART)/placed.def $(PART)/placed.v &: $(PART)/place.stamp
	@$(call run_layout,cdec_part,place,place)

$(PART)/reports/timing.rpt: $(PART)/placed.odb flow/cdec_part/timing.tcl $(PART_SDC)
	@$(call run_layout,cdec_part,timing,timing)

$(PART)/placed.png: $(PART)/placed.def flow/cdec_part/image.tcl
	@echo "== CDEC_PART picture of the placement"
	@FLOW_BUILD=$(PART) $(IMAGE) flow/cdec_part/image.tcl > $(PART)/logs/image.log 2>&1
	@test -s $@

# Floorplan rules on the placed design, and one case that must fail them
cdec_part-check: $(PART)/placed.def
	@echo "== CDEC_PART floorplan rules"
	@python3 scripts/check_floorplan.py --def $< --settings flow/cdec_part/setup.tcl \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(call macro_lefs,$(PART_MACROS))

cdec_part-check-test: $(PART)/placed.def
	@echo "== CDEC_PART floorplan rules on a moved pin, which must fail"
	@mkdir -p $(PART)/tests
	@sed -f tests/cases/check_floorplan_pin_moved.sed $< > $(PART)/tests/pin_moved.def
	@if python3 scripts/check_floorplan.py --def $(PART)/tests/pin_moved.def \
	    --settings flow/cdec_part/setup.tcl --lef $(TECH_LEF) $(CELL_LEFS) $(call macro_lefs,$(PART_MACROS)) \
	    > $(PART)/tests/pin_moved.log 2>&1; then \
	  cat $(PART)/tests/pin_moved.log; echo "FAIL: a pin on the wrong edge passed the check"; exit 1; \
	fi
	@grep -E '^FAIL pin_sides' $(PART)/tests/pin_moved.log
	@grep -q '^FAILED: 1 checks failed' $(PART)/tests/pin_moved.log
	@echo "PASS: the moved pin was caught"

# Equivalence of the placed netlist with the RTL, scan held off
$(PART)/equiv/pass: $(PART)/placed.v $(PART_RTL) $(EQUIV_PREPARE)
	@echo "== CDEC_PART equivalence"
	@rm -f $@
	@$(EQUIV_PREPARE) cdec_part $(PART) "$(PART_RTL)" "$(call asap7_cells,SS) $(call macro_libs,$(PART_MACROS))"
	@cd $$(realpath $(PART)/equiv) && $(EQUIV_RUN) 2>&1 | tee run.log | tail -3
	@touch $@

# Clock tree and repair
$(PART)/cts.stamp: $(PART)/placed.odb FORCE
	@$(call stamp,$(PART)/placed.odb $(PART_SDC) $(PART_SETUP) flow/lib/scan.tcl flow/lib/chains.tcl \
	  flow/lib/clocks.tcl flow/cdec_part/cts.tcl)

$(PART)/cts.odb: $(PART)/cts.stamp
	@$(call run_layout,cdec_part,cts,cts)

# Global and detailed route
$(PART)/route.stamp: $(PART)/cts.odb FORCE
	@$(call stamp,$(PART)/cts.odb $(PART_SDC) $(PART_SETUP) flow/cdec_part/route.tcl)

$(PART)/routed.odb $(PART)/routed.def &: $(PART)/route.stamp
	@$(call run_layout,cdec_part,route,route)

# Parasitics of the routed partition, from its DEF
$(PART)/extract_routed.stamp: $(PART)/routed.def FORCE
	@$(call stamp,$(PART)/routed.def $(EXTRACT_SETUP),$(EXTRACT_VERSION))

$(PART)/routed_slow.spef $(PART)/routed_fast.spef &: $(PART)/extract_routed.stamp
	@$(call run_extract,cdec_part,routed.def,routed,extract_routed)

# Scripted fixes on the routed layout
$(PART)/eco.stamp: $(PART)/routed.odb $(PART)/routed_slow.spef $(PART)/routed_fast.spef FORCE
	@$(call stamp,$(PART)/routed.odb $(PART)/routed_slow.spef $(PART)/routed_fast.spef $(PART_ECO_LIST) \
	  $(PART_SDC) $(PART_SETUP) flow/cdec_part/eco.tcl)

$(PART)/eco.odb $(PART)/eco.def &: $(PART)/eco.stamp
	@$(call run_layout,cdec_part,eco,eco,FLOW_ECO_LIST=$(PART_ECO_LIST))

# Final layout, netlist and constraints
$(PART)/finish.stamp: $(PART)/$(PART_LAYOUT).odb FORCE
	@$(call stamp,$(PART)/$(PART_LAYOUT).odb $(PART_SDC) $(PART_SETUP) flow/cdec_part/finish.tcl)

$(PART)/final.odb $(PART)/final.def $(PART)/final.v $(PART)/final.sdc &: $(PART)/finish.stamp
	@$(call run_layout,cdec_part,finish,finish,FLOW_SOURCE=$(PART_LAYOUT))

# Parasitics of the final partition, from its DEF
$(PART)/extract_final.stamp: $(PART)/final.def FORCE
	@$(call stamp,$(PART)/final.def $(EXTRACT_SETUP),$(EXTRACT_VERSION))

$(PART)/final_slow.spef $(PART)/final_fast.spef &: $(PART)/extract_final.stamp
	@$(call run_extract,cdec_part,final.def,final,extract_final)

# Final timing of every mode at both corners
PART_TIMING_STAMPS := $(foreach mode,$(PART_MODES),$(PART)/reports/final_$(mode)/timing.stamp)
.SECONDARY: $(PART_TIMING_STAMPS)

$(PART_TIMING_STAMPS): $(PART)/reports/final_%/timing.stamp: $(PART)/final.odb $(PART)/final_slow.spef \
  $(PART)/final_fast.spef FORCE
	@$(call stamp,$(PART)/final.odb $(PART)/final_slow.spef $(PART)/final_fast.spef \
	  $(PART_SDC) $(PART_SETUP) flow/cdec_part/timing.tcl)

$(PART)/reports/final_%/timing.rpt: $(PART)/reports/final_%/timing.stamp
	@$(call run_layout,cdec_part,timing,timing_final_$*,FLOW_TIMING_STAGE=final SIGNOFF_MODE=$*)

# Views for the top, from the final layout
$(PART)/abstract.stamp: $(PART)/final.odb FORCE
	@$(call stamp,$(PART)/final.odb $(PART_SETUP) flow/cdec_part/abstract.tcl)

$(PART)/cdec_part.lef: $(PART)/abstract.stamp
	@$(call run_layout,cdec_part,abstract,abstract)

$(PART)/view_%.stamp: $(PART)/final.odb $(PART)/final_%.spef FORCE
	@$(call stamp,$(PART)/final.odb $(PART)/final_$*.spef $(PART_SDC) $(PART_SETUP) flow/cdec_part/timing_view.tcl)

$(PART)/cdec_part_%.lib: $(PART)/view_%.stamp
	@$(call run_layout,cdec_part,timing_view,timing_view_$*,FLOW_CORNER=$* SDC_NO_DRIVER=1)

.SECONDARY: $(PART)/view_slow.stamp $(PART)/view_typical.stamp $(PART)/view_fast.stamp

# Copy the extraction for the typical view
# The kit has one set of extraction rules, so every corner reads the same
# parasitics.
$(PART)/final_typical.spef: $(PART)/final_slow.spef
	cp $< $@

# Layout merged with the cells' own
$(PART)/gds.stamp: $(PART)/final.def FORCE
	@$(call stamp,$(PART)/final.def flow/lib/gds_merge.py flow/lib/asap7.mk)

$(PART)/final.gds: $(PART)/gds.stamp
	@echo "== CDEC_PART layout merge"
	@$(call gds_merge,$(PART)/final.def,$@,$(call macro_lefs,$(PART_MACROS)),$(PART_GDS_EMPTY),$(PART)/logs/gds.log)
	@test -s $@

$(PART)/final.png: $(PART)/final.def flow/cdec_part/image.tcl
	@echo "== CDEC_PART picture of the routed layout"
	@FLOW_BUILD=$(PART) FLOW_IMAGE_STAGE=final $(IMAGE) flow/cdec_part/image.tcl > $(PART)/logs/image_final.log 2>&1
	@test -s $@
