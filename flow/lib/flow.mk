# Shared make rules of the layout flow

# Show a stage's headlines while its whole output goes to the log
progress = awk '/^(==|figure|check|scan|stamp|core|cells|FLOW-FAIL|ERROR|Error)/ { print; fflush() }'

# Run a layout script of a level: $(call run_layout,LEVEL,SCRIPT,LOG[,VARIABLES])
run_layout = mkdir -p $(BUILD)/$(1)/logs && \
  FLOW_BUILD=$(BUILD)/$(1) FLOW_SDC=constraints/$(1)/$(1).sdc $(4) \
  $(PNR) flow/$(1)/$(2).tcl 2>&1 | tee $(BUILD)/$(1)/logs/$(3).log | $(progress)

# Pictures come from OpenROAD itself, which reads the DEF
IMAGE := QT_QPA_PLATFORM=offscreen openroad -threads $(THREADS) -no_splash -exit

# Rewrite a stamp when the contents of its inputs change: $(call stamp,INPUTS)
stamp = STAMP_WORDS="$(TOOL_VERSIONS) $(STAMP_WORDS)" flow/lib/stamp.sh $@ $(1)

FORCE:
