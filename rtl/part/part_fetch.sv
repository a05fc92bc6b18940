// Descriptors and sector fetch

module part_fetch
  import cdec_pkg::DISP_CREDITS, cdec_pkg::PREQ_CREDITS, cdec_pkg::RING_SECTORS;
(
  input  logic          clk,
  input  logic          rst_n,

  // Dispatch, captured at the pins
  input  logic          dispatch_valid,
  input  logic          dispatch_raw,
  input  logic [31:0]   dispatch_address,
  input  logic [3:0]    dispatch_length,
  input  logic [15:0]   dispatch_width0,
  input  logic [15:0]   dispatch_width1,
  input  logic [15:0]   dispatch_tag,
  output logic          dispatch_release,

  // Sector requests
  output logic          request_valid,
  output logic [31:0]   request_address,
  output logic [4:0]    request_slot,
  input  logic          request_credit,

  // Fill
  input  logic          fill_valid,
  input  logic [4:0]    fill_slot,
  input  logic          fill_half,
  output logic [31:0]   sector_valid,
  output logic [5:0]    allocate_pointer,

  // Descriptor to the contexts
  output logic          descriptor_ready,
  output logic          descriptor_raw,
  output logic [3:0]    descriptor_length,
  output logic [15:0]   descriptor_width0,
  output logic [15:0]   descriptor_width1,
  output logic [15:0]   descriptor_tag,
  output logic [5:0]    descriptor_base,
  input  logic          descriptor_take,

  // Slots that decode has passed
  input  logic [5:0]    done_pointer,

  output logic          busy
);

  localparam int ENTRY_BITS = $clog2(DISP_CREDITS);
  localparam int CREDIT_BITS = $clog2(PREQ_CREDITS + 1);

  // Descriptor store
  logic              entry_raw [DISP_CREDITS];
  logic [31:0]       entry_address [DISP_CREDITS];
  logic [3:0]        entry_length [DISP_CREDITS];
  logic [15:0]       entry_width0 [DISP_CREDITS];
  logic [15:0]       entry_width1 [DISP_CREDITS];
  logic [15:0]       entry_tag [DISP_CREDITS];
  logic [5:0]        entry_base [DISP_CREDITS];
  logic [DISP_CREDITS-1:0] entry_based;

  logic [ENTRY_BITS:0] write_pointer;
  logic [ENTRY_BITS:0] fetch_pointer;
  logic [ENTRY_BITS:0] load_pointer;
  logic [ENTRY_BITS:0] release_pointer;
  logic [3:0]          sector;

  // Ring of sector slots
  logic [5:0]             free_pointer;
  logic [CREDIT_BITS-1:0] credits;
  logic                   issue;
  logic                   fetch_last;
  logic                   free;
  logic                   release_entry;

  logic [ENTRY_BITS-1:0] write_entry;
  logic [ENTRY_BITS-1:0] fetch_entry;
  logic [ENTRY_BITS-1:0] load_entry;

  assign write_entry = write_pointer[ENTRY_BITS-1:0];
  assign fetch_entry = fetch_pointer[ENTRY_BITS-1:0];
  assign load_entry = load_pointer[ENTRY_BITS-1:0];

  // Issue from flags that were settled in the previous cycle
  logic entry_waiting;
  logic credit_left;
  logic ring_space;

  assign issue = entry_waiting && credit_left && ring_space;
  assign fetch_last = sector == entry_length[fetch_entry];
  assign free = (free_pointer != done_pointer) && sector_valid[free_pointer[4:0]];
  assign release_entry = (release_pointer != load_pointer) && (release_pointer != fetch_pointer);

  // Accept a descriptor
  always_ff @(posedge clk) begin
    if (dispatch_valid) begin
      entry_raw[write_entry] <= dispatch_raw;
      entry_address[write_entry] <= dispatch_address;
      entry_length[write_entry] <= dispatch_length;
      entry_width0[write_entry] <= dispatch_width0;
      entry_width1[write_entry] <= dispatch_width1;
      entry_tag[write_entry] <= dispatch_tag;
    end
    if (issue && sector == 4'd0) begin
      entry_base[fetch_entry] <= allocate_pointer;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_based <= '0;
    end else begin
      if (dispatch_valid) begin
        entry_based[write_entry] <= 1'b0;
      end
      if (issue && sector == 4'd0) begin
        entry_based[fetch_entry] <= 1'b1;
      end
    end
  end

  // Next pointers and counts
  logic [ENTRY_BITS:0]    write_next;
  logic [ENTRY_BITS:0]    fetch_next;
  logic [5:0]             allocate_next;
  logic [5:0]             free_next;
  logic [CREDIT_BITS-1:0] credits_next;

  always_comb begin
    write_next = write_pointer + (ENTRY_BITS+1)'(dispatch_valid);
    fetch_next = fetch_pointer + (ENTRY_BITS+1)'(issue && fetch_last);
    allocate_next = allocate_pointer + 6'(issue);
    free_next = free_pointer + 6'(free);
    credits_next = credits + CREDIT_BITS'(request_credit) - CREDIT_BITS'(issue);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      fetch_pointer <= '0;
      load_pointer <= '0;
      release_pointer <= '0;
      sector <= 4'd0;
      allocate_pointer <= 6'd0;
      free_pointer <= 6'd0;
      credits <= CREDIT_BITS'(PREQ_CREDITS);
      entry_waiting <= 1'b0;
      credit_left <= 1'b1;
      ring_space <= 1'b1;
    end else begin
      write_pointer <= write_next;
      fetch_pointer <= fetch_next;
      allocate_pointer <= allocate_next;
      free_pointer <= free_next;
      credits <= credits_next;
      entry_waiting <= fetch_next != write_next;
      credit_left <= credits_next != '0;
      ring_space <= (allocate_next - free_next) != 6'(RING_SECTORS);
      if (issue) begin
        sector <= fetch_last ? 4'd0 : sector + 4'd1;
      end
      if (descriptor_take) begin
        load_pointer <= load_pointer + 1'b1;
      end
      if (release_entry) begin
        release_pointer <= release_pointer + 1'b1;
      end
    end
  end

  // Mark filled sectors, clear freed ones
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sector_valid <= '0;
    end else begin
      if (fill_valid && fill_half) begin
        sector_valid[fill_slot] <= 1'b1;
      end
      if (free) begin
        sector_valid[free_pointer[4:0]] <= 1'b0;
      end
    end
  end

  // Request stage, the address sum follows in the output register
  logic [31:0] request_base;
  logic [3:0]  request_sector;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      request_base <= entry_address[fetch_entry];
      request_sector <= sector;
      request_slot <= allocate_pointer[4:0];
    end
  end

  assign request_address = request_base + 32'(request_sector);


  assign descriptor_ready = (load_pointer != write_pointer) && entry_based[load_entry];
  assign descriptor_raw = entry_raw[load_entry];
  assign descriptor_length = entry_length[load_entry];
  assign descriptor_width0 = entry_width0[load_entry];
  assign descriptor_width1 = entry_width1[load_entry];
  assign descriptor_tag = entry_tag[load_entry];
  assign descriptor_base = entry_base[load_entry];

  assign dispatch_release = release_entry;

  assign busy = (write_pointer != release_pointer) || (allocate_pointer != free_pointer) || request_valid;

endmodule
