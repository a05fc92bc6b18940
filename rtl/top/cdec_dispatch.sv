// Tile dispatch to the partitions

module cdec_dispatch
  import cdec_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n_sync,
  input  logic             clock_on,
  input  logic [3:0]       part_enable,

  // Tiles from the metadata cache
  input  logic             tile_valid,
  input  logic             tile_raw,
  input  logic [31:0]      tile_address,
  input  logic [3:0]       tile_length,
  input  logic [15:0]      tile_width0,
  input  logic [15:0]      tile_width1,
  input  logic [15:0]      tile_tag,
  output logic             tile_ready,

  // Partition ports
  output logic [3:0]       disp_valid,
  output logic [3:0]       disp_raw,
  output logic [3:0][31:0] disp_addr,
  output logic [3:0][3:0]  disp_len,
  output logic [3:0][15:0] disp_width0,
  output logic [3:0][15:0] disp_width1,
  output logic [3:0][15:0] disp_tag,
  input  logic [3:0]       disp_credit,

  output logic [3:0]       dispatched,
  output logic             busy
);

  localparam int CREDIT_BITS = $clog2(DISP_CREDITS + 1);

  logic [3:0]                  credit_pulse;
  logic [3:0][CREDIT_BITS-1:0] credits;
  logic [1:0]                  last;
  logic [3:0]                  enabled;
  logic [3:0]                  eligible;
  logic                        chosen_any;
  logic [1:0]                  chosen;
  logic [1:0]                  candidate;
  logic [3:0]                  fire;

  // Eligible partitions, round robin after the last one used
  assign enabled = part_enable == 4'd0 ? 4'hF : part_enable;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      eligible[p] = enabled[p] && credits[p] != '0;
    end
  end

  always_comb begin
    chosen_any = 1'b0;
    chosen = 2'd0;
    for (int step = 4; step >= 1; step--) begin
      candidate = last + 2'(step);
      if (eligible[candidate]) begin
        chosen_any = 1'b1;
        chosen = candidate;
      end
    end
  end

  assign tile_ready = clock_on && chosen_any;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      fire[p] = tile_valid && tile_ready && chosen == 2'(p);
    end
  end

  assign dispatched = fire;

  // Credit counters
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      credit_pulse <= 4'd0;
      last <= 2'd3;
      for (int p = 0; p < 4; p++) begin
        credits[p] <= CREDIT_BITS'(DISP_CREDITS);
      end
    end else begin
      credit_pulse <= disp_credit;
      if (fire != 4'd0) begin
        last <= chosen;
      end
      for (int p = 0; p < 4; p++) begin
        credits[p] <= credits[p] + CREDIT_BITS'(credit_pulse[p]) - CREDIT_BITS'(fire[p]);
      end
    end
  end

  // Partition port registers
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      disp_valid <= 4'd0;
    end else begin
      disp_valid <= fire;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (fire[p]) begin
        disp_raw[p] <= tile_raw;
        disp_addr[p] <= tile_address;
        disp_len[p] <= tile_length;
        disp_width0[p] <= tile_width0;
        disp_width1[p] <= tile_width1;
        disp_tag[p] <= tile_tag;
      end
    end
  end

  always_comb begin
    busy = disp_valid != 4'd0 || credit_pulse != 4'd0;
    for (int p = 0; p < 4; p++) begin
      if (credits[p] != CREDIT_BITS'(DISP_CREDITS)) begin
        busy = 1'b1;
      end
    end
  end

endmodule
