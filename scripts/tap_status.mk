# BIST status crossing of the TAP, in a testbench of the TAP alone

TAP_STATUS := $(BUILD)/tap_status
TAP_STATUS_FILES := $(wildcard rtl/common/*.sv) rtl/top/cdec_jtag_tap.sv tb/cdec_tb_tap_driver.sv tb/tap_status_tb.sv

.PHONY: tap-status

tap-status:
	@echo "== TAP status crossing: fail bits settled before done, and running or done from each taken start"
	@mkdir -p $(TAP_STATUS)
	@$(SIM) $(TAP_STATUS_FILES) --top tap_status_tb 2>&1 | tee $(TAP_STATUS)/sim.log || \
	  { echo "FAIL: the simulator stopped with an error, see $(TAP_STATUS)/sim.log"; exit 1; }
	@grep -q '^TAP_STATUS PASS$$' $(TAP_STATUS)/sim.log || \
	  { echo "FAIL: the testbench did not pass to its end, see $(TAP_STATUS)/sim.log"; exit 1; }
	@echo "tap-status: passed"
