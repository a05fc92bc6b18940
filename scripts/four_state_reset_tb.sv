// Four-state reset harness

module four_state_reset_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real CLK_NS = 1.111;
  localparam real CFG_NS = 5.0;
  localparam real TCK_NS = 20.0;
  localparam int REPORT_LIMIT = 20;

  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic tck = 1'b0;
  logic rst_n = 1'b1;
  logic cfg_rst_n = 1'b1;
  logic trst_n = 1'b1;

  logic         tile_req_ready;
  logic         tile_ret_valid;
  logic [511:0] tile_ret_data;
  logic [15:0]  tile_ret_tag;
  logic [3:0]   tile_ret_quad;
  logic         mem_req_valid;
  logic [31:0]  mem_req_addr;
  logic [7:0]   mem_req_id;
  logic         mem_ret_credit;
  logic         cfg_ack;
  logic [31:0]  cfg_rdata;
  logic         tdo;
  logic [16:0]  scan_out;

  always #(CLK_NS / 2) clk = ~clk;
  always #(CFG_NS / 2) cfg_clk = ~cfg_clk;
  always #(TCK_NS / 2) tck = ~tck;

  // Hold every valid and request low and leave the data unknown
  bingata_cdec dut (
    .clk(clk),
    .rst_n(rst_n),
    .tile_req_valid(1'b0),
    .tile_req_ready(tile_req_ready),
    .tile_req_data('x),
    .tile_ret_valid(tile_ret_valid),
    .tile_ret_ready(1'b1),
    .tile_ret_data(tile_ret_data),
    .tile_ret_tag(tile_ret_tag),
    .tile_ret_quad(tile_ret_quad),
    .mem_req_valid(mem_req_valid),
    .mem_req_ready(1'b1),
    .mem_req_addr(mem_req_addr),
    .mem_req_id(mem_req_id),
    .mem_ret_valid(1'b0),
    .mem_ret_data('x),
    .mem_ret_id('x),
    .mem_ret_credit(mem_ret_credit),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .cfg_req(1'b0),
    .cfg_ack(cfg_ack),
    .cfg_write(1'bx),
    .cfg_addr('x),
    .cfg_wdata('x),
    .cfg_rdata(cfg_rdata),
    .tck(tck),
    .tms(1'b1),
    .tdi(1'bx),
    .trst_n(trst_n),
    .tdo(tdo),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in('x),
    .scan_out(scan_out)
  );

  // Checks are armed once the domain's first reset has acted
  bit core_armed;
  bit cfg_armed;
  bit tap_armed;
  int core_checks;
  int cfg_checks;
  int tap_checks;
  int unknowns;
  realtime ready_at = -1;

  function automatic void report_unknown(string name, logic [3:0] value);
    unknowns++;
    if (unknowns <= REPORT_LIMIT) begin
      $display("four_state: %s is %b at %0.3f ns", name, value, $realtime);
    end
  endfunction

  // Core outputs and the partition boundary, between edges of clk
  always @(negedge clk) begin
    if (core_armed) begin
      core_checks++;
      if ($isunknown(tile_req_ready)) report_unknown("tile_req_ready", 4'(tile_req_ready));
      if ($isunknown(tile_ret_valid)) report_unknown("tile_ret_valid", 4'(tile_ret_valid));
      if ($isunknown(mem_req_valid)) report_unknown("mem_req_valid", 4'(mem_req_valid));
      if ($isunknown(mem_ret_credit)) report_unknown("mem_ret_credit", 4'(mem_ret_credit));
      if ($isunknown(dut.disp_valid)) report_unknown("disp_valid[3:0]", dut.disp_valid);
      if ($isunknown(dut.disp_credit)) report_unknown("disp_credit[3:0]", dut.disp_credit);
      if ($isunknown(dut.preq_valid)) report_unknown("preq_valid[3:0]", dut.preq_valid);
      if ($isunknown(dut.preq_credit)) report_unknown("preq_credit[3:0]", dut.preq_credit);
      if ($isunknown(dut.fill_valid)) report_unknown("fill_valid[3:0]", dut.fill_valid);
      if ($isunknown(dut.ret_valid)) report_unknown("ret_valid[3:0]", dut.ret_valid);
      if ($isunknown(dut.ret_credit)) report_unknown("ret_credit[3:0]", dut.ret_credit);
      if ($isunknown(dut.mbist_start)) report_unknown("mbist_start[3:0]", dut.mbist_start);
      if ($isunknown(dut.mbist_done)) report_unknown("mbist_done[3:0]", dut.mbist_done);
      if ($isunknown(dut.mbist_fail)) report_unknown("mbist_fail[3:0]", dut.mbist_fail);
      if (tile_req_ready === 1'b1 && ready_at < 0) ready_at = $realtime;
    end
  end

  always @(negedge cfg_clk) begin
    if (cfg_armed) begin
      cfg_checks++;
      if ($isunknown(cfg_ack)) report_unknown("cfg_ack", 4'(cfg_ack));
    end
  end

  // TDO changes on the falling edge, so sample it on the rising one
  always @(posedge tck) begin
    if (tap_armed) begin
      tap_checks++;
      if ($isunknown(tdo)) report_unknown("tdo", 4'(tdo));
    end
  end

  task automatic wait_clk(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic wait_cfg(int cycles);
    repeat (cycles) @(posedge cfg_clk);
  endtask

  task automatic wait_tck(int cycles);
    repeat (cycles) @(posedge tck);
  endtask

  initial begin
    $display("four_state: every register starts unknown");
    wait_clk(20);

    // Assert the three resets together, as at power-on
    $display("four_state: power-on reset at %0.3f ns", $realtime);
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    trst_n = 1'b0;
    fork
      begin
        wait_clk(8);
        core_armed = 1'b1;
      end
      begin
        wait_cfg(3);
        cfg_armed = 1'b1;
      end
      begin
        wait_tck(2);
        tap_armed = 1'b1;
      end
    join
    wait_tck(2);

    // Release them one at a time
    trst_n = 1'b1;
    wait_cfg(2);
    cfg_rst_n = 1'b1;
    wait_clk(8);
    rst_n = 1'b1;
    $display("four_state: resets released at %0.3f ns", $realtime);
    wait_clk(3000);

    // Apply each reset alone while the others run
    $display("four_state: rst_n alone at %0.3f ns", $realtime);
    rst_n = 1'b0;
    wait_clk(12);
    rst_n = 1'b1;
    wait_clk(3000);

    $display("four_state: cfg_rst_n alone at %0.3f ns", $realtime);
    cfg_rst_n = 1'b0;
    wait_cfg(4);
    cfg_rst_n = 1'b1;
    wait_cfg(40);

    $display("four_state: trst_n alone at %0.3f ns", $realtime);
    trst_n = 1'b0;
    wait_tck(2);
    trst_n = 1'b1;
    wait_tck(4);

    $display("FIGURE four_state_core_samples %0d", core_checks);
    $display("FIGURE four_state_cfg_samples %0d", cfg_checks);
    $display("FIGURE four_state_tap_samples %0d", tap_checks);
    $display("FIGURE four_state_ready_ns %0.3f", ready_at);
    $display("FIGURE four_state_unknown_samples %0d", unknowns);
    if (unknowns != 0 || ready_at < 0) begin
      if (ready_at < 0) $display("four_state: tile_req_ready never rose after the reset sequence");
      $error("four_state: control outputs were unknown after reset");
      $display("FOUR_STATE FAIL");
    end else begin
      $display("FOUR_STATE PASS");
    end
    $finish;
  end

endmodule
