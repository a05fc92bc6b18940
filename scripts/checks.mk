# Project checks beyond sign-off

CHECKS := $(BUILD)/checks

# Layout stage that the checks read: final, or placed while the layout is early
CHECK_STAGE ?= final
CHECK_PART := $(BUILD)/cdec_part
CHECK_TOP := $(BUILD)/bingata_cdec

CHECK_LEFS := $(TECH_LEF) $(CELL_LEFS) \
  $(call macro_lefs,fakeram_256x128 fakeram_256x64 fakeregfile_64x64 fakeregfile_128x64) \
  $(CHECK_PART)/cdec_part.lef

.PHONY: own-checks own-checks-test scan_shift scan_shift-test four_state_reset four_state_reset-test \
  power_ratio power_ratio-test design_targets design_targets-test flat_timing flat_timing-test

own-checks: scan_shift four_state_reset power_ratio design_targets flat_timing netlist_bist
	@echo "own-checks: every check passed"

own-checks-test: scan_shift-test four_state_reset-test power_ratio-test design_targets-test flat_timing-test netlist_bist-test
	@echo "own-checks-test: every check failed on its bad input"

# Expect a check to fail: $(call expect_failure,LOG,PATTERN,COMMAND)
expect_failure = mkdir -p $(dir $(1)) && \
  if $(3) > $(1) 2>&1; then cat $(1); echo "FAIL: the check passed a bad input"; exit 1; fi && \
  if ! grep -m1 -E '$(2)' $(1); then cat $(1); echo "FAIL: the check failed for another reason"; exit 1; fi && \
  echo "PASS: the bad input was caught"

# Scan shift through every chain of both levels' netlists
SCAN_SHIFT = SIM="$(SIM)" python3 scripts/scan_shift.py --cell-models $(PLATFORM_DIR)/verilog/stdcell
CHECK_NETLIST = $(if $(filter final,$(CHECK_STAGE)),final.v,placed.v)

