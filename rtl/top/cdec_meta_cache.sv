// Metadata cache

module cdec_meta_cache (
  input  logic         clk,
  input  logic         free_clk,
  input  logic         rst_n_sync,
  input  logic         clock_on,
  input  logic [31:0]  header_base,

  // Lookups
  input  logic         request_valid,
  input  logic [31:0]  request_index,
  input  logic [15:0]  request_tag,
  output logic         request_pop,

  // Header fetches
  output logic         miss_valid,
  output logic [31:0]  miss_address,
  output logic [3:0]   miss_entry,
  input  logic         miss_grant,

  // Header returns
  input  logic         header_valid,
  input  logic [3:0]   header_entry,
  input  logic [511:0] header_sector,
  input  logic         header_queued,
  output logic         header_ready,

  // Results
  output logic         result_valid,
  output logic [15:0]  result_tag,
  output logic [1:0]   result_mode,
  output logic [3:0]   result_clear_index,
  output logic [3:0]   result_length,
  output logic [31:0]  result_address,
  output logic [15:0]  result_width0,
  output logic [15:0]  result_width1,
  input  logic         result_ready,

  // Invalidation
  input  logic         sweep_start,
  output logic         sweeping,
  output logic         busy,

  // Memory BIST
  input  logic         bist_mode,
  input  logic         bist_enable,
  input  logic         bist_write,
  input  logic [7:0]   bist_address,
  input  logic         bist_pattern,
  output logic [127:0] bist_data_way0,
  output logic [127:0] bist_data_way1,
  output logic [63:0]  bist_tag_word
);

  localparam int ENTRIES = 16;
  localparam int SLOTS = 16;

  // Compact header: mode [1:0], clear index [5:2], length [9:6],
  // address [41:10], width0 [57:42], width1 [73:58]
  localparam int COMPACT = 74;

  typedef enum logic [1:0] {
    IDLE,
    COMPARE,
    RETURN,
    SWEEP
  } state_t;

  // Header bits [127:80] and [15:10] are reserved and never stored
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [COMPACT-1:0] compact(input logic [127:0] header);
    return {header[79:16], header[9:0]};
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  function automatic logic [127:0] expand(input logic [COMPACT-1:0] fields);
    return {48'd0, fields[73:10], 6'd0, fields[9:0]};
  endfunction

  state_t state;

  // Miss entries
  logic [ENTRIES-1:0]             entry_valid;
  logic [ENTRIES-1:0]             entry_issued;
  logic [ENTRIES-1:0]             entry_returned;
  logic [29:0]                    entry_sector [ENTRIES];
  logic [3:0]                     entry_mask [ENTRIES];
  logic [ENTRIES-1:0]             entry_many;

  // Waiting requests, each with the header it named once its sector returns
  // A slot stays valid after its result until its entry is done, because the fill of
  // its header may read it.
  logic [SLOTS-1:0]               slot_valid;
  logic [SLOTS-1:0]               slot_served;
  logic [3:0]                     slot_entry [SLOTS];
  logic [1:0]                     slot_header [SLOTS];
  logic [15:0]                    slot_tag [SLOTS];
  logic [COMPACT-1:0]             slot_fields [SLOTS];

  // Lookup in progress
  logic [31:0]                    lookup_index;
  logic [15:0]                    lookup_tag;

  // Return processing
  logic [3:0]                     return_entry;
  logic [3:0]                     fill_mask;
  logic                           fill_write;
  logic [7:0]                     sweep_address;
  logic                           sweep_pending;

  // Header fetch and return
  logic                           miss_pending_any;
  logic [3:0]                     miss_pick;
  logic                           load_miss;
  logic                           header_accept;

  // SRAM ports
  logic                           tag_enable;
  logic                           tag_write;
  logic [7:0]                     tag_address;
  logic [63:0]                    tag_write_word;
  logic [63:0]                    tag_read_word;
  logic                           data_enable [2];
  logic                           data_write;
  logic [7:0]                     data_address;
  logic [127:0]                   data_write_word;
  logic [127:0]                   data_read_word [2];

  // Free entries and slots
  logic                           entry_free_any;
  logic [3:0]                     entry_free;
  logic                           slot_free_any;
  logic [3:0]                     slot_free;

  always_comb begin
    entry_free_any = 1'b0;
    entry_free = 4'd0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (!entry_valid[e]) begin
        entry_free_any = 1'b1;
        entry_free = 4'(e);
      end
    end
  end

  always_comb begin
    slot_free_any = 1'b0;
    slot_free = 4'd0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (!slot_valid[s]) begin
        slot_free_any = 1'b1;
        slot_free = 4'(s);
      end
    end
  end

  // Pick the next action
  logic output_free;
  logic returned_any;
  logic [3:0] returned_pick;
  logic start_sweep;
  logic start_return;
  logic issue;

  always_comb begin
    returned_any = 1'b0;
    returned_pick = 4'd0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (entry_valid[e] && entry_returned[e]) begin
        returned_any = 1'b1;
        returned_pick = 4'(e);
      end
    end
  end

  assign output_free = !result_valid || result_ready;
  assign start_sweep = clock_on && state == IDLE && sweep_pending && entry_valid == '0 && !bist_mode;
  assign start_return = clock_on && state == IDLE && returned_any;

  // Hold lookups while a header beat is in the return buffer or its input register, so
  // that no lookup compares while a return is handed to the requests of its entry. A
  // request that joined the entry in such a cycle could miss its header.
  assign issue = clock_on && state == IDLE && !sweep_pending && !returned_any && !header_queued
                 && request_valid && entry_free_any && slot_free_any && !bist_mode;
  assign request_pop = issue;

  // Tag comparison
  logic [23:0] way_tag [2];
  logic [1:0]  way_valid;
  logic [1:0]  way_hit;
  logic        hit;
  logic        hit_way;

  assign way_tag[0] = tag_read_word[23:0];
  assign way_tag[1] = tag_read_word[47:24];
  assign way_valid = tag_read_word[49:48];

  always_comb begin
    for (int w = 0; w < 2; w++) begin
      way_hit[w] = way_valid[w] && way_tag[w] == lookup_index[31:8];
    end
  end

  assign hit = |way_hit;
  assign hit_way = way_hit[1];

  // Merge with a miss to the same sector
  logic       merge_any;
  logic [3:0] merge_entry;

  always_comb begin
    merge_any = 1'b0;
    merge_entry = 4'd0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (entry_valid[e] && entry_sector[e] == lookup_index[31:2]) begin
        merge_any = 1'b1;
        merge_entry = 4'(e);
      end
    end
  end

  logic compare_hit;
  logic compare_miss;
  logic [3:0] miss_target;

  assign compare_hit = state == COMPARE && hit && output_free;
  assign compare_miss = state == COMPARE && !hit;
  assign miss_target = merge_any ? merge_entry : entry_free;

  // Requests waiting for the returning entry
  logic       serve_any;
  logic [3:0] serve_slot;
  logic       serve;

  always_comb begin
    serve_any = 1'b0;
    serve_slot = 4'd0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (slot_valid[s] && !slot_served[s] && slot_entry[s] == return_entry) begin
        serve_any = 1'b1;
        serve_slot = 4'(s);
      end
    end
  end

  // The fill's write takes the slot read port, so a result waits for the cycle after it
  assign serve = state == RETURN && serve_any && output_free && !fill_write;

  // Fill of one header: read the tag word, then write it back
  // The tag word has no write mask, and only one fill runs at a time, so two
  // fills to one set never work from the same old word.
  logic [1:0]  fill_header;
  logic [3:0]  fill_source;
  logic [7:0]  fill_set;
  logic        fill_step;
  logic [23:0] fill_tag;
  logic [1:0]  fill_present;
  logic        fill_way;
  logic        return_done;

  always_comb begin
    fill_header = 2'd0;
    for (int h = 3; h >= 0; h--) begin
      if (fill_mask[h]) begin
        fill_header = 2'(h);
      end
    end
  end

  // Take the header from a request that named it
  always_comb begin
    fill_source = 4'd0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (slot_valid[s] && slot_entry[s] == return_entry && slot_header[s] == fill_header) begin
        fill_source = 4'(s);
      end
    end
  end

  assign fill_set = {entry_sector[return_entry][5:0], fill_header};
  assign fill_tag = entry_sector[return_entry][29:6];
  assign fill_step = state == RETURN && fill_mask != 4'd0;

  // Read one slot, for the fill's write or for a result
  logic [3:0]         read_slot;
  logic [COMPACT-1:0] read_fields;

  assign read_slot = fill_write ? fill_source : serve_slot;
  assign read_fields = slot_fields[read_slot];

  always_comb begin
    for (int w = 0; w < 2; w++) begin
      fill_present[w] = way_valid[w] && way_tag[w] == fill_tag;
    end
  end

  // Choose the way: the one holding the tag, an empty one, else the victim bit
  always_comb begin
    if (fill_present[0]) begin
      fill_way = 1'b0;
    end else if (fill_present[1]) begin
      fill_way = 1'b1;
    end else if (!way_valid[0]) begin
      fill_way = 1'b0;
    end else if (!way_valid[1]) begin
      fill_way = 1'b1;
    end else begin
      fill_way = tag_read_word[50];
    end
  end

  always_comb begin
    tag_write_word = {13'd0, ~fill_way, tag_read_word[49:0]};
    if (fill_way) begin
      tag_write_word[47:24] = fill_tag;
      tag_write_word[49] = 1'b1;
    end else begin
      tag_write_word[23:0] = fill_tag;
      tag_write_word[48] = 1'b1;
    end
    if (state == SWEEP) begin
      tag_write_word = 64'd0;
    end
  end

  assign return_done = state == RETURN && !serve_any && fill_mask == 4'd0;

  // SRAM control
  always_comb begin
    tag_enable = 1'b0;
    tag_write = 1'b0;
    tag_address = request_index[7:0];
    data_enable[0] = 1'b0;
    data_enable[1] = 1'b0;
    data_write = 1'b0;
    data_address = request_index[7:0];
    data_write_word = expand(read_fields);
    if (issue) begin
      tag_enable = 1'b1;
      data_enable[0] = 1'b1;
      data_enable[1] = 1'b1;
    end else if (fill_step) begin
      tag_enable = 1'b1;
      tag_write = fill_write;
      tag_address = fill_set;
      data_address = fill_set;
      data_write = fill_write;
      data_enable[0] = fill_write && !fill_way;
      data_enable[1] = fill_write && fill_way;
    end else if (state == SWEEP) begin
      tag_enable = 1'b1;
      tag_write = 1'b1;
      tag_address = sweep_address;
    end
  end

  cdec_sram_256x64 u_tag (
    .clk(clk),
    .enable(tag_enable),
    .write(tag_write),
    .address(tag_address),
    .write_data(tag_write_word),
    .read_data(tag_read_word),
    .bist_mode(bist_mode),
    .bist_enable(bist_enable),
    .bist_write(bist_write),
    .bist_address(bist_address),
    .bist_pattern(bist_pattern)
  );

  cdec_sram_256x128 u_way0 (
    .clk(clk),
    .enable(data_enable[0]),
    .write(data_write),
    .address(data_address),
    .write_data(data_write_word),
    .read_data(data_read_word[0]),
    .bist_mode(bist_mode),
    .bist_enable(bist_enable),
    .bist_write(bist_write),
    .bist_address(bist_address),
    .bist_pattern(bist_pattern)
  );

  cdec_sram_256x128 u_way1 (
    .clk(clk),
    .enable(data_enable[1]),
    .write(data_write),
    .address(data_address),
    .write_data(data_write_word),
    .read_data(data_read_word[1]),
    .bist_mode(bist_mode),
    .bist_enable(bist_enable),
    .bist_write(bist_write),
    .bist_address(bist_address),
    .bist_pattern(bist_pattern)
  );

  assign bist_data_way0 = data_read_word[0];
  assign bist_data_way1 = data_read_word[1];
  assign bist_tag_word = tag_read_word;

  // Sequencer
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      state <= IDLE;
      fill_mask <= 4'd0;
      fill_write <= 1'b0;
      sweep_address <= 8'd0;
    end else begin
      case (state)
        IDLE: begin
          if (start_sweep) begin
            state <= SWEEP;
            sweep_address <= 8'd0;
          end else if (start_return) begin
            state <= RETURN;
            fill_mask <= entry_mask[returned_pick];
            fill_write <= 1'b0;
          end else if (issue) begin
            state <= COMPARE;
          end
        end
        COMPARE: begin
          if (compare_hit || compare_miss) begin
            state <= IDLE;
          end
        end
        RETURN: begin
          if (fill_step) begin
            fill_write <= ~fill_write;
            if (fill_write) begin
              fill_mask[fill_header] <= 1'b0;
            end
          end
          if (return_done) begin
            state <= IDLE;
          end
        end
        SWEEP: begin
          sweep_address <= sweep_address + 8'd1;
          if (sweep_address == 8'd255) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (start_return) begin
      return_entry <= returned_pick;
    end
    if (issue) begin
      lookup_index <= request_index;
      lookup_tag <= request_tag;
    end
  end

  // Sweep request, held on the free-running clock so that a pulse is never lost
  always_ff @(posedge free_clk) begin
    if (!rst_n_sync) begin
      sweep_pending <= 1'b1;
    end else if (sweep_start) begin
      sweep_pending <= 1'b1;
    end else if (start_sweep) begin
      sweep_pending <= 1'b0;
    end
  end

  assign sweeping = sweep_pending || state == SWEEP;

  // Hand a header return to its waiting requests
  // One header of the sector goes to the requests that named it in each cycle, and the
  // beat leaves the return buffer with the last header that its entry needs. The beat is
  // held only for those cycles and never waits for a result to leave, so the partition
  // fills behind it can't stall on dispatch.
  logic [3:0]         deliver_rest;
  logic               deliver_first;
  logic [3:0]         deliver_left;
  logic [1:0]         deliver_header;
  logic               deliver_last;
  logic               deliver;
  logic [COMPACT-1:0] deliver_fields;

  // The headers still due come from the entry in the first cycle, then from a register
  assign deliver_first = deliver_rest == 4'd0;
  assign deliver_left = deliver_first ? entry_mask[header_entry] : deliver_rest;

  always_comb begin
    deliver_header = 2'd0;
    for (int h = 3; h >= 0; h--) begin
      if (deliver_left[h]) begin
        deliver_header = 2'(h);
      end
    end
  end

  // Release the beat from a flag of the entry in the first cycle, to keep the return
  // buffer's pop short
  assign deliver_last = deliver_first ? !entry_many[header_entry]
                                      : (deliver_rest & (deliver_rest - 4'd1)) == 4'd0;
  assign deliver = header_valid && clock_on;
  assign header_ready = clock_on && deliver_last;
  assign header_accept = deliver && header_ready;
  assign deliver_fields = compact(header_sector[128*deliver_header +: 128]);

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      deliver_rest <= 4'd0;
    end else if (deliver) begin
      deliver_rest <= header_accept ? 4'd0 : deliver_left & ~(4'd1 << deliver_header);
    end
  end

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot_fields
    logic named;

    assign named = slot_valid[s] && slot_entry[s] == header_entry && slot_header[s] == deliver_header;

    always_ff @(posedge clk) begin
      if (deliver && named) begin
        slot_fields[s] <= deliver_fields;
      end
    end
  end

  // Miss table

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      entry_valid <= '0;
      entry_issued <= '0;
      entry_returned <= '0;
    end else begin
      if (compare_miss && !merge_any) begin
        entry_valid[entry_free] <= 1'b1;
        entry_issued[entry_free] <= 1'b0;
        entry_returned[entry_free] <= 1'b0;
      end
      if (load_miss) begin
        entry_issued[miss_pick] <= 1'b1;
      end
      if (header_accept) begin
        entry_returned[header_entry] <= 1'b1;
      end
      if (return_done) begin
        entry_valid[return_entry] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (compare_miss) begin
      if (merge_any) begin
        entry_mask[miss_target][lookup_index[1:0]] <= 1'b1;
        entry_many[miss_target] <= (entry_mask[miss_target] & ~(4'd1 << lookup_index[1:0])) != 4'd0;
      end else begin
        entry_sector[miss_target] <= lookup_index[31:2];
        entry_mask[miss_target] <= 4'd1 << lookup_index[1:0];
        entry_many[miss_target] <= 1'b0;
      end
    end
  end

  // Waiting requests
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      slot_valid <= '0;
      slot_served <= '0;
    end else begin
      if (compare_miss) begin
        slot_valid[slot_free] <= 1'b1;
        slot_served[slot_free] <= 1'b0;
      end
      if (serve) begin
        slot_served[serve_slot] <= 1'b1;
      end
      if (return_done) begin
        for (int s = 0; s < SLOTS; s++) begin
          if (slot_entry[s] == return_entry) begin
            slot_valid[s] <= 1'b0;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (compare_miss) begin
      slot_entry[slot_free] <= miss_target;
      slot_header[slot_free] <= lookup_index[1:0];
      slot_tag[slot_free] <= lookup_tag;
    end
  end

  // Header fetch register
  always_comb begin
    miss_pending_any = 1'b0;
    miss_pick = 4'd0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (entry_valid[e] && !entry_issued[e]) begin
        miss_pending_any = 1'b1;
        miss_pick = 4'(e);
      end
    end
  end

  assign load_miss = !miss_valid && miss_pending_any;

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      miss_valid <= 1'b0;
    end else if (load_miss) begin
      miss_valid <= 1'b1;
    end else if (miss_grant) begin
      miss_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load_miss) begin
      miss_address <= header_base + {2'b00, entry_sector[miss_pick]};
      miss_entry <= miss_pick;
    end
  end

  // Result register
  logic [COMPACT-1:0] hit_fields;
  logic [COMPACT-1:0] result_fields;

  assign hit_fields = compact(data_read_word[hit_way]);

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      result_valid <= 1'b0;
    end else if (compare_hit || serve) begin
      result_valid <= 1'b1;
    end else if (result_ready) begin
      result_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (compare_hit) begin
      result_fields <= hit_fields;
      result_tag <= lookup_tag;
    end else if (serve) begin
      result_fields <= read_fields;
      result_tag <= slot_tag[serve_slot];
    end
  end

  assign result_mode = result_fields[1:0];
  assign result_clear_index = result_fields[5:2];
  assign result_length = result_fields[9:6];
  assign result_address = result_fields[41:10];
  assign result_width0 = result_fields[57:42];
  assign result_width1 = result_fields[73:58];

  assign busy = state != IDLE || entry_valid != '0 || result_valid || miss_valid || sweep_pending;

endmodule
