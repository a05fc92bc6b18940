// Root clock gates and wake logic

module cdec_clock_ctrl #(
  parameter int GATES = 15
) (
  input  logic             clk,
  input  logic             rst_n_sync,
  input  logic             test_mode,

  // Gates
  input  logic [GATES-1:0] request,
  output logic [GATES-1:0] clock_on,
  output logic [GATES-1:0] gated_clk,

  // Tiles held by each partition
  input  logic [3:0]       dispatched,
  input  logic [3:0]       part_done,
  output logic [3:0]       part_active,

  // Memory requests awaiting their beat
  input  logic             memory_sent,
  input  logic             memory_captured,
  output logic             memory_pending,

  // Tiles in the block
  input  logic             tile_taken,
  input  logic             tile_returned,
  output logic             idle
);

  // Enable flops next to the gates, forced open during reset
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      clock_on <= '1;
    end else begin
      clock_on <= request;
    end
  end

  for (genvar g = 0; g < GATES; g++) begin : g_gate
    cdec_clock_gate u_gate (
      .clk(clk),
      .enable(clock_on[g]),
      .test_enable(test_mode),
      .gated_clk(gated_clk[g])
    );
  end

  // Partition tile counts
  // A partition can hold a tile in every ring slot and a few more in its
  // contexts and tile buffer, so six bits leave room.
  logic [3:0][5:0] part_tiles;

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      part_tiles <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        part_tiles[p] <= part_tiles[p] + 6'(dispatched[p]) - 6'(part_done[p]);
      end
    end
  end

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      part_active[p] = part_tiles[p] != 6'd0;
    end
  end

  // Outstanding memory requests
  logic [7:0] memory_outstanding;

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      memory_outstanding <= 8'd0;
    end else begin
      memory_outstanding <= memory_outstanding + 8'(memory_sent) - 8'(memory_captured);
    end
  end

  assign memory_pending = memory_outstanding != 8'd0;

  // Tiles between the request and return ports
  logic [7:0] tiles;

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      tiles <= 8'd0;
    end else begin
      tiles <= tiles + 8'(tile_taken) - 8'(tile_returned);
    end
  end

  assign idle = tiles == 8'd0;

endmodule
