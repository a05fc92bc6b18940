# cdec_part stages

PART := $(BUILD)/cdec_part
PART_RTL := rtl/common/cdec_pkg.sv \
  $(filter-out rtl/common/cdec_pkg.sv,$(sort $(wildcard rtl/common/*.sv))) \
  $(sort $(wildcard rtl/part/*.sv))
PART_SDC := constraints/cdec_part/cdec_part.sdc
PART_MACROS := fakeregfile_64x64 fakeregfile_128x64
PART_SETUP := flow/lib/flow.tcl flow/cdec_part/setup.tcl flow/lib/asap7.mk tools/tools.mk

$(PART)/%: export MACRO_LEFS := $(call macro_lefs,$(PART_MACROS))
$(PART)/%: export LIBS_SLOW := $(call asap7_cells,SS) $(call macro_libs,$(PART_MACROS))
$(PART)/%: export LIBS_FAST := $(call asap7_cells,FF) $(call macro_libs,$(PART_MACROS))
$(PART)/%: export FLOW_TOP := cdec_part

.PHONY: cdec_part cdec_part-synth cdec_part-floorplan cdec_part-scan cdec_part-place \
  cdec_part-timing cdec_part-abstract cdec_part-image cdec_part-check cdec_part-check-test \
  cdec_part-equiv

cdec_part: cdec_part-timing cdec_part-abstract cdec_part-image cdec_part-check
cdec_part-synth: $(PART)/synth.v
cdec_part-floorplan: $(PART)/floorplan.odb
cdec_part-scan: $(PART)/scan.odb
cdec_part-place: $(PART)/placed.odb
cdec_part-timing: $(PART)/reports/timing.rpt
cdec_part-abstract: $(PART)/cdec_part.lef $(PART)/cdec_part_slow.lib $(PART)/cdec_part_fast.lib
cdec_part-image: $(PART)/placed.png
cdec_part-equiv: $(PART)/equiv/pass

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

# Views for the top
$(PART)/cdec_part.lef: $(PART)/placed.odb flow/cdec_part/abstract.tcl
	@$(call run_layout,cdec_part,abstract,abstract)

$(PART)/cdec_part_%.lib: $(PART)/placed.odb flow/cdec_part/timing_view.tcl $(PART_SDC)
	@$(call run_layout,cdec_part,timing_view,timing_view_$*,FLOW_CORNER=$* SDC_NO_DRIVER=1)

$(PART)/placed.png: $(PART)/placed.def flow/cdec_part/image.tcl
	@echo "== CDEC_PART picture"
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
