// Sample expansion

module part_expand (
  input  logic          clk,
  input  logic          rst_n,

  // Fragment 0 and deltas from the predictor
  input  logic          fragment_valid,
  input  logic          fragment_tile,
  input  logic [5:0]    fragment_index,
  input  logic [1:0]    fragment_count,
  input  logic          fragment_raw,
  input  logic [7:0]    fragment_map,
  input  logic [31:0]   fragment_base,
  input  logic [95:0]   fragment_delta,

  // Pixel to the tile buffer
  output logic          pixel_valid,
  output logic          pixel_tile,
  output logic [5:0]    pixel_index,
  output logic [127:0]  pixel_data
);

  // Add the deltas to fragment 0
  logic [31:0] fragment [4];

  always_comb begin
    fragment[0] = fragment_base;
    for (int number = 1; number < 4; number++) begin
      for (int channel = 0; channel < 4; channel++) begin
        logic [7:0] delta;
        delta = fragment_delta[32*(number-1) + 8*channel +: 8];
        fragment[number][8*channel +: 8] = fragment_raw ? delta : fragment_base[8*channel +: 8] + delta;
      end
    end
  end

  // Select a fragment for each sample
  logic [127:0] samples;

  always_comb begin
    for (int sample = 0; sample < 4; sample++) begin
      logic [1:0] choice;
      case (fragment_count)
        2'd0: choice = 2'd0;
        2'd3: choice = 2'(sample);
        default: choice = fragment_map[2*sample +: 2];
      endcase
      samples[32*sample +: 32] = fragment[choice];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pixel_valid <= 1'b0;
    end else begin
      pixel_valid <= fragment_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (fragment_valid) begin
      pixel_tile <= fragment_tile;
      pixel_index <= fragment_index;
      pixel_data <= samples;
    end
  end

endmodule