scan_shift:
	@echo "== scan shift, partition"
	@$(SCAN_SHIFT) --netlist $(CHECK_PART)/$(CHECK_NETLIST) --chains 4 \
	  --models rtl/macros/fakeregfile_64x64.sv rtl/macros/fakeregfile_128x64.sv --out $(CHECKS)/scan_shift_part
	@echo "== scan shift, top with the partition netlist in each copy"
	@$(SCAN_SHIFT) --netlist $(CHECK_TOP)/$(CHECK_NETLIST) --part-netlist $(CHECK_PART)/$(CHECK_NETLIST) \
	  --chains 17 --report $(CHECK_TOP)/reports/scan_chains.rpt --models $(wildcard rtl/macros/*.sv) \
	  --out $(CHECKS)/scan_shift_top

scan_shift-test:
	@echo "== scan shift with a partition chain cut, which must fail"
	@$(call expect_failure,$(CHECKS)/scan_shift_test/check.log,^MISS chain [0-9]+: the pattern never came out,\
	  $(SCAN_SHIFT) --netlist $(CHECK_PART)/$(CHECK_NETLIST) --chains 4 \
	  --models rtl/macros/fakeregfile_64x64.sv rtl/macros/fakeregfile_128x64.sv \
	  --edit tests/cases/scan_shift_broken_chain.sed --out $(CHECKS)/scan_shift_test)

# Control outputs known after each reset, on the RTL
four_state_reset:
	@echo "== four-state reset simulation"
	@SIM="$(SIM)" python3 scripts/four_state_reset.py --out $(CHECKS)/four_state_reset

four_state_reset-test:
	@echo "== four-state reset simulation with tile_req_ready left out of reset, which must fail"
	@$(call expect_failure,$(CHECKS)/four_state_reset_test/check.log,four_state: tile_req_ready is,\
	  SIM="$(SIM)" python3 scripts/four_state_reset.py --out $(CHECKS)/four_state_reset_test \
	  --patch rtl/top/cdec_tile_req.sv tests/cases/four_state_reset_ready_held.sed)

# Power of the three workloads on the netlists, and SRAM enables while idle
PNR_ACTIVITY_HOOKS ?= tools/pnr_activity.tcl
CHECK_MACRO_LIBS := $(call macro_libs,fakeram_256x128 fakeram_256x64 fakeregfile_64x64 fakeregfile_128x64)
CHECK_SPEF = $(if $(filter final,$(CHECK_STAGE)),--top-spef $(CHECK_TOP)/bingata_cdec_slow.spef \
  --part-spef $(CHECK_PART)/final_slow.spef)
POWER_RATIO = SIM="$(SIM)" PNR="$(PNR)" python3 scripts/power_ratio.py \
  --top-netlist $(CHECK_TOP)/$(CHECK_NETLIST) --part-netlist $(CHECK_PART)/$(CHECK_NETLIST) $(CHECK_SPEF) \
  --sdc constraints/bingata_cdec/bingata_cdec.sdc --libs $(call asap7_cells,TT) $(CHECK_MACRO_LIBS) \
  --cell-models $(PLATFORM_DIR)/verilog/stdcell --hooks $(PNR_ACTIVITY_HOOKS)

power_ratio:
	@echo "== power ratios on the $(CHECK_STAGE) netlists"
	@$(POWER_RATIO) --out $(CHECKS)/power_ratio

# Reuses the dumps of the last power_ratio run
power_ratio-test:
	@echo "== power ratios with an SRAM enable high while idle, which must fail"
	@mkdir -p $(CHECKS)/power_ratio_test
	@test -s $(CHECKS)/power_ratio/idle_power.vcd || { echo "FAIL: run power_ratio first"; exit 1; }
	@awk -f tests/cases/power_ratio_idle_enable.awk $(CHECKS)/power_ratio/idle_power.vcd \
	  > $(CHECKS)/power_ratio_test/idle_power.vcd
	@$(call expect_failure,$(CHECKS)/power_ratio_test/check.log,^MISS idle_power: no enable of an idle SRAM,\
	  $(POWER_RATIO) --out $(CHECKS)/power_ratio_test --dumps $(CHECKS)/power_ratio/workload.vcd \
	  $(CHECKS)/power_ratio/one_partition.vcd $(CHECKS)/power_ratio_test/idle_power.vcd)

# Gating, thresholds, floorplan shape, channels and clock trees of both levels
CHECK_CLOCKS = $(if $(filter final,$(CHECK_STAGE)),--part-clock $(CHECK_PART)/reports/final_clock.rpt \
  --top-clock $(CHECK_TOP)/reports/final_clock.rpt)
DESIGN_TARGETS = python3 scripts/design_targets.py --lef $(CHECK_LEFS) \
  --part-def $(CHECK_PART)/$(CHECK_STAGE).def $(CHECK_CLOCKS)

design_targets:
	@echo "== design targets on the $(CHECK_STAGE) layouts"
	@$(DESIGN_TARGETS) --top-def $(CHECK_TOP)/$(CHECK_STAGE).def

design_targets-test:
	@echo "== design targets with a widened channel, which must fail"
	@mkdir -p $(CHECKS)/design_targets_test
	@awk -f tests/cases/design_targets_wide_channel.awk $(CHECK_TOP)/$(CHECK_STAGE).def \
	  > $(CHECKS)/design_targets_test/wide_channel.def
	@touch -r $(CHECK_TOP)/$(CHECK_STAGE).def $(CHECKS)/design_targets_test/wide_channel.def
	@$(call expect_failure,$(CHECKS)/design_targets_test/check.log,^MISS channels.*at most,\
	  $(DESIGN_TARGETS) --top-def $(CHECKS)/design_targets_test/wide_channel.def)

# Flat setup and hold with each partition copy as its routed netlist
FLAT_TIMING = PNR="$(PNR)" python3 scripts/flat_timing.py \
  --top-netlist $(CHECK_TOP)/final.v --part-netlist $(CHECK_PART)/final.v \
  --top-spef $(CHECK_TOP)/bingata_cdec_slow.spef $(CHECK_TOP)/bingata_cdec_fast.spef \
  --sdc constraints/bingata_cdec/bingata_cdec.sdc \
  --libs-slow $(call asap7_cells,SS) $(CHECK_MACRO_LIBS) --libs-fast $(call asap7_cells,FF) $(CHECK_MACRO_LIBS)

flat_timing:
	@echo "== flat timing of the routed levels"
	@$(FLAT_TIMING) --part-spef $(CHECK_PART)/final_slow.spef $(CHECK_PART)/final_fast.spef \
	  --out $(CHECKS)/flat_timing

flat_timing-test:
	@echo "== flat timing with the partition's capacitance unit wrong, which must fail"
	@mkdir -p $(CHECKS)/flat_timing_test
	@for corner in slow fast; do \
	  sed -f tests/cases/flat_timing_capacitance_unit.sed $(CHECK_PART)/final_$$corner.spef \
	    > $(CHECKS)/flat_timing_test/part_$$corner.spef || exit 1; \
	done
	@$(call expect_failure,$(CHECKS)/flat_timing_test/check.log,^MISS func at slow: register paths,\
	  $(FLAT_TIMING) --modes func --part-spef $(CHECKS)/flat_timing_test/part_slow.spef \
	  $(CHECKS)/flat_timing_test/part_fast.spef --out $(CHECKS)/flat_timing_test)

# DRC markers at the top that lie over the partitions' register files, which the
# sign-off command reads as empty cells there. It reads the top's and the
# partition's sign-off output, so it runs after both sign-off runs.
NESTED_MARKERS = python3 scripts/nested_markers.py --rule M4.W.3 \
  --top-def $(CHECK_TOP)/final.def --part-def $(CHECK_PART)/final.def --part-master cdec_part \
  --macros fakeregfile_64x64 fakeregfile_128x64 --lef $(CHECK_LEFS) \
  --part-report $(BUILD)/signoff/cdec_part/report.json --part-gds $(CHECK_PART)/final.gds

.PHONY: nested_markers nested_markers-test nested_markers-draws

nested_markers:
	@echo "== top DRC markers over the partitions' register files"
	@$(NESTED_MARKERS) --markers $(BUILD)/signoff/bingata_cdec/drc/violations.txt

# Two more draws of the DRC deck's windows on the same layout, each held to the same check
DRC_SEEDS := 2 3

nested_markers-draws:
	@for seed in $(DRC_SEEDS); do \
	  echo "== top DRC, draw $$seed of the deck's windows"; \
	  signoff run signoff/bingata_cdec.toml --only drc --seed $$seed --out $(BUILD)/drc_seed$$seed \
	    > $(BUILD)/drc_seed$$seed.log 2>&1 & \
	done; \
	status=0; for job in $$(jobs -p); do wait $$job || status=1; done; \
	for seed in $(DRC_SEEDS); do \
	  tail -4 $(BUILD)/drc_seed$$seed.log; \
	  test -s $(BUILD)/drc_seed$$seed/drc/violations.txt || \
	    { echo "FAIL: draw $$seed wrote no marker list"; exit 1; }; \
	  $(NESTED_MARKERS) --markers $(BUILD)/drc_seed$$seed/drc/violations.txt || exit 1; \
	done; \
	test $$status -eq 0 || { echo "FAIL: a DRC draw did not finish"; exit 1; }

nested_markers-test:
	@echo "== top DRC markers with one outside the partitions, which must fail"
	@mkdir -p $(CHECKS)/nested_markers_test
	@cat $(BUILD)/signoff/bingata_cdec/drc/violations.txt tests/cases/nested_markers_outside.txt \
	  > $(CHECKS)/nested_markers_test/violations.txt
	@$(call expect_failure,$(CHECKS)/nested_markers_test/check.log,^MISS .* markers lie over,\
	  $(NESTED_MARKERS) --markers $(CHECKS)/nested_markers_test/violations.txt)

# Cells added after synthesis by class, and hold buffers by path, for the run records
# RECORD_RUN is left unset here, since scripts/signoff.mk tests it to decide what it commits
ADDED_CELLS = python3 scripts/added_cells.py --lef $(CHECK_LEFS) --run $(or $(RECORD_RUN),current)

.PHONY: added-cells
added-cells:
	@echo "== cells added after synthesis, both levels"
	@mkdir -p $(CHECKS)
	@$(ADDED_CELLS) --top cdec_part --synth $(CHECK_PART)/synth.v --final $(CHECK_PART)/final.v \
	  > $(CHECKS)/added_cells_cdec_part.rst
	@$(ADDED_CELLS) --top bingata_cdec --synth $(CHECK_TOP)/synth.v --final $(CHECK_TOP)/final.v \
	  > $(CHECKS)/added_cells_bingata_cdec.rst
	@grep -A1 -E "hold buffers \(|^- cells added" $(CHECKS)/added_cells_*.rst
