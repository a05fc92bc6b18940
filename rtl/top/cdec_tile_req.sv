// Tile request buffer

module cdec_tile_req (
  input  logic        clk,
  input  logic        rst_n_sync,
  input  logic        accept_enable,

  // Color cache port
  input  logic        tile_req_valid,
  output logic        tile_req_ready,
  input  logic [47:0] tile_req_data,

  // Buffer head
  output logic        head_valid,
  output logic [31:0] head_index,
  output logic [15:0] head_tag,
  input  logic        head_pop,
  output logic        taken
);

  localparam int DEPTH = 2;

  logic        pin_valid;
  logic        pin_accept;
  logic [47:0] pin_data;
  logic        push;

  logic [47:0] entry [DEPTH];
  logic        write_pointer;
  logic        read_pointer;
  logic [1:0]  count;
  logic [1:0]  count_next;
  logic [2:0]  reserved;

  // Pin registers
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      pin_valid <= 1'b0;
      pin_accept <= 1'b0;
    end else begin
      pin_valid <= tile_req_valid;
      pin_accept <= tile_req_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (tile_req_ready) begin
      pin_data <= tile_req_data;
    end
  end

  assign push = pin_valid & pin_accept;
  assign taken = push;

  // Buffer entries
  always_ff @(posedge clk) begin
    if (push) begin
      entry[write_pointer] <= pin_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      count <= 2'd0;
    end else begin
      if (push) begin
        write_pointer <= ~write_pointer;
      end
      if (head_pop) begin
        read_pointer <= ~read_pointer;
      end
      count <= count_next;
    end
  end

  assign count_next = count + {1'b0, push} - {1'b0, head_pop};

  assign head_valid = count != 2'd0;
  assign head_index = entry[read_pointer][31:0];
  assign head_tag = entry[read_pointer][47:32];

  // Offer ready only if the buffer can also hold the transfer that may be in
  // the pin register and one more, because the ready flop learns of a transfer
  // a cycle late. The flop is cleared at once by the reset synchronizer, so no
  // transfer is taken in the cycles before the synchronous resets act.
  assign reserved = {1'b0, count_next} + {2'b00, tile_req_ready} + 3'd1;

  always_ff @(posedge clk or negedge rst_n_sync) begin
    if (!rst_n_sync) begin
      tile_req_ready <= 1'b0;
    end else begin
      tile_req_ready <= accept_enable & (reserved <= 3'(DEPTH));
    end
  end

endmodule
