// Compressed-line buffer

module part_line_buf (
  input  logic          clk,
  input  logic          rst_n,

  // Fill writes
  input  logic          write_enable,
  input  logic [5:0]    write_address,
  input  logic [255:0]  write_data,

  // Window reads, always granted
  input  logic          window_read,
  input  logic [5:0]    window_address,

  // Row-0 reads, in free cycles
  input  logic          row_request,
  input  logic [5:0]    row_address,
  output logic          row_grant,

  output logic [255:0]  read_data,

  // Memory BIST
  input  logic          bist_mode,
  input  logic          bist_write,
  input  logic          bist_read,
  input  logic [5:0]    bist_address,
  input  logic          bist_data
);

  logic       read_enable;
  logic [5:0] read_address;

  // Share the read port
  assign row_grant = row_request && !window_read;
  assign read_enable = window_read || row_request;
  assign read_address = window_read ? window_address : row_address;

  for (genvar column = 0; column < 4; column++) begin : g_macro
    part_sram_64x64 u_sram (
      .clk(clk),
      .rst_n(rst_n),
      .write_enable(write_enable),
      .write_address(write_address),
      .write_data(write_data[64*column +: 64]),
      .read_enable(read_enable),
      .read_address(read_address),
      .read_data(read_data[64*column +: 64]),
      .bist_mode(bist_mode),
      .bist_write(bist_write),
      .bist_read(bist_read),
      .bist_address(bist_address),
      .bist_data(bist_data)
    );
  end

endmodule
