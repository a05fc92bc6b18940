// Decode contexts

module part_ctx #(
  parameter int CONTEXTS = 2
) (
  input  logic          clk,
  input  logic          rst_n,

  // Descriptor from fetch
  input  logic          descriptor_ready,
  input  logic          descriptor_raw,
  input  logic [3:0]    descriptor_length,
  input  logic [15:0]   descriptor_width0,
  input  logic [15:0]   descriptor_width1,
  input  logic [15:0]   descriptor_tag,
  input  logic [5:0]    descriptor_base,
  output logic          descriptor_take,

  input  logic [31:0]   sector_valid,

  // Row-0 reads
  output logic          row_request,
  output logic [5:0]    row_address,
  input  logic          row_grant,
  input  logic [255:0]  row_data,

  // Decoding context
  output logic          decode_ready,
  output logic          decode_raw,
  output logic [3:0]    decode_length,
  output logic [5:0]    decode_base,
  output logic [15:0]   decode_tag,
  output logic [15:0]   decode_width0,
  output logic [15:0]   decode_width1,
  output logic [31:0]   decode_field_width,
  output logic [1:0]    decode_count,
  output logic [255:0]  decode_first_row,
  input  logic          pixel_issue,
  input  logic          tile_end,

  output logic          busy
);

  localparam int POINTER_BITS = (CONTEXTS > 1) ? $clog2(CONTEXTS) : 1;

  typedef enum logic [1:0] {
    EMPTY,
    LOADED,
    READING,
    READY
  } context_state_t;

  function automatic logic [POINTER_BITS-1:0] next_context(input logic [POINTER_BITS-1:0] pointer);
    return (pointer == POINTER_BITS'(CONTEXTS - 1)) ? '0 : pointer + 1'b1;
  endfunction

  // Clamp widths to 8, force 8 for raw tiles
  function automatic logic [15:0] clamp_widths(input logic [15:0] widths, input logic raw);
    logic [15:0] clamped;
    for (int channel = 0; channel < 4; channel++) begin
      logic [3:0] width;
      width = widths[4*channel +: 4];
      clamped[4*channel +: 4] = (raw || width > 4'd8) ? 4'd8 : width;
    end
    return clamped;
  endfunction

  context_state_t     state [CONTEXTS];
  logic               raw [CONTEXTS];
  logic [3:0]         length [CONTEXTS];
  logic [5:0]         base [CONTEXTS];
  logic [15:0]        tag [CONTEXTS];
  logic [15:0]        width0 [CONTEXTS];
  logic [15:0]        width1 [CONTEXTS];
  logic [31:0]        field_width [CONTEXTS];
  logic [255:0]       first_row [CONTEXTS];

  logic [POINTER_BITS-1:0] load_pointer;
  logic [POINTER_BITS-1:0] row_pointer;
  logic [POINTER_BITS-1:0] decode_pointer;
  logic                    row_pending;
  logic [POINTER_BITS-1:0] row_context;

  // Clamp the widths on load
  logic [15:0] load_width0;
  logic [15:0] load_width1;

  assign load_width0 = clamp_widths(descriptor_width0, descriptor_raw);
  assign load_width1 = clamp_widths(descriptor_width1, descriptor_raw);

  // Field width for each fragment count, settled a cycle after load
  for (genvar index = 0; index < CONTEXTS; index++) begin : g_field_width
    logic [7:0] sum0;
    logic [7:0] sum1;

    assign sum0 = 8'(width0[index][3:0]) + 8'(width0[index][7:4]) + 8'(width0[index][11:8]) +
                  8'(width0[index][15:12]);
    assign sum1 = 8'(width1[index][3:0]) + 8'(width1[index][7:4]) + 8'(width1[index][11:8]) +
                  8'(width1[index][15:12]);

    always_ff @(posedge clk) begin
      field_width[index][7:0] <= sum0;
      field_width[index][15:8] <= 8'd8 + sum0 + sum1;
      field_width[index][23:16] <= 8'd8 + sum0 + sum1 + sum1;
      field_width[index][31:24] <= sum0 + sum1 + sum1 + sum1;
    end
  end

  assign descriptor_take = descriptor_ready && (state[load_pointer] == EMPTY);

  // Request row 0 once sector 0 has arrived
  assign row_request = (state[row_pointer] == LOADED) && sector_valid[base[row_pointer][4:0]];
  assign row_address = {base[row_pointer][4:0], 1'b0};

  always_ff @(posedge clk) begin
    if (descriptor_take) begin
      raw[load_pointer] <= descriptor_raw;
      length[load_pointer] <= descriptor_length;
      base[load_pointer] <= descriptor_base;
      tag[load_pointer] <= descriptor_tag;
      width0[load_pointer] <= load_width0;
      width1[load_pointer] <= load_width1;
    end
  end

  // Capture row 0, then shift the fragment counts as pixels issue
  for (genvar index = 0; index < CONTEXTS; index++) begin : g_first_row
    always_ff @(posedge clk) begin
      if (row_pending && row_context == POINTER_BITS'(index)) begin
        first_row[index] <= row_data;
      end else if (pixel_issue && decode_pointer == POINTER_BITS'(index) && !raw[index]) begin
        first_row[index][127:0] <= {2'b00, first_row[index][127:2]};
      end
    end
  end

  // Step the context states
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int index = 0; index < CONTEXTS; index++) begin
        state[index] <= EMPTY;
      end
      load_pointer <= '0;
      row_pointer <= '0;
      decode_pointer <= '0;
      row_pending <= 1'b0;
      row_context <= '0;
    end else begin
      row_pending <= row_request && row_grant;
      row_context <= row_pointer;
      if (descriptor_take) begin
        state[load_pointer] <= LOADED;
        load_pointer <= next_context(load_pointer);
      end
      if (row_request && row_grant) begin
        state[row_pointer] <= READING;
        row_pointer <= next_context(row_pointer);
      end
      if (row_pending) begin
        state[row_context] <= READY;
      end
      if (tile_end) begin
        state[decode_pointer] <= EMPTY;
        decode_pointer <= next_context(decode_pointer);
      end
    end
  end

  assign decode_ready = state[decode_pointer] == READY;
  assign decode_raw = raw[decode_pointer];
  assign decode_length = length[decode_pointer];
  assign decode_base = base[decode_pointer];
  assign decode_tag = tag[decode_pointer];
  assign decode_width0 = width0[decode_pointer];
  assign decode_width1 = width1[decode_pointer];
  assign decode_field_width = field_width[decode_pointer];
  assign decode_count = raw[decode_pointer] ? 2'd3 : first_row[decode_pointer][1:0];
  assign decode_first_row = first_row[decode_pointer];

  always_comb begin
    busy = 1'b0;
    for (int index = 0; index < CONTEXTS; index++) begin
      busy = busy | (state[index] != EMPTY);
    end
  end

endmodule
