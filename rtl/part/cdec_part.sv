// Decoder partition

module cdec_part #(
  parameter int CONTEXTS = 3
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          test_mode,
  // Scan is stitched by the flow
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic          scan_en,
  input  logic [3:0]    scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]    scan_out,

  // Dispatch
  input  logic          disp_valid,
  input  logic          disp_raw,
  input  logic [31:0]   disp_addr,
  input  logic [3:0]    disp_len,
  input  logic [15:0]   disp_width0,
  input  logic [15:0]   disp_width1,
  input  logic [15:0]   disp_tag,
  output logic          disp_credit,

  // Sector requests
  output logic          preq_valid,
  output logic [31:0]   preq_addr,
  output logic [4:0]    preq_slot,
  input  logic          preq_credit,

  // Fill
  input  logic          fill_valid,
  input  logic [4:0]    fill_slot,
  input  logic          fill_half,
  input  logic [255:0]  fill_data,

  // Pixel return
  output logic          ret_valid,
  output logic [127:0]  ret_data,
  output logic [15:0]   ret_tag,
  output logic [3:0]    ret_quad,
  output logic [1:0]    ret_pixel,
  input  logic          ret_credit,

  // Memory BIST
  input  logic          mbist_start,
  output logic          mbist_done,
  output logic          mbist_fail
);

  logic gated_clk;
  logic rst_n_sync;
  logic busy;

  assign scan_out = 4'b0000;

  // Clock gate, reset and always-on capture
  logic        dispatch_valid;
  logic        dispatch_raw;
  logic [31:0] dispatch_address;
  logic [3:0]  dispatch_length;
  logic [15:0] dispatch_width0;
  logic [15:0] dispatch_width1;
  logic [15:0] dispatch_tag;
  logic        request_credit;
  logic        return_credit;
  logic        bist_start;

  part_clock u_clock (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .disp_valid(disp_valid),
    .disp_raw(disp_raw),
    .disp_addr(disp_addr),
    .disp_len(disp_len),
    .disp_width0(disp_width0),
    .disp_width1(disp_width1),
    .disp_tag(disp_tag),
    .preq_credit(preq_credit),
    .ret_credit(ret_credit),
    .mbist_start(mbist_start),
    .busy(busy),
    .gated_clk(gated_clk),
    .rst_n_sync(rst_n_sync),
    .dispatch_valid(dispatch_valid),
    .dispatch_raw(dispatch_raw),
    .dispatch_address(dispatch_address),
    .dispatch_length(dispatch_length),
    .dispatch_width0(dispatch_width0),
    .dispatch_width1(dispatch_width1),
    .dispatch_tag(dispatch_tag),
    .request_credit(request_credit),
    .return_credit(return_credit),
    .bist_start(bist_start)
  );

  // Fill input register
  logic         fill_valid_q;
  logic [4:0]   fill_slot_q;
  logic         fill_half_q;
  logic [255:0] fill_data_q;

  always_ff @(posedge gated_clk) begin
    if (!rst_n_sync) begin
      fill_valid_q <= 1'b0;
    end else begin
      fill_valid_q <= fill_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (fill_valid) begin
      fill_slot_q <= fill_slot;
      fill_half_q <= fill_half;
      fill_data_q <= fill_data;
    end
  end

  // Descriptors and sector fetch
  logic        dispatch_release;
  logic        request_valid;
  logic [31:0] request_address;
  logic [4:0]  request_slot;
  logic [31:0] sector_valid;
  logic [5:0]  allocate_pointer;
  logic        descriptor_ready;
  logic        descriptor_raw;
  logic [3:0]  descriptor_length;
  logic [15:0] descriptor_width0;
  logic [15:0] descriptor_width1;
  logic [15:0] descriptor_tag;
  logic [5:0]  descriptor_base;
  logic        descriptor_take;
  logic [5:0]  done_pointer;
  logic        fetch_busy;

  part_fetch u_fetch (
    .clk(gated_clk),
    .rst_n(rst_n_sync),
    .dispatch_valid(dispatch_valid),
    .dispatch_raw(dispatch_raw),
    .dispatch_address(dispatch_address),
    .dispatch_length(dispatch_length),
    .dispatch_width0(dispatch_width0),
    .dispatch_width1(dispatch_width1),
    .dispatch_tag(dispatch_tag),
    .dispatch_release(dispatch_release),
    .request_valid(request_valid),
    .request_address(request_address),
    .request_slot(request_slot),
    .request_credit(request_credit),
    .fill_valid(fill_valid_q),
    .fill_slot(fill_slot_q),
    .fill_half(fill_half_q),
    .sector_valid(sector_valid),
    .allocate_pointer(allocate_pointer),
    .descriptor_ready(descriptor_ready),
    .descriptor_raw(descriptor_raw),
    .descriptor_length(descriptor_length),
    .descriptor_width0(descriptor_width0),
    .descriptor_width1(descriptor_width1),
    .descriptor_tag(descriptor_tag),
    .descriptor_base(descriptor_base),
    .descriptor_take(descriptor_take),
    .done_pointer(done_pointer),
    .busy(fetch_busy)
  );

  // Request and credit output registers
  logic preq_valid_q;
  logic disp_credit_q;

  always_ff @(posedge gated_clk) begin
    if (!rst_n_sync) begin
      preq_valid_q <= 1'b0;
      disp_credit_q <= 1'b0;
    end else begin
      preq_valid_q <= request_valid;
      disp_credit_q <= dispatch_release;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (request_valid) begin
      preq_addr <= request_address;
      preq_slot <= request_slot;
    end
  end

  assign preq_valid = preq_valid_q;
  assign disp_credit = disp_credit_q;

  // Memory BIST
  logic         bist_mode;
  logic         line_write;
  logic         line_read;
  logic         tile_write;
  logic         tile_read;
  logic [6:0]   bist_address;
  logic         bist_data;
  logic [255:0] line_data;
  logic [127:0] tile_data;
  logic         mbist_busy;

  part_mbist u_mbist (
    .clk(gated_clk),
    .rst_n(rst_n_sync),
    .start(bist_start),
    .bist_mode(bist_mode),
    .line_write(line_write),
    .line_read(line_read),
    .tile_write(tile_write),
    .tile_read(tile_read),
    .bist_address(bist_address),
    .bist_data(bist_data),
    .line_data(line_data),
    .tile_data(tile_data),
    .done(mbist_done),
    .fail(mbist_fail),
    .busy(mbist_busy)
  );

  // Compressed-line buffer
  logic       window_read;
  logic [5:0] window_address;
  logic       row_request;
  logic [5:0] row_address;
  logic       row_grant;

  part_line_buf u_line_buf (
    .clk(gated_clk),
    .rst_n(rst_n_sync),
    .write_enable(fill_valid_q),
    .write_address({fill_slot_q, fill_half_q}),
    .write_data(fill_data_q),
    .window_read(window_read),
    .window_address(window_address),
    .row_request(row_request),
    .row_address(row_address),
    .row_grant(row_grant),
    .read_data(line_data),
    .bist_mode(bist_mode),
    .bist_write(line_write),
    .bist_read(line_read),
    .bist_address(bist_address[5:0]),
    .bist_data(bist_data)
  );

  // Decode contexts
  logic         decode_ready;
  logic         decode_raw;
  logic [3:0]   decode_length;
  logic [5:0]   decode_base;
  logic [15:0]  decode_tag;
  logic [15:0]  decode_width0;
  logic [15:0]  decode_width1;
  logic [31:0]  decode_field_width;
  logic [1:0]   decode_count;
  logic [255:0] decode_first_row;
  logic         pixel_issue;
  logic         tile_start;
  logic         tile_end;
  logic         tile_id;
  logic         ctx_busy;

  part_ctx #(
    .CONTEXTS(CONTEXTS)
  ) u_ctx (
    .clk(gated_clk),
    .rst_n(rst_n_sync),
    .descriptor_ready(descriptor_ready),
    .descriptor_raw(descriptor_raw),
    .descriptor_length(descriptor_length),
    .descriptor_width0(descriptor_width0),
    .descriptor_width1(descriptor_width1),
    .descriptor_tag(descriptor_tag),
    .descriptor_base(descriptor_base),
    .descriptor_take(descriptor_take),
    .sector_valid(sector_valid),
    .row_request(row_request),
    .row_address(row_address),
    .row_grant(row_grant),
    .row_data(line_data),
    .decode_ready(decode_ready),
    .decode_raw(decode_raw),
    .decode_length(decode_length),
    .decode_base(decode_base),
    .decode_tag(decode_tag),
    .decode_width0(decode_width0),
    .decode_width1(decode_width1),
    .decode_field_width(decode_field_width),
    .decode_count(decode_count),
    .decode_first_row(decode_first_row),
    .pixel_issue(pixel_issue),
    .tile_end(tile_end),
    .busy(ctx_busy)
  );

  // Field offsets and pixel issue
  logic [1:0] slot_free;
  logic       pixel_valid;
  logic       pixel_first;
  logic       pixel_advance;
  logic       pixel_zero_row;
  logic       pixel_tile;
  logic [5:0] pixel_index;
  logic [1:0] pixel_count;
  logic       pixel_raw;
  logic [7:0] pixel_offset;
  logic       parse_busy;

  part_parse u_parse (
    .clk(gated_clk),
    .rst_n(rst_n_sync),
    .decode_ready(decode_ready),
    .decode_raw(decode_raw),
    .decode_length(decode_length),
    .decode_base(decode_base),
    .decode_field_width(decode_field_width),
    .decode_count(decode_count),
    .sector_valid(sector_valid),
    .allocate_pointer(allocate_pointer),
    .slot_free(slot_free),
    .tile_start(tile_start),
    .tile_end(tile_end),
    .tile_id(tile_id),
    .pixel_issue(pixel_issue),
    .window_read(window_read),
    .window_address(window_address),
    .done_pointer(done_pointer),
    .pixel_valid(pixel_valid),
    .pixel_first(pixel_first),
    .pixel_advance(pixel_advance),
    .pixel_zero_row(pixel_zero_row),
    .pixel_tile(pixel_tile),
    .pixel_index(pixel_index),
    .pixel_count(pixel_count),
    .pixel_raw(pixel_raw),
    .pixel_offset(pixel_offset),
    .busy(parse_busy)
  );

  // Window, shifter and unpack
  logic        residual_valid;
  logic        residual_tile;
  logic [5:0]  residual_index;
  logic [1:0]  residual_count;
  logic        residual_raw;
  logic [7:0]  residual_map;
  logic [31:0] residual_base;
  logic [95:0] residual_delta;
  logic        extract_busy;

  part_extract u_extract (
    .clk(gated_clk),
    .rst_n(rst_n_sync),
    .pixel_valid(pixel_valid),
    .pixel_first(pixel_first),
    .pixel_advance(pixel_advance),
    .pixel_zero_row(pixel_zero_row),
    .pixel_tile(pixel_tile),
    .pixel_index(pixel_index),
    .pixel_count(pixel_count),
    .pixel_raw(pixel_raw),
    .pixel_offset(pixel_offset),
    .row_data(line_data),
    .first_row(decode_first_row),
    .tile_start(tile_start),
    .tile_start_id(tile_id),
    .tile_width0(decode_width0),
    .tile_width1(decode_width1),
    .residual_valid(residual_valid),
    .residual_tile(residual_tile),
    .residual_index(residual_index),
    .residual_count(residual_count),
    .residual_raw(residual_raw),
    .residual_map(residual_map),
    .residual_base(residual_base),
    .residual_delta(residual_delta),
    .busy(extract_busy)
  );

  // Prediction
  logic        fragment_valid;
  logic        fragment_tile;
  logic [5:0]  fragment_index;
  logic [1:0]  fragment_count;
  logic        fragment_raw;
  logic [7:0]  fragment_map;
  logic [31:0] fragment_base;
  logic [95:0] fragment_delta;
  logic        predict_busy;

  part_predict u_predict (
    .clk(gated_clk),
    .rst_n(rst_n_sync),
    .residual_valid(residual_valid),
    .residual_tile(residual_tile),
    .residual_index(residual_index),
    .residual_count(residual_count),
    .residual_raw(residual_raw),
    .residual_map(residual_map),
    .residual_base(residual_base),
    .residual_delta(residual_delta),
    .fragment_valid(fragment_valid),
    .fragment_tile(fragment_tile),
    .fragment_index(fragment_index),
    .fragment_count(fragment_count),
    .fragment_raw(fragment_raw),
    .fragment_map(fragment_map),
    .fragment_base(fragment_base),
    .fragment_delta(fragment_delta),
    .busy(predict_busy)
  );

  // Sample expansion
  logic         write_valid;
  logic         write_tile;
  logic [5:0]   write_index;
  logic [127:0] write_data;

  part_expand u_expand (
    .clk(gated_clk),
    .rst_n(rst_n_sync),
    .fragment_valid(fragment_valid),
    .fragment_tile(fragment_tile),
    .fragment_index(fragment_index),
    .fragment_count(fragment_count),
    .fragment_raw(fragment_raw),
    .fragment_map(fragment_map),
    .fragment_base(fragment_base),
    .fragment_delta(fragment_delta),
    .pixel_valid(write_valid),
    .pixel_tile(write_tile),
    .pixel_index(write_index),
    .pixel_data(write_data)
  );

  // Reconstructed-tile buffer
  logic         send;
  logic [127:0] send_data;
  logic [15:0]  send_tag;
  logic [5:0]   send_index;
  logic [127:0] read_data;
  logic         tile_buf_busy;

  part_tile_buf u_tile_buf (
    .clk(gated_clk),
    .rst_n(rst_n_sync),
    .tile_start(tile_start),
    .tile_start_id(tile_id),
    .tile_start_tag(decode_tag),
    .slot_free(slot_free),
    .write_valid(write_valid),
    .write_tile(write_tile),
    .write_index(write_index),
    .write_data(write_data),
    .return_credit(return_credit),
    .send(send),
    .send_data(send_data),
    .send_tag(send_tag),
    .send_index(send_index),
    .read_data(read_data),
    .bist_mode(bist_mode),
    .bist_write(tile_write),
    .bist_read(tile_read),
    .bist_address(bist_address),
    .bist_data(bist_data),
    .busy(tile_buf_busy)
  );

  assign tile_data = read_data;

  // Return output register
  logic ret_valid_q;

  always_ff @(posedge gated_clk) begin
    if (!rst_n_sync) begin
      ret_valid_q <= 1'b0;
    end else begin
      ret_valid_q <= send;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (send) begin
      ret_data <= send_data;
      ret_tag <= send_tag;
      ret_quad <= send_index[5:2];
      ret_pixel <= send_index[1:0];
    end
  end

  assign ret_valid = ret_valid_q;

  // Keep the clock running while any work or pulse is in flight
  assign busy = fetch_busy | ctx_busy | parse_busy | extract_busy | predict_busy | write_valid |
                tile_buf_busy | mbist_busy | fill_valid_q | preq_valid_q | disp_credit_q | ret_valid_q;

endmodule
