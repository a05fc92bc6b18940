// Field extraction and unpack

module part_extract (
  input  logic          clk,
  input  logic          rst_n,

  // Pixel from the parse stage
  input  logic          pixel_valid,
  input  logic          pixel_first,
  input  logic          pixel_advance,
  input  logic          pixel_zero_row,
  input  logic          pixel_tile,
  input  logic [5:0]    pixel_index,
  input  logic [1:0]    pixel_count,
  input  logic          pixel_raw,
  input  logic [7:0]    pixel_offset,

  // Rows for the window
  input  logic [255:0]  row_data,
  input  logic [255:0]  first_row,

  // Tile widths, written at tile start
  input  logic          tile_start,
  input  logic          tile_start_id,
  input  logic [15:0]   tile_width0,
  input  logic [15:0]   tile_width1,

  // Residuals to the predictor
  output logic          residual_valid,
  output logic          residual_tile,
  output logic [5:0]    residual_index,
  output logic [1:0]    residual_count,
  output logic          residual_raw,
  output logic [7:0]    residual_map,
  output logic [31:0]   residual_base,
  output logic [95:0]   residual_delta,

  output logic          busy
);

  localparam int COARSE_SLICES = 5;
  localparam int FINE_SLICES = 8;

  // Window of two rows. It always starts at the row that holds the field's first bit,
  // so the offset within it stays below 256 and the field ends below bit 384.
  logic [255:0] window_low;
  logic [255:0] window_high;
  logic [511:0] window;
  logic [2:0]   coarse_select [COARSE_SLICES];
  logic         select_valid;
  logic         select_tile;
  logic [5:0]   select_index;
  logic [1:0]   select_count;
  logic         select_raw;
  logic [4:0]   select_fine;

  always_ff @(posedge clk) begin
    if (pixel_valid && pixel_first) begin
      window_low <= first_row;
      window_high <= row_data;
    end else if (pixel_valid && pixel_advance) begin
      window_low <= window_high;
      window_high <= pixel_zero_row ? '0 : row_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= pixel_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (pixel_valid) begin
      select_tile <= pixel_tile;
      select_index <= pixel_index;
      select_count <= pixel_count;
      select_raw <= pixel_raw;
      select_fine <= pixel_offset[4:0];
      for (int slice = 0; slice < COARSE_SLICES; slice++) begin
        coarse_select[slice] <= pixel_offset[7:5];
      end
    end
  end

  assign window = {window_high, window_low};

  // Tile constants, one bank per tile-buffer slot
  logic [3:0] width0 [2][4];
  logic [3:0] width1 [2][4];
  logic [4:0] channel0 [2][1:3];
  logic [4:0] channel1 [2][1:3];
  logic [6:0] fragment_start [2][1:3];
  logic [6:0] sum0;
  logic [6:0] sum1;

  assign sum0 = 7'(tile_width0[3:0]) + 7'(tile_width0[7:4]) + 7'(tile_width0[11:8]) + 7'(tile_width0[15:12]);
  assign sum1 = 7'(tile_width1[3:0]) + 7'(tile_width1[7:4]) + 7'(tile_width1[11:8]) + 7'(tile_width1[15:12]);

  always_ff @(posedge clk) begin
    if (tile_start) begin
      for (int channel = 0; channel < 4; channel++) begin
        width0[tile_start_id][channel] <= tile_width0[4*channel +: 4];
        width1[tile_start_id][channel] <= tile_width1[4*channel +: 4];
      end
      channel0[tile_start_id][1] <= 5'(tile_width0[3:0]);
      channel0[tile_start_id][2] <= 5'(tile_width0[3:0]) + 5'(tile_width0[7:4]);
      channel0[tile_start_id][3] <= 5'(tile_width0[3:0]) + 5'(tile_width0[7:4]) + 5'(tile_width0[11:8]);
      channel1[tile_start_id][1] <= 5'(tile_width1[3:0]);
      channel1[tile_start_id][2] <= 5'(tile_width1[3:0]) + 5'(tile_width1[7:4]);
      channel1[tile_start_id][3] <= 5'(tile_width1[3:0]) + 5'(tile_width1[7:4]) + 5'(tile_width1[11:8]);
      fragment_start[tile_start_id][1] <= sum0;
      fragment_start[tile_start_id][2] <= sum0 + sum1;
      fragment_start[tile_start_id][3] <= sum0 + sum1 + sum1;
    end
  end

  // Coarse stage, steps of 32 bits
  logic [159:0] coarse_next;
  logic [159:0] coarse_bits;
  logic         coarse_valid;
  logic         coarse_tile;
  logic [5:0]   coarse_index;
  logic [1:0]   coarse_count;
  logic         coarse_raw;
  logic [4:0]   fine_select [FINE_SLICES];

  for (genvar slice = 0; slice < COARSE_SLICES; slice++) begin : g_coarse
    assign coarse_next[slice*32 +: 32] = 32'((window >> (slice * 32)) >> {coarse_select[slice], 5'b00000});
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      coarse_valid <= 1'b0;
    end else begin
      coarse_valid <= select_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (select_valid) begin
      coarse_bits <= coarse_next;
      coarse_tile <= select_tile;
      coarse_index <= select_index;
      coarse_count <= select_count;
      coarse_raw <= select_raw;
      for (int slice = 0; slice < FINE_SLICES; slice++) begin
        fine_select[slice] <= select_fine;
      end
    end
  end

  // Fine stage, single bits
  logic [127:0] field_next;
  logic [127:0] field_bits;
  logic         field_valid;
  logic         field_tile;
  logic [5:0]   field_index;
  logic [1:0]   field_count;
  logic         field_raw;
  logic [6:0]   field_start [1:3][2];

  for (genvar slice = 0; slice < FINE_SLICES; slice++) begin : g_fine
    assign field_next[slice*16 +: 16] = 16'((coarse_bits >> (slice * 16)) >> fine_select[slice]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      field_valid <= 1'b0;
    end else begin
      field_valid <= coarse_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (coarse_valid) begin
      field_bits <= field_next;
      field_tile <= coarse_tile;
      field_index <= coarse_index;
      field_count <= coarse_count;
      field_raw <= coarse_raw;
      for (int fragment = 1; fragment < 4; fragment++) begin
        for (int half = 0; half < 2; half++) begin
          field_start[fragment][half] <= fragment_start[coarse_tile][fragment];
        end
      end
    end
  end

  // Split the field into fragments
  logic         has_map;
  logic [127:0] body;
  logic [31:0]  fragment_next [4];
  logic [31:0]  fragment_bits [4];
  logic [7:0]   fragment_map;
  logic         fragment_valid;
  logic         fragment_tile;
  logic [5:0]   fragment_index;
  logic [1:0]   fragment_count;
  logic         fragment_raw;
  logic [4:0]   fragment_offset0 [1:3];
  logic [4:0]   fragment_offset1 [1:3];
  logic [3:0]   fragment_width0 [4];
  logic [3:0]   fragment_width1 [4];

  assign has_map = (field_count == 2'd1) || (field_count == 2'd2);
  assign body = has_map ? {8'd0, field_bits[127:8]} : field_bits;

  assign fragment_next[0] = body[31:0];

  // Fragments the pixel lacks get zero deltas
  for (genvar fragment = 1; fragment < 4; fragment++) begin : g_fragment
    for (genvar half = 0; half < 2; half++) begin : g_half
      assign fragment_next[fragment][16*half +: 16] = (field_count >= 2'(fragment)) ?
          16'((body >> (16 * half)) >> field_start[fragment][half]) : 16'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fragment_valid <= 1'b0;
    end else begin
      fragment_valid <= field_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (field_valid) begin
      fragment_bits <= fragment_next;
      fragment_map <= field_bits[7:0];
      fragment_tile <= field_tile;
      fragment_index <= field_index;
      fragment_count <= field_count;
      fragment_raw <= field_raw;
      fragment_offset0 <= channel0[field_tile];
      fragment_offset1 <= channel1[field_tile];
      fragment_width0 <= width0[field_tile];
      fragment_width1 <= width1[field_tile];
    end
  end

  // Split fragments into channels
  function automatic logic [7:0] extend(input logic [7:0] bits, input logic [3:0] width);
    logic [7:0] value;
    logic       sign;
    sign = (width == 4'd0) ? 1'b0 : bits[3'(width - 4'd1)];
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      value[bit_index] = (4'(bit_index) < width) ? bits[bit_index] : sign;
    end
    return value;
  endfunction

  logic [31:0] base_next;
  logic [95:0] delta_next;

  for (genvar channel = 0; channel < 4; channel++) begin : g_channel
    logic [7:0] base_bits;
    logic [7:0] delta_bits [1:3];

    if (channel == 0) begin : g_first
      assign base_bits = fragment_bits[0][7:0];
      for (genvar fragment = 1; fragment < 4; fragment++) begin : g_delta
        assign delta_bits[fragment] = fragment_bits[fragment][7:0];
      end
    end else begin : g_other
      assign base_bits = 8'(fragment_bits[0] >> fragment_offset0[channel]);
      for (genvar fragment = 1; fragment < 4; fragment++) begin : g_delta
        assign delta_bits[fragment] = 8'(fragment_bits[fragment] >> fragment_offset1[channel]);
      end
    end

    assign base_next[8*channel +: 8] = extend(base_bits, fragment_width0[channel]);
    for (genvar fragment = 1; fragment < 4; fragment++) begin : g_extend
      assign delta_next[32*(fragment-1) + 8*channel +: 8] = extend(delta_bits[fragment], fragment_width1[channel]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      residual_valid <= 1'b0;
    end else begin
      residual_valid <= fragment_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (fragment_valid) begin
      residual_base <= base_next;
      residual_delta <= delta_next;
      residual_map <= fragment_map;
      residual_tile <= fragment_tile;
      residual_index <= fragment_index;
      residual_count <= fragment_count;
      residual_raw <= fragment_raw;
    end
  end

  assign busy = select_valid | coarse_valid | field_valid | fragment_valid;

endmodule
