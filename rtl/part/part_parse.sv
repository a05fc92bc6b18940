// Field offsets and pixel issue

module part_parse (
  input  logic          clk,
  input  logic          rst_n,

  // Decoding context
  input  logic          decode_ready,
  input  logic          decode_raw,
  input  logic [3:0]    decode_length,
  input  logic [5:0]    decode_base,
  input  logic [31:0]   decode_field_width,
  input  logic [1:0]    decode_count,

  input  logic [31:0]   sector_valid,
  input  logic [5:0]    allocate_pointer,
  input  logic [1:0]    slot_free,

  // Tile and pixel events
  output logic          tile_start,
  output logic          tile_end,
  output logic          tile_id,
  output logic          pixel_issue,

  // Window reads
  output logic          window_read,
  output logic [5:0]    window_address,

  output logic [5:0]    done_pointer,

  // Pixel to extract
  output logic          pixel_valid,
  output logic          pixel_first,
  output logic          pixel_advance,
  output logic          pixel_zero_row,
  output logic          pixel_tile,
  output logic [5:0]    pixel_index,
  output logic [1:0]    pixel_count,
  output logic          pixel_raw,
  output logic [7:0]    pixel_offset,

  output logic          busy
);

  logic        active;
  logic [13:0] position;
  logic [5:0]  window_row;
  logic [5:0]  index;
  logic        next_ready;
  logic        next_zero;
  logic [5:0]  next_address;

  // Offset of the pixel at the head
  logic [13:0] position_now;
  logic [5:0]  row_now;
  logic        advance;
  logic        last;
  logic [7:0]  field_width;

  assign tile_start = !active && decode_ready && slot_free[tile_id];
  assign position_now = tile_start ? (decode_raw ? 14'd0 : 14'd128) : position;
  assign row_now = position_now[13:8];
  assign advance = active && (row_now[0] != window_row[0]);
  assign pixel_issue = tile_start || (active && (!advance || next_zero || next_ready));
  assign last = active && (index == 6'd63);
  assign tile_end = pixel_issue && last;
  assign field_width = decode_field_width[8*decode_count +: 8];

  // Read row 1 at a tile start, and the next row whenever the head pixel advances.
  // The read does not wait for the issue decision, to keep the logic before the SRAM pins
  // short. A read for a pixel that then stalls is repeated and its data is not used.
  assign window_read = active ? (advance && !next_zero) : tile_start;
  assign window_address = active ? next_address : {decode_base[4:0], 1'b1};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      position <= 14'd0;
      window_row <= 6'd0;
      index <= 6'd0;
      tile_id <= 1'b0;
      done_pointer <= 6'd0;
      next_address <= 6'd0;
    end else if (pixel_issue) begin
      position <= position_now + 14'(field_width);
      index <= index + 6'd1;
      if (tile_start) begin
        active <= 1'b1;
        next_address <= {decode_base[4:0], 1'b0} + 6'd2;
      end
      if (advance) begin
        window_row <= row_now;
        next_address <= next_address + 6'd1;
      end
      // Hold the done pointer once the window runs past the length field, so that a tile
      // whose fields overrun its length cannot free the next tile's sectors.
      if (advance && !next_zero) begin
        done_pointer <= decode_base + 6'(row_now[5:1]);
      end
      if (last) begin
        active <= 1'b0;
        window_row <= 6'd0;
        tile_id <= !tile_id;
        done_pointer <= decode_base + 6'(decode_length) + 6'd1;
      end
    end
  end

  // Check the sector behind the next advance. The flags are a cycle old when used, which is
  // safe because a field is at most 128 bits, so two pixels in a row never both advance.
  logic [5:0] next_sector;
  logic [4:0] next_slot;
  logic [5:0] allocated;

  assign next_sector = 6'(window_row[5:1]) + 6'd1;
  assign next_slot = decode_base[4:0] + next_sector[4:0];

  // A slot can still hold an earlier tile's late fill, whose valid bit would pass for this
  // tile's sector, so the sector must also have been given its slot. Once the tile has 16
  // slots, all of its sectors have one, and a sector past 15 lies beyond the length field.
  assign allocated = allocate_pointer - decode_base;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_ready <= 1'b0;
      next_zero <= 1'b0;
    end else begin
      next_ready <= sector_valid[next_slot] && (allocated[5:4] != 2'd0 || allocated[3:0] > next_sector[3:0]);
      next_zero <= next_sector > 6'(decode_length);
    end
  end

  // Pixel stage register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pixel_valid <= 1'b0;
    end else begin
      pixel_valid <= pixel_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (pixel_issue) begin
      pixel_first <= tile_start;
      pixel_advance <= advance;
      pixel_zero_row <= next_zero;
      pixel_tile <= tile_id;
      pixel_index <= index;
      pixel_count <= decode_count;
      pixel_raw <= decode_raw;
      pixel_offset <= position_now[7:0];
    end
  end

  assign busy = active | pixel_valid;

endmodule
