// Reset synchronizer

module cdec_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic sync_rst_n
);

  logic stage1;
  // The output is the synchronous reset of its domain and also clears the
  // flops that offer or accept a port transfer asynchronously
  /* verilator lint_off SYNCASYNCNET */
  logic stage2;
  /* verilator lint_on SYNCASYNCNET */

  // Assert at once, release after two edges
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  assign sync_rst_n = stage2;

endmodule
