# Shared make rules of the layout flow

# Show a stage's headlines while its whole output goes to the log
progress = awk '/^(==|figure|check|scan|stamp|core|cells|clock|route|eco|patch|spares|view|saved|FLOW-FAIL|ERROR|Error)/ { print; fflush() }'

# Run a layout script of a level: $(call run_layout,LEVEL,SCRIPT,LOG[,VARIABLES])
run_layout = mkdir -p $(BUILD)/$(1)/logs && \
  FLOW_BUILD=$(BUILD)/$(1) FLOW_SDC=constraints/$(1)/$(1).sdc $(4) \
  $(PNR) flow/$(1)/$(2).tcl 2>&1 | tee $(BUILD)/$(1)/logs/$(3).log | $(progress)

# Pictures come from OpenROAD itself, which reads the DEF
IMAGE := QT_QPA_PLATFORM=offscreen openroad -threads $(THREADS) -no_splash -exit

# Merge a routed DEF with the cell layouts: $(call gds_merge,DEF,GDS,LEFS,EMPTY_PATTERN,LOG)
gds_merge = klayout -zz -r flow/lib/gds_merge.py -rd def_file=$(1) -rd out_file=$(2) \
  -rd tech_file=$(KLAYOUT_TECH) -rd lef_files="$(TECH_LEF) $(CELL_LEFS) $(3)" \
  -rd gds_files="$(CELL_GDS)" -rd allow_empty='$(4)' 2>&1 | tee $(5) | grep --line-buffered '^gds:'

# Rewrite a stamp when the contents of its inputs change: $(call stamp,INPUTS[,WORDS])
stamp = STAMP_WORDS="$(TOOL_VERSIONS) $(STAMP_WORDS)$(if $(2), $(2))" flow/lib/stamp.sh $@ $(1)

# Parasitics come from OpenRCX on the routed DEF, as at sign-off
EXTRACT := openroad -no_splash -exit
EXTRACT_VERSION = openroad $(shell openroad -version 2>&1 | head -1)
EXTRACT_SETUP := flow/lib/extract.tcl flow/lib/flow.tcl flow/lib/asap7.mk

# Extract a DEF of a level to one SPEF a corner: $(call run_extract,LEVEL,DEF,SPEF_STEM,LOG)
run_extract = mkdir -p $(BUILD)/$(1)/logs && \
  FLOW_BUILD=$(BUILD)/$(1) EXTRACT_DEF=$(BUILD)/$(1)/$(2) EXTRACT_STEM=$(BUILD)/$(1)/$(3) \
  EXTRACT_CORNERS="slow fast" $(EXTRACT) flow/lib/extract.tcl 2>&1 | tee $(BUILD)/$(1)/logs/$(4).log | $(progress)

FORCE:
