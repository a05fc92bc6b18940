// Reconstructed-tile buffer

module part_tile_buf
  import cdec_pkg::RET_CREDITS;
(
  input  logic          clk,
  input  logic          rst_n,

  // Tile start from parse
  input  logic          tile_start,
  input  logic          tile_start_id,
  input  logic [15:0]   tile_start_tag,
  output logic [1:0]    slot_free,

  // Pixel writes from expand
  input  logic          write_valid,
  input  logic          write_tile,
  input  logic [5:0]    write_index,
  input  logic [127:0]  write_data,

  // Drain
  input  logic          return_credit,
  output logic          read_valid,
  output logic [127:0]  read_data,
  output logic [15:0]   read_tag,
  output logic [5:0]    read_index,

  // Memory BIST
  input  logic          bist_mode,
  input  logic          bist_write,
  input  logic          bist_read,
  input  logic [6:0]    bist_address,
  input  logic          bist_data,

  output logic          busy
);

  localparam int CREDIT_BITS = $clog2(RET_CREDITS + 1);

  logic [1:0]             slot_busy;
  logic [6:0]             written [2];
  logic [15:0]            tag [2];
  logic                   drain_slot;
  logic [5:0]             drain_index;
  logic [CREDIT_BITS-1:0] credits;
  logic                   drain;

  // Drain a written pixel against a credit
  assign drain = slot_busy[drain_slot] && (written[drain_slot] > 7'(drain_index)) && (credits != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_busy <= 2'b00;
      written[0] <= 7'd0;
      written[1] <= 7'd0;
      drain_slot <= 1'b0;
      drain_index <= 6'd0;
    end else begin
      if (tile_start) begin
        slot_busy[tile_start_id] <= 1'b1;
        written[tile_start_id] <= 7'd0;
      end
      if (write_valid) begin
        written[write_tile] <= written[write_tile] + 7'd1;
      end
      if (drain) begin
        drain_index <= drain_index + 6'd1;
        if (drain_index == 6'd63) begin
          slot_busy[drain_slot] <= 1'b0;
          drain_slot <= !drain_slot;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (tile_start) begin
      tag[tile_start_id] <= tile_start_tag;
    end
  end

  // Count return credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= CREDIT_BITS'(RET_CREDITS);
    end else if (return_credit && !drain) begin
      credits <= credits + 1'b1;
    end else if (!return_credit && drain) begin
      credits <= credits - 1'b1;
    end
  end

  // Sideband of the read in flight
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= drain;
    end
  end

  always_ff @(posedge clk) begin
    if (drain) begin
      read_tag <= tag[drain_slot];
      read_index <= drain_index;
    end
  end

  for (genvar column = 0; column < 2; column++) begin : g_macro
    part_sram_128x64 u_sram (
      .clk(clk),
      .rst_n(rst_n),
      .write_enable(write_valid),
      .write_address({write_tile, write_index}),
      .write_data(write_data[64*column +: 64]),
      .read_enable(drain),
      .read_address({drain_slot, drain_index}),
      .read_data(read_data[64*column +: 64]),
      .bist_mode(bist_mode),
      .bist_write(bist_write),
      .bist_read(bist_read),
      .bist_address(bist_address),
      .bist_data(bist_data)
    );
  end

  assign slot_free = ~slot_busy;
  assign busy = (slot_busy != 2'b00) || read_valid;

endmodule
