// March C- memory test

module part_mbist (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          start,

  // SRAM control through the wrappers
  output logic          bist_mode,
  output logic          line_write,
  output logic          line_read,
  output logic          tile_write,
  output logic          tile_read,
  output logic [6:0]    bist_address,
  output logic          bist_data,

  // Read data to check
  input  logic [255:0]  line_data,
  input  logic [127:0]  tile_data,

  output logic          done,
  output logic          fail,
  output logic          busy
);

  // Elements: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  logic       running;
  logic       checking;
  logic [2:0] element;
  logic [6:0] address;
  logic       descending;
  logic       element_read;
  logic       element_write;
  logic       read_value;
  logic       last_address;

  assign descending = (element == 3'd3) || (element == 3'd4);
  assign element_read = element != 3'd0;
  assign element_write = element != LAST_ELEMENT;
  assign read_value = (element == 3'd2) || (element == 3'd4);
  assign last_address = descending ? (address == 7'd0) : (address == 7'd127);

  // Step through the elements and addresses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      element <= 3'd0;
      address <= 7'd0;
    end else if (start && !running) begin
      running <= 1'b1;
      element <= 3'd0;
      address <= 7'd0;
    end else if (running) begin
      if (last_address) begin
        if (element == LAST_ELEMENT) begin
          running <= 1'b0;
        end
        element <= element + 3'd1;
        address <= (element == 3'd2 || element == 3'd3) ? 7'd127 : 7'd0;
      end else begin
        address <= descending ? address - 7'd1 : address + 7'd1;
      end
    end
  end

  assign bist_mode = running;
  assign line_write = running && element_write && !address[6];
  assign line_read = running && element_read && !address[6];
  assign tile_write = running && element_write;
  assign tile_read = running && element_read;
  assign bist_address = address;
  assign bist_data = (element == 3'd1) || (element == 3'd3);

  // Compare the words read in the previous cycle, one flag per macro
  logic       check_line;
  logic       check_tile;
  logic [5:0] expected;
  logic [5:0] mismatch;
  logic       folding;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_line <= 1'b0;
      check_tile <= 1'b0;
    end else begin
      check_line <= line_read;
      check_tile <= tile_read;
    end
  end

  always_ff @(posedge clk) begin
    expected <= {6{read_value}};
    for (int macro = 0; macro < 4; macro++) begin
      mismatch[macro] <= check_line && (line_data[64*macro +: 64] != {64{expected[macro]}});
    end
    for (int macro = 4; macro < 6; macro++) begin
      mismatch[macro] <= check_tile && (tile_data[64*(macro-4) +: 64] != {64{expected[macro]}});
    end
  end

  assign checking = check_line || check_tile;

  // Fold the flags into the status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      folding <= 1'b0;
      done <= 1'b0;
      fail <= 1'b0;
    end else if (start && !running) begin
      folding <= 1'b0;
      done <= 1'b0;
      fail <= 1'b0;
    end else begin
      folding <= checking;
      if (folding && mismatch != 6'd0) begin
        fail <= 1'b1;
      end
      if (folding && !checking && !running) begin
        done <= 1'b1;
      end
    end
  end

  assign busy = running || checking || folding;

endmodule
