// Memory return buffer and partition fill

module cdec_mem_ret
  import cdec_pkg::*;
(
  input  logic              clk,
  input  logic [3:0]        fill_clk,
  input  logic              rst_n_sync,
  input  logic [3:0]        fill_on,
  input  logic              sequence_done,

  // Fabric port
  input  logic              mem_ret_valid,
  input  logic [511:0]      mem_ret_data,
  input  logic [7:0]        mem_ret_id,
  output logic              mem_ret_credit,

  // Header returns
  output logic              header_valid,
  output logic [3:0]        header_entry,
  output logic [511:0]      header_sector,
  output logic              header_queued,
  input  logic              header_ready,

  // Partition ports
  output logic [3:0]        fill_valid,
  output logic [3:0][4:0]   fill_slot,
  output logic [3:0]        fill_half,
  output logic [3:0][255:0] fill_data,

  output logic              captured,
  output logic              busy,
  output logic [3:0]        fill_busy,
  output logic [3:0]        fill_wake
);

  localparam int DEPTH = MEM_CREDITS;
  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  // Input register, next to the pins
  logic         beat_valid;
  logic [7:0]   beat_id;
  logic [511:0] beat_data;

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= mem_ret_valid;
    end
  end

  always_ff @(posedge clk) begin
    beat_id <= mem_ret_id;
    beat_data <= mem_ret_data;
  end

  assign captured = beat_valid;

  // Return buffer, in arrival order
  logic [519:0]            entry [DEPTH];
  logic [DEPTH-1:0]        entry_valid;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0]   count;
  logic                    head_valid;
  logic [7:0]              head_id;
  logic [511:0]            head_data;
  logic [3:0]              fill_ready;
  logic [3:0]              to_fill;
  logic                    pop;

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      entry[write_pointer] <= {beat_id, beat_data};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      entry_valid <= '0;
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        if (beat_valid && write_pointer == POINTER_BITS'(i)) begin
          entry_valid[i] <= 1'b1;
        end else if (pop && read_pointer == POINTER_BITS'(i)) begin
          entry_valid[i] <= 1'b0;
        end
      end
      if (beat_valid) begin
        write_pointer <= write_pointer == POINTER_BITS'(DEPTH - 1) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer == POINTER_BITS'(DEPTH - 1) ? '0 : read_pointer + 1'b1;
      end
      count <= count + COUNT_BITS'(beat_valid) - COUNT_BITS'(pop);
    end
  end

  assign head_valid = count != '0;

  always_comb begin
    {head_id, head_data} = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (read_pointer == POINTER_BITS'(i)) begin
        {head_id, head_data} = entry[i];
      end
    end
  end

  // Route the head beat
  assign header_valid = head_valid && head_id[7];
  assign header_entry = head_id[3:0];
  assign header_sector = head_data;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      to_fill[p] = head_valid && !head_id[7] && head_id[6:5] == 2'(p);
    end
  end

  assign pop = (header_valid && header_ready) || (to_fill & fill_ready) != 4'd0;

  // Flag a header beat anywhere in the input register or the buffer
  always_comb begin
    header_queued = beat_valid && beat_id[7];
    for (int i = 0; i < DEPTH; i++) begin
      if (entry_valid[i] && entry[i][519]) begin
        header_queued = 1'b1;
      end
    end
  end

  // Wake a fill slice while a beat for it is anywhere in the buffer, so that
  // its gate is open before the beat reaches the head
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      fill_wake[p] = beat_valid && !beat_id[7] && beat_id[6:5] == 2'(p);
      for (int i = 0; i < DEPTH; i++) begin
        if (entry_valid[i] && !entry[i][519] && entry[i][518:517] == 2'(p)) begin
          fill_wake[p] = 1'b1;
        end
      end
    end
  end

  // Credits: the whole buffer after the reset sequence, then one per freed entry
  logic                  credits_granted;
  logic [COUNT_BITS-1:0] credits_owed;
  logic                  credit_fire;
  logic                  grant_initial;

  assign grant_initial = sequence_done && !credits_granted;
  assign credit_fire = credits_owed != '0 || pop;

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      credits_granted <= 1'b0;
      credits_owed <= '0;
    end else begin
      if (grant_initial) begin
        credits_granted <= 1'b1;
      end
      credits_owed <= credits_owed + (grant_initial ? COUNT_BITS'(DEPTH) : '0)
                      + COUNT_BITS'(pop) - COUNT_BITS'(credit_fire);
    end
  end

  always_ff @(posedge clk or negedge rst_n_sync) begin
    if (!rst_n_sync) begin
      mem_ret_credit <= 1'b0;
    end else begin
      mem_ret_credit <= credit_fire;
    end
  end

  assign busy = beat_valid || count != '0 || credits_owed != '0 || mem_ret_credit || grant_initial;

  // Beat for the waiting banks of the fill slices
  // Each slice's two waiting banks take the head beat, but at full load a bank
  // is written in few cycles. The beat reaches their data pins only in a cycle
  // in which some slice queues it, so that those pins don't follow the head
  // beat in every other cycle.
  logic [3:0]   queue_pushes;
  logic [516:0] queue_beat;

  assign queue_beat = queue_pushes != 4'd0 ? {head_id[4:0], head_data} : '0;

  // Fill buses, one slice per partition clock
  // Two beats can wait behind the one on the bus, because a fabric that
  // reorders within 8 positions can bring three beats for one partition in a
  // row, while its bus takes two cycles a beat.
  for (genvar p = 0; p < 4; p++) begin : g_fill
    logic         push;
    logic         start;
    logic         queue_push;
    logic         queue_pop;
    logic [516:0] waiting [2];
    logic [1:0]   waiting_count;
    logic         waiting_read;
    logic         waiting_write;
    logic [516:0] source;
    logic         send_high;
    logic [255:0] upper;
    logic         valid_out;
    logic [4:0]   slot_out;
    logic         half_out;
    logic [255:0] data_out;

    assign fill_ready[p] = fill_on[p] && waiting_count != 2'd2;
    assign push = to_fill[p] && fill_ready[p];

    // Start a beat whenever the bus is free, straight from the return buffer
    // when no beat is waiting
    assign start = !send_high && (waiting_count != 2'd0 || push);
    assign source = waiting_count != 2'd0 ? waiting[waiting_read] : {head_id[4:0], head_data};

    // Queue a beat that can't go onto the bus at once
    assign queue_push = push && (send_high || waiting_count != 2'd0);
    assign queue_pop = start && waiting_count != 2'd0;
    assign queue_pushes[p] = queue_push;

    always_ff @(posedge fill_clk[p]) begin
      if (queue_push) begin
        waiting[waiting_write] <= queue_beat;
      end
    end

    always_ff @(posedge fill_clk[p]) begin
      if (!rst_n_sync) begin
        waiting_count <= 2'd0;
        waiting_read <= 1'b0;
        waiting_write <= 1'b0;
        send_high <= 1'b0;
        valid_out <= 1'b0;
      end else begin
        waiting_count <= waiting_count + 2'(queue_push) - 2'(queue_pop);
        if (queue_push) begin
          waiting_write <= !waiting_write;
        end
        if (queue_pop) begin
          waiting_read <= !waiting_read;
        end
        send_high <= start;
        valid_out <= start || send_high;
      end
    end

    // Keep only the upper half of the beat on the bus
    always_ff @(posedge fill_clk[p]) begin
      if (start) begin
        slot_out <= source[516:512];
        half_out <= 1'b0;
        data_out <= source[255:0];
        upper <= source[511:256];
      end else if (send_high) begin
        half_out <= 1'b1;
        data_out <= upper;
      end
    end

    assign fill_valid[p] = valid_out;
    assign fill_slot[p] = slot_out;
    assign fill_half[p] = half_out;
    assign fill_data[p] = data_out;
    assign fill_busy[p] = waiting_count != 2'd0 || send_high || valid_out;
  end

endmodule
