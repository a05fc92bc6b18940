# Base-layer digests of both levels for metal-only ECOs

# Layers that a metal-only ECO may change, with every datatype of each
BASE_ECO_LAYERS := V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7 V7 M8 V8 M9 V9
# Layers whose shapes in via cells are routing: a V1 via lands on M1
BASE_VIA_LANDING := M1

BASE_RUN ?= current
BASE_PART_GDS ?= $(BUILD)/cdec_part/final.gds
BASE_TOP_GDS ?= $(BUILD)/bingata_cdec/bingata_cdec.gds
BASE_COMMITTED ?= eco/base
BASE_OUT := $(BUILD)/checks/base_layers
BASE_TEST := $(BUILD)/checks/base_layers_test

BASE_LAYERS = python3 scripts/base_layers.py --eco-layers $(BASE_ECO_LAYERS) --via-landing $(BASE_VIA_LANDING) \
  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --layer-props $(PLATFORM_DIR)/KLayout/asap7.lyp
BASE_EDIT = python3 scripts/base_layers_edit.py --gds $(BASE_PART_GDS) --cell-gds $(CELL_GDS)

.PHONY: base-layers base-layers-compare base-layers-test

base-layers:
	@mkdir -p $(BASE_OUT)
	@echo "== base-layer digest, partition"
	@$(BASE_LAYERS) --gds $(BASE_PART_GDS) --run $(BASE_RUN) --out $(BASE_OUT)/cdec_part.txt
	@echo "== base-layer digest, top"
	@$(BASE_LAYERS) --gds $(BASE_TOP_GDS) --run $(BASE_RUN) --out $(BASE_OUT)/bingata_cdec.txt

# Compare a level's GDS with its committed digest
base_layers_compare = echo "== base layers of $(2) against $(BASE_COMMITTED)/$(1).txt" && \
	$(BASE_LAYERS) --gds $(2) --compare $(BASE_COMMITTED)/$(1).txt

.PHONY: base-layers-compare-part base-layers-compare-top

base-layers-compare: base-layers-compare-part base-layers-compare-top

base-layers-compare-part:
	@$(call base_layers_compare,cdec_part,$(BASE_PART_GDS))

base-layers-compare-top:
	@$(call base_layers_compare,bingata_cdec,$(BASE_TOP_GDS))

# Runs on the partition alone, which takes a minute where the top takes several
base-layers-test:
	@mkdir -p $(BASE_TEST)
	@echo "== base-layer digest of the unchanged partition"
	@$(BASE_LAYERS) --gds $(BASE_PART_GDS) --out $(BASE_TEST)/cdec_part.txt
	@echo "== partition rewritten in another order under other cell names, which must pass"
	@$(BASE_EDIT) --change reorder --out $(BASE_TEST)/reordered.gds
	@$(BASE_LAYERS) --gds $(BASE_TEST)/reordered.gds --compare $(BASE_TEST)/cdec_part.txt
	@echo "== partition with one more V1 via and its M1 pad, which must pass"
	@$(BASE_EDIT) --change via --out $(BASE_TEST)/via_added.gds
	@$(BASE_LAYERS) --gds $(BASE_TEST)/via_added.gds --compare $(BASE_TEST)/cdec_part.txt
	@echo "== partition with one inverter moved by a site, which must fail"
	@$(BASE_EDIT) --change move --out $(BASE_TEST)/moved.gds
	@$(call expect_failure,$(BASE_TEST)/moved.log,^MISS 7/0 Gate drawing: digest differs,\
	  $(BASE_LAYERS) --gds $(BASE_TEST)/moved.gds --compare $(BASE_TEST)/cdec_part.txt)
	@echo "== partition with one inverter swapped for the next drive, which must fail"
	@$(BASE_EDIT) --change swap --out $(BASE_TEST)/swapped.gds
	@$(call expect_failure,$(BASE_TEST)/swapped.log,^MISS 7/0 Gate drawing: digest differs,\
	  $(BASE_LAYERS) --gds $(BASE_TEST)/swapped.gds --compare $(BASE_TEST)/cdec_part.txt)
	@echo "== partition with a register file moved by a site, which must fail"
	@$(BASE_EDIT) --change move --cell fakeregfile_64x64 --out $(BASE_TEST)/macro_moved.gds
	@$(call expect_failure,$(BASE_TEST)/macro_moved.log,^MISS cells empty cells: digest differs,\
	  $(BASE_LAYERS) --gds $(BASE_TEST)/macro_moved.gds --compare $(BASE_TEST)/cdec_part.txt)
	@echo "== comparison with a missing digest file, which must fail"
	@$(call expect_failure,$(BASE_TEST)/missing.log,^FAIL: no digest file,\
	  $(BASE_LAYERS) --gds $(BASE_PART_GDS) --compare $(BASE_TEST)/missing.txt)
