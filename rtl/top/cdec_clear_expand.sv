// Fast-clear expansion

module cdec_clear_expand (
  input  logic             clk,
  input  logic             rst_n_sync,
  input  logic             clock_on,
  input  logic [15:0][31:0] clear_color,

  // Clear tiles from the metadata cache
  input  logic             tile_valid,
  input  logic [3:0]       tile_clear_index,
  input  logic [15:0]      tile_tag,
  output logic             tile_ready,

  // Quad beats
  output logic             beat_valid,
  output logic [31:0]      beat_color,
  output logic [15:0]      beat_tag,
  output logic [3:0]       beat_quad,
  input  logic             beat_grant,

  output logic             busy
);

  logic        waiting;
  logic [31:0] waiting_color;
  logic [15:0] waiting_tag;
  logic        accept;
  logic        finish;

  assign tile_ready = clock_on && !waiting;
  assign accept = tile_valid && tile_ready;
  assign finish = beat_grant && beat_quad == 4'd15;

  // Next tile, with its color captured once
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      waiting <= 1'b0;
    end else if (accept) begin
      waiting <= 1'b1;
    end else if (!beat_valid || finish) begin
      waiting <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      waiting_color <= clear_color[tile_clear_index];
      waiting_tag <= tile_tag;
    end
  end

  // Current tile
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      beat_valid <= 1'b0;
      beat_quad <= 4'd0;
    end else if (!beat_valid || finish) begin
      beat_valid <= waiting;
      beat_quad <= 4'd0;
    end else if (beat_grant) begin
      beat_quad <= beat_quad + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!beat_valid || finish) begin
      beat_color <= waiting_color;
      beat_tag <= waiting_tag;
    end
  end

  assign busy = waiting || beat_valid;

endmodule
