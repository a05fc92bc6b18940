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
  output logic          send,
  output logic [127:0]  send_data,
  output logic [15:0]   send_tag,
  output logic [5:0]    send_index,
  output logic [127:0]  read_data,

  // Memory BIST
  input  logic          bist_mode,
  input  logic          bist_write,
  input  logic          bist_read,
  input  logic [6:0]    bist_address,
  input  logic          bist_data,

  output logic          busy
);

  localparam int CREDIT_BITS = $clog2(RET_CREDITS + 1);
  localparam int QUEUE = 2;

  logic [1:0]             slot_busy;
  logic [6:0]             written [2];
  logic [15:0]            tag [2];
  logic                   drain_slot;
  logic [5:0]             drain_index;
  logic [CREDIT_BITS-1:0] credits;
  logic                   drain;
  logic                   read_valid;
  logic [15:0]            read_tag;
  logic [5:0]             read_index;
  logic [149:0]           queue [QUEUE];
  logic                   queue_read;
  logic                   queue_write;
  logic [1:0]             queue_count;
  logic                   push;
  logic                   pop;
  logic [1:0]             queue_after;

  // Send the oldest read pixel as soon as a credit is held or arrives
  assign send = (queue_count != 2'd0 || read_valid) && (credits != '0 || return_credit);
  assign pop = send && queue_count != 2'd0;
  assign push = read_valid && !(send && queue_count == 2'd0);
  assign queue_after = queue_count + 2'(read_valid) - 2'(send);

  always_comb begin
    if (queue_count != 2'd0) begin
      {send_data, send_tag, send_index} = queue[queue_read];
    end else begin
      {send_data, send_tag, send_index} = {read_data, read_tag, read_index};
    end
  end

  // Read ahead of the credits while the queue has room for the word in flight
  assign drain = slot_busy[drain_slot] && (written[drain_slot] > 7'(drain_index))
                 && queue_after < 2'(QUEUE);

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
    end else if (return_credit && !send) begin
      credits <= credits + 1'b1;
    end else if (!return_credit && send) begin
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

  // Output queue
  always_ff @(posedge clk) begin
    if (push) begin
      queue[queue_write] <= {read_data, read_tag, read_index};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_read <= 1'b0;
      queue_write <= 1'b0;
      queue_count <= 2'd0;
    end else begin
      if (push) begin
        queue_write <= !queue_write;
      end
      if (pop) begin
        queue_read <= !queue_read;
      end
      queue_count <= queue_count + 2'(push) - 2'(pop);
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
  assign busy = (slot_busy != 2'b00) || read_valid || queue_count != 2'd0;

endmodule
