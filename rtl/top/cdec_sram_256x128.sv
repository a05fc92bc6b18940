// Wrapper for the 256 x 128 SRAM

module cdec_sram_256x128 (
  input  logic         clk,
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data,
  input  logic         bist_mode,
  input  logic         bist_enable,
  input  logic         bist_write,
  input  logic [7:0]   bist_address,
  input  logic         bist_pattern
);

  logic         ram_enable;
  logic         ram_write;
  logic [7:0]   ram_address;
  logic [127:0] ram_data;

  // Select the test port while memory BIST runs
  assign ram_enable = bist_mode ? bist_enable : enable;
  assign ram_write = ram_enable & (bist_mode ? bist_write : write);
  assign ram_address = bist_mode ? bist_address : address;
  assign ram_data = bist_mode ? {128{bist_pattern}} : write_data;

  fakeram_256x128 u_ram (
    .clk(clk),
    .ce_in(ram_enable),
    .we_in(ram_write),
    .addr_in(ram_address),
    .wd_in(ram_data),
    .rd_out(read_data)
  );

endmodule
