// Partition clock gate and wake

module part_clock (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  // Pins that can arrive while the partition sleeps
  input  logic         disp_valid,
  input  logic         disp_raw,
  input  logic [31:0]  disp_addr,
  input  logic [3:0]   disp_len,
  input  logic [15:0]  disp_width0,
  input  logic [15:0]  disp_width1,
  input  logic [15:0]  disp_tag,
  input  logic         preq_credit,
  input  logic         ret_credit,
  input  logic         mbist_start,

  input  logic         busy,

  output logic         gated_clk,
  output logic         rst_n_sync,

  // Captured on the ungated clock
  output logic         dispatch_valid,
  output logic         dispatch_raw,
  output logic [31:0]  dispatch_address,
  output logic [3:0]   dispatch_length,
  output logic [15:0]  dispatch_width0,
  output logic [15:0]  dispatch_width1,
  output logic [15:0]  dispatch_tag,
  output logic         request_credit,
  output logic         return_credit,
  output logic         bist_start
);

  logic enable;

  cdec_reset_sync u_reset_sync (
    .clk(clk),
    .rst_n(rst_n),
    .sync_rst_n(rst_n_sync)
  );

  // Capture dispatches and credit pulses
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      dispatch_valid <= 1'b0;
      request_credit <= 1'b0;
      return_credit <= 1'b0;
      bist_start <= 1'b0;
    end else begin
      dispatch_valid <= disp_valid;
      request_credit <= preq_credit;
      return_credit <= ret_credit;
      bist_start <= mbist_start;
    end
  end

  always_ff @(posedge clk) begin
    if (disp_valid) begin
      dispatch_raw <= disp_raw;
      dispatch_address <= disp_addr;
      dispatch_length <= disp_len;
      dispatch_width0 <= disp_width0;
      dispatch_width1 <= disp_width1;
      dispatch_tag <= disp_tag;
    end
  end

  // Open the gate for the edge that takes a captured pin, and hold it open in reset.
  // The enable is taken from the pins, not the capture flops, so that a pulse in
  // the cycle after a wake is not overwritten before the gated logic sees it.
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      enable <= 1'b1;
    end else begin
      enable <= disp_valid || preq_credit || ret_credit || mbist_start || busy;
    end
  end

  cdec_clock_gate u_clock_gate (
    .clk(clk),
    .enable(enable),
    .test_enable(test_mode),
    .gated_clk(gated_clk)
  );

endmodule
