// Tile-buffer SRAM wrapper

module part_sram_128x64 (
  input  logic         clk,
  input  logic         rst_n,

  // Functional ports
  input  logic         write_enable,
  input  logic [6:0]   write_address,
  input  logic [63:0]  write_data,
  input  logic         read_enable,
  input  logic [6:0]   read_address,
  output logic [63:0]  read_data,

  // Memory BIST
  input  logic         bist_mode,
  input  logic         bist_write,
  input  logic         bist_read,
  input  logic [6:0]   bist_address,
  input  logic         bist_data
);

  logic       macro_write;
  logic       macro_read;
  logic [6:0] macro_write_address;
  logic [6:0] macro_read_address;
  logic [63:0] macro_data;

  // Select BIST or function, and hold the enables low in reset
  assign macro_write = rst_n & (bist_mode ? bist_write : write_enable);
  assign macro_read = rst_n & (bist_mode ? bist_read : read_enable);
  assign macro_write_address = bist_mode ? bist_address : write_address;
  assign macro_read_address = bist_mode ? bist_address : read_address;
  assign macro_data = bist_mode ? {64{bist_data}} : write_data;

  fakeregfile_128x64 u_macro (
    .wclk(clk),
    .wen_in(macro_write),
    .waddr_in(macro_write_address),
    .wdata_in(macro_data),
    .wmask_in({64{1'b1}}),
    .rclk(clk),
    .ren_in(macro_read),
    .raddr_in(macro_read_address),
    .rdata_out(read_data)
  );

endmodule
