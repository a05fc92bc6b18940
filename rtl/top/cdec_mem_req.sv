// Memory request arbiter

module cdec_mem_req
  import cdec_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n_sync,
  input  logic             clock_on,

  // Header fetches
  input  logic             miss_valid,
  input  logic [31:0]      miss_address,
  input  logic [3:0]       miss_entry,
  output logic             miss_grant,

  // Partition sector requests
  input  logic [3:0]       preq_valid,
  input  logic [3:0][31:0] preq_addr,
  input  logic [3:0][4:0]  preq_slot,
  output logic [3:0]       preq_credit,

  // Fabric port
  output logic             mem_req_valid,
  input  logic             mem_req_ready,
  output logic [31:0]      mem_req_addr,
  output logic [7:0]       mem_req_id,

  output logic             sent,
  output logic             open,
  output logic             busy
);

  localparam int DEPTH = PREQ_CREDITS;
  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam int SOURCES = 5;

  // Partition port registers
  logic [3:0]       request_valid;
  logic [3:0][36:0] request;

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      request_valid <= 4'd0;
    end else begin
      request_valid <= preq_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (preq_valid[p]) begin
        request[p] <= {preq_slot[p], preq_addr[p]};
      end
    end
  end

  // Request queues, one per partition
  logic [36:0]             queue [4][DEPTH];
  logic [POINTER_BITS-1:0] write_pointer [4];
  logic [POINTER_BITS-1:0] read_pointer [4];
  logic [COUNT_BITS-1:0]   count [4];
  logic [3:0]              pop;

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (request_valid[p]) begin
        queue[p][write_pointer[p]] <= request[p];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      for (int p = 0; p < 4; p++) begin
        write_pointer[p] <= '0;
        read_pointer[p] <= '0;
        count[p] <= '0;
      end
      preq_credit <= 4'd0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        if (request_valid[p]) begin
          write_pointer[p] <= write_pointer[p] + 1'b1;
        end
        if (pop[p]) begin
          read_pointer[p] <= read_pointer[p] + 1'b1;
        end
        count[p] <= count[p] + COUNT_BITS'(request_valid[p]) - COUNT_BITS'(pop[p]);
      end
      preq_credit <= pop;
    end
  end

  // Round robin over the header fetches and the four queues
  logic [SOURCES-1:0] source_valid;
  logic [2:0]         last;
  logic [2:0]         candidate;
  logic               chosen_any;
  logic [2:0]         chosen;
  logic               accept;
  logic               fire;
  logic [31:0]        chosen_address;
  logic [7:0]         chosen_id;
  logic               skid_valid;
  logic [31:0]        skid_address;
  logic [7:0]         skid_id;
  logic               load;

  always_comb begin
    source_valid[0] = miss_valid;
    for (int p = 0; p < 4; p++) begin
      source_valid[p + 1] = count[p] != '0;
    end
  end

  always_comb begin
    chosen_any = 1'b0;
    chosen = 3'd0;
    for (int step = SOURCES; step >= 1; step--) begin
      candidate = 3'((32'(last) + step) % SOURCES);
      if (source_valid[candidate]) begin
        chosen_any = 1'b1;
        chosen = candidate;
      end
    end
  end

  always_comb begin
    chosen_address = miss_address;
    chosen_id = {1'b1, 3'd0, miss_entry};
    for (int p = 0; p < 4; p++) begin
      if (chosen == 3'(p + 1)) begin
        chosen_address = queue[p][read_pointer[p]][31:0];
        chosen_id = {1'b0, 2'(p), queue[p][read_pointer[p]][36:32]};
      end
    end
  end

  assign accept = clock_on && !skid_valid;
  assign fire = chosen_any && accept;
  assign miss_grant = fire && chosen == 3'd0;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      pop[p] = fire && chosen == 3'(p + 1);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      last <= 3'(SOURCES - 1);
    end else if (fire) begin
      last <= chosen;
    end
  end

  // Skid buffer, which gives the arbiter a registered ready
  assign load = mem_req_ready || !mem_req_valid;

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      skid_valid <= 1'b0;
    end else if (skid_valid) begin
      skid_valid <= !load;
    end else begin
      skid_valid <= fire && !load;
    end
  end

  always_ff @(posedge clk) begin
    if (!skid_valid) begin
      skid_address <= chosen_address;
      skid_id <= chosen_id;
    end
  end

  // Output register, loaded straight from mem_req_ready
  always_ff @(posedge clk or negedge rst_n_sync) begin
    if (!rst_n_sync) begin
      mem_req_valid <= 1'b0;
    end else if (load) begin
      mem_req_valid <= skid_valid || fire;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      mem_req_addr <= skid_valid ? skid_address : chosen_address;
      mem_req_id <= skid_valid ? skid_id : chosen_id;
    end
  end

  // Accepted requests, counted a cycle late from the pin copies
  logic offered;
  logic ready_seen;

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      offered <= 1'b0;
      ready_seen <= 1'b0;
    end else begin
      offered <= mem_req_valid;
      ready_seen <= mem_req_ready;
    end
  end

  assign sent = offered && ready_seen;
  assign open = mem_req_valid || offered;

  always_comb begin
    busy = request_valid != 4'd0 || preq_credit != 4'd0 || skid_valid || mem_req_valid || offered;
    for (int p = 0; p < 4; p++) begin
      if (count[p] != '0) begin
        busy = 1'b1;
      end
    end
  end

endmodule
