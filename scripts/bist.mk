# TAP and memory BIST on the final netlists

# One top SRAM and one partition register file, with the bit that the RTL bench sticks
NETLIST_BIST_FAULT ?= u_meta_cache.u_way1,u_part2.u_tile_buf.g_macro[1]

NETLIST_BIST = SIM_NETLIST="$(SIM_NETLIST)" python3 scripts/netlist_bist.py \
  --top-netlist $(CHECK_TOP)/final.v --part-netlist $(CHECK_PART)/final.v \
  --models $(wildcard rtl/macros/*.sv) --cell-models $(PLATFORM_DIR)/verilog/stdcell \
  --fault '$(NETLIST_BIST_FAULT)' --fault-bit 5

.PHONY: netlist_bist netlist_bist-test

netlist_bist:
	@echo "== TAP and memory BIST on the final netlists, clean and with stuck bits"
	@mkdir -p $(CHECKS)/netlist_bist
	@$(NETLIST_BIST) --out $(CHECKS)/netlist_bist | tee $(CHECKS)/netlist_bist/check.log

netlist_bist-test:
	@echo "== TAP and memory BIST with the tdo driver cut, which must fail"
	@$(call expect_failure,$(CHECKS)/netlist_bist_test/check.log,^MISS clean: idcode after trst reads,\
	  $(NETLIST_BIST) --runs clean --edit tests/cases/netlist_bist_tdo_cut.sed --out $(CHECKS)/netlist_bist_test)
