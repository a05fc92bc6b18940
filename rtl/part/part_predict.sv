// Median predictor for fragment 0

module part_predict (
  input  logic         clk,
  input  logic         rst_n,

  // Residuals from extract
  input  logic         residual_valid,
  input  logic         residual_tile,
  input  logic [5:0]   residual_index,
  input  logic [1:0]   residual_count,
  input  logic         residual_raw,
  input  logic [7:0]   residual_map,
  input  logic [31:0]  residual_base,
  input  logic [95:0]  residual_delta,

  // Fragment 0 and the deltas to expand
  output logic         fragment_valid,
  output logic         fragment_tile,
  output logic [5:0]   fragment_index,
  output logic [1:0]   fragment_count,
  output logic         fragment_raw,
  output logic [7:0]   fragment_map,
  output logic [31:0]  fragment_base,
  output logic [95:0]  fragment_delta,

  output logic         busy
);

  // Pixel position in quad order
  logic [1:0] position;
  logic [1:0] quad_x;
  logic       left_edge;
  logic       top_edge;

  assign position = residual_index[1:0];
  assign quad_x = residual_index[3:2];
  assign left_edge = (quad_x == 2'd0) && !position[0];
  assign top_edge = (residual_index[5:4] == 2'd0) && !position[1];

  // Fragment-0 history
  logic [31:0] row_history [8];
  logic [31:0] corner;
  logic [31:0] quad_base0;
  logic [31:0] quad_base1;
  logic [31:0] quad_base3;
  logic [31:0] previous_base1;

  // Pick the neighbours
  logic [31:0] left;
  logic [31:0] top;
  logic [31:0] top_left;

  always_comb begin
    case (position)
      2'd0: begin
        left = quad_base1;
        top = row_history[{quad_x, 1'b0}];
        top_left = corner;
      end
      2'd1: begin
        left = 32'd0;
        top = row_history[{quad_x, 1'b1}];
        top_left = row_history[{quad_x, 1'b0}];
      end
      2'd2: begin
        left = quad_base3;
        top = quad_base0;
        top_left = previous_base1;
      end
      default: begin
        left = 32'd0;
        top = quad_base1;
        top_left = quad_base0;
      end
    endcase
  end

  // Bounds of the median and their sums with the residual, with the edge rules folded in.
  // The sums are formed beside the compare so that only a select follows it.
  logic [31:0] low_next;
  logic [31:0] high_next;
  logic [31:0] low_sum_next;
  logic [31:0] high_sum_next;

  always_comb begin
    for (int channel = 0; channel < 4; channel++) begin
      logic [7:0] top_value;
      logic [7:0] top_left_value;
      logic [7:0] residual;
      logic [7:0] top_sum;
      logic [7:0] top_left_sum;
      top_value = top[8*channel +: 8];
      top_left_value = top_left[8*channel +: 8];
      residual = residual_base[8*channel +: 8];
      top_sum = top_value + residual;
      top_left_sum = top_left_value + residual;
      if (residual_raw || (left_edge && top_edge)) begin
        low_next[8*channel +: 8] = 8'd0;
        high_next[8*channel +: 8] = 8'd0;
        low_sum_next[8*channel +: 8] = residual;
        high_sum_next[8*channel +: 8] = residual;
      end else if (top_edge) begin
        low_next[8*channel +: 8] = 8'd0;
        high_next[8*channel +: 8] = 8'd255;
        low_sum_next[8*channel +: 8] = residual;
        high_sum_next[8*channel +: 8] = residual - 8'd1;
      end else if (left_edge) begin
        low_next[8*channel +: 8] = top_value;
        high_next[8*channel +: 8] = top_value;
        low_sum_next[8*channel +: 8] = top_sum;
        high_sum_next[8*channel +: 8] = top_sum;
      end else if (top_value < top_left_value) begin
        low_next[8*channel +: 8] = top_value;
        high_next[8*channel +: 8] = top_left_value;
        low_sum_next[8*channel +: 8] = top_sum;
        high_sum_next[8*channel +: 8] = top_left_sum;
      end else begin
        low_next[8*channel +: 8] = top_left_value;
        high_next[8*channel +: 8] = top_value;
        low_sum_next[8*channel +: 8] = top_left_sum;
        high_sum_next[8*channel +: 8] = top_sum;
      end
    end
  end

  // Plan stage: bounds and their sums ahead of the loop. Where the bounds are equal the left
  // value is replaced by the bound, so that a history entry not yet written in this tile
  // cannot reach the result.
  logic         plan_valid;
  logic         plan_tile;
  logic [5:0]   plan_index;
  logic [1:0]   plan_count;
  logic         plan_raw;
  logic [7:0]   plan_map;
  logic [95:0]  plan_delta;
  logic         plan_loop;
  logic [31:0]  plan_left;
  logic [31:0]  plan_residual;
  logic [31:0]  plan_low;
  logic [31:0]  plan_high;
  logic [31:0]  plan_low_sum;
  logic [31:0]  plan_high_sum;
  logic [7:0]   plan_history_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      plan_valid <= 1'b0;
    end else begin
      plan_valid <= residual_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (residual_valid) begin
      plan_tile <= residual_tile;
      plan_index <= residual_index;
      plan_count <= residual_count;
      plan_raw <= residual_raw;
      plan_map <= residual_map;
      plan_delta <= residual_delta;
      plan_loop <= position[0] && !residual_raw && !left_edge;
      plan_history_write <= position[1] ? 8'(1) << {quad_x, position[0]} : 8'd0;
      plan_left <= (residual_raw || left_edge) ? low_next : left;
      plan_residual <= residual_base;
      plan_low <= low_next;
      plan_high <= high_next;
      plan_low_sum <= low_sum_next;
      plan_high_sum <= high_sum_next;
    end
  end

  // Left-neighbour loop: clamp the left value to the bounds and add
  logic [31:0] loop_left;
  logic [31:0] base_next;

  assign loop_left = plan_loop ? fragment_base : plan_left;

  always_comb begin
    for (int channel = 0; channel < 4; channel++) begin
      logic [7:0] value;
      value = loop_left[8*channel +: 8];
      if (value < plan_low[8*channel +: 8]) begin
        base_next[8*channel +: 8] = plan_low_sum[8*channel +: 8];
      end else if (value > plan_high[8*channel +: 8]) begin
        base_next[8*channel +: 8] = plan_high_sum[8*channel +: 8];
      end else begin
        base_next[8*channel +: 8] = value + plan_residual[8*channel +: 8];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fragment_valid <= 1'b0;
    end else begin
      fragment_valid <= plan_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (plan_valid) begin
      fragment_base <= base_next;
      fragment_tile <= plan_tile;
      fragment_index <= plan_index;
      fragment_count <= plan_count;
      fragment_raw <= plan_raw;
      fragment_map <= plan_map;
      fragment_delta <= plan_delta;
    end
  end

  // Update the history behind the loop
  logic [1:0] plan_position;
  logic [1:0] plan_quad_x;

  assign plan_position = plan_index[1:0];
  assign plan_quad_x = plan_index[3:2];

  always_ff @(posedge clk) begin
    if (plan_valid && plan_position == 2'd0) begin
      quad_base0 <= base_next;
      previous_base1 <= quad_base1;
    end
    if (plan_valid && plan_position == 2'd1) begin
      quad_base1 <= base_next;
      corner <= row_history[{plan_quad_x, 1'b1}];
    end
    if (plan_valid && plan_position == 2'd3) begin
      quad_base3 <= base_next;
    end
  end

  // Bottom rows of quads go to the row history
  for (genvar entry = 0; entry < 8; entry++) begin : g_history
    always_ff @(posedge clk) begin
      if (plan_valid && plan_history_write[entry]) begin
        row_history[entry] <= base_next;
      end
    end
  end

  assign busy = residual_valid | plan_valid | fragment_valid;

endmodule
