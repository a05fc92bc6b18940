// bingata-cdec top level

module bingata_cdec (
  input  logic         clk,
  input  logic         rst_n,

  // Tile requests
  input  logic         tile_req_valid,
  output logic         tile_req_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]  tile_req_data,
  /* verilator lint_on UNUSEDSIGNAL */

  // Tile returns
  output logic         tile_ret_valid,
  input  logic         tile_ret_ready,
  output logic [511:0] tile_ret_data,
  output logic [15:0]  tile_ret_tag,
  output logic [3:0]   tile_ret_quad,

  // Memory requests
  output logic         mem_req_valid,
  input  logic         mem_req_ready,
  output logic [31:0]  mem_req_addr,
  output logic [7:0]   mem_req_id,

  // Memory returns
  input  logic         mem_ret_valid,
  input  logic [511:0] mem_ret_data,
  input  logic [7:0]   mem_ret_id,
  output logic         mem_ret_credit,

  // Register port
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,
  input  logic         cfg_req,
  output logic         cfg_ack,
  input  logic         cfg_write,
  input  logic [5:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic [31:0]  cfg_rdata,

  // Test
  input  logic         tck,
  input  logic         tms,
  input  logic         tdi,
  // Clears the TAP's flops asynchronously and its synchronizers synchronously
  /* verilator lint_off SYNCASYNCNET */
  input  logic         trst_n,
  /* verilator lint_on SYNCASYNCNET */
  output logic         tdo,
  input  logic         test_mode,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [16:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [16:0]  scan_out
);

  localparam int GATE_META = 0;
  localparam int GATE_DISPATCH = 1;
  localparam int GATE_CLEAR = 2;
  localparam int GATE_MEM_REQ = 3;
  localparam int GATE_MEM_RET = 4;
  localparam int GATE_FILL = 5;
  localparam int GATE_MERGE = 9;
  localparam int GATE_PIXEL = 10;
  localparam int GATE_MBIST = 14;
  localparam int GATES = 15;

  // Resets
  logic rst_n_sync;
  logic cfg_rst_n_sync;

  cdec_reset_sync u_core_reset (
    .clk(clk),
    .rst_n(rst_n),
    .sync_rst_n(rst_n_sync)
  );

  cdec_reset_sync u_cfg_reset (
    .clk(cfg_clk),
    .rst_n(cfg_rst_n),
    .sync_rst_n(cfg_rst_n_sync)
  );

  // Clocks
  logic [GATES-1:0] gate_request;
  logic [GATES-1:0] clock_on;
  logic [GATES-1:0] gated_clk;
  logic [3:0]       part_active;
  logic             memory_pending;
  logic             idle;

  // Register copies and reset sequence
  logic [3:0]        part_enable;
  logic [31:0]       header_base;
  logic [15:0][31:0] clear_color;
  logic              cfg_sweep_start;
  logic              sequence_done;

  // Tile request buffer
  logic        request_valid;
  logic [31:0] request_index;
  logic [15:0] request_tag;
  logic        request_pop;
  logic        tile_taken;

  // Metadata cache
  logic         miss_valid;
  logic [31:0]  miss_address;
  logic [3:0]   miss_entry;
  logic         miss_grant;
  logic         header_valid;
  logic [3:0]   header_entry;
  logic [511:0] header_sector;
  logic         header_queued;
  logic         header_ready;
  logic         result_valid;
  logic [15:0]  result_tag;
  logic [1:0]   result_mode;
  logic [3:0]   result_clear_index;
  logic [3:0]   result_length;
  logic [31:0]  result_address;
  logic [15:0]  result_width0;
  logic [15:0]  result_width1;
  logic         result_ready;
  logic         result_clear;
  logic         sweeping;
  logic         meta_busy;

  // Dispatch and clear expansion
  logic        dispatch_ready;
  logic [3:0]  dispatched;
  logic        dispatch_busy;
  logic        clear_ready;
  logic        clear_valid;
  logic [31:0] clear_beat_color;
  logic [15:0] clear_tag;
  logic [3:0]  clear_quad;
  logic        clear_grant;
  logic        clear_busy;

  // Memory ports
  logic       memory_sent;
  logic       memory_open;
  logic       mem_req_busy;
  logic       memory_captured;
  logic       mem_ret_busy;
  logic [3:0] fill_busy;
  logic [3:0] fill_wake;

  // Return merge
  logic [3:0] part_done;
  logic       tile_returned;
  logic       merge_busy;
  logic       merge_wake;
  logic [3:0] pixel_busy;

  // Memory BIST
  logic         bist_request;
  logic         bist_ack;
  logic         bist_running;
  logic         bist_done;
  logic         bist_top_fail;
  logic [3:0]   bist_part_fail;
  logic         bist_active;
  logic         bist_sweep_start;
  logic         bist_mode;
  logic         bist_enable;
  logic         bist_write;
  logic [7:0]   bist_address;
  logic         bist_pattern;
  logic [127:0] bist_data_way0;
  logic [127:0] bist_data_way1;
  logic [63:0]  bist_tag_word;
  logic         mbist_busy;

  // Partition ports
  logic [3:0]        disp_valid;
  logic [3:0]        disp_raw;
  logic [3:0][31:0]  disp_addr;
  logic [3:0][3:0]   disp_len;
  logic [3:0][15:0]  disp_width0;
  logic [3:0][15:0]  disp_width1;
  logic [3:0][15:0]  disp_tag;
  logic [3:0]        disp_credit;
  logic [3:0]        preq_valid;
  logic [3:0][31:0]  preq_addr;
  logic [3:0][4:0]   preq_slot;
  logic [3:0]        preq_credit;
  logic [3:0]        fill_valid;
  logic [3:0][4:0]   fill_slot;
  logic [3:0]        fill_half;
  logic [3:0][255:0] fill_data;
  logic [3:0]        ret_valid;
  logic [3:0][127:0] ret_data;
  logic [3:0][15:0]  ret_tag;
  logic [3:0][3:0]   ret_quad;
  logic [3:0][1:0]   ret_pixel;
  logic [3:0]        ret_credit;
  logic [3:0]        mbist_start;
  logic [3:0]        mbist_done;
  logic [3:0]        mbist_fail;
  logic [3:0][3:0]   part_scan_out;

  // Gate requests: own work, or work arriving from a unit that is awake
  assign result_clear = result_mode == 2'd0 || result_mode == 2'd3;

  always_comb begin
    gate_request[GATE_META] = meta_busy || request_valid || bist_active;
    gate_request[GATE_DISPATCH] = dispatch_busy || (result_valid && !result_clear);
    gate_request[GATE_CLEAR] = clear_busy || (result_valid && result_clear);
    // A partition requests a tile's stated sectors until it returns the tile's dispatch
    // credit, which can be long after the tile's last quad, so mem_req stays open while
    // any dispatch credit is out.
    gate_request[GATE_MEM_REQ] = mem_req_busy || miss_valid || dispatch_busy;
    gate_request[GATE_MEM_RET] = mem_ret_busy || memory_pending || memory_open;
    gate_request[GATE_MERGE] = merge_busy || merge_wake;
    gate_request[GATE_MBIST] = mbist_busy;
    for (int p = 0; p < 4; p++) begin
      gate_request[GATE_FILL + p] = fill_busy[p] || fill_wake[p];
      gate_request[GATE_PIXEL + p] = pixel_busy[p] || part_active[p];
    end
  end

  cdec_clock_ctrl #(
    .GATES(GATES)
  ) u_clock_ctrl (
    .clk(clk),
    .rst_n_sync(rst_n_sync),
    .test_mode(test_mode),
    .request(gate_request),
    .clock_on(clock_on),
    .gated_clk(gated_clk),
    .dispatched(dispatched),
    .part_done(part_done),
    .part_active(part_active),
    .memory_sent(memory_sent),
    .memory_captured(memory_captured),
    .memory_pending(memory_pending),
    .tile_taken(tile_taken),
    .tile_returned(tile_returned),
    .idle(idle)
  );

  cdec_cfg_regs u_cfg_regs (
    .cfg_clk(cfg_clk),
    .cfg_rst_n_sync(cfg_rst_n_sync),
    .cfg_req(cfg_req),
    .cfg_ack(cfg_ack),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rdata(cfg_rdata),
    .clk(clk),
    .rst_n_sync(rst_n_sync),
    .part_enable(part_enable),
    .header_base(header_base),
    .clear_color(clear_color),
    .sweep_start(cfg_sweep_start),
    .sweeping(sweeping),
    .idle(idle),
    .sequence_done(sequence_done)
  );

  cdec_tile_req u_tile_req (
    .clk(clk),
    .rst_n_sync(rst_n_sync),
    .accept_enable(sequence_done && !bist_active),
    .tile_req_valid(tile_req_valid),
    .tile_req_ready(tile_req_ready),
    .tile_req_data(tile_req_data[47:0]),
    .head_valid(request_valid),
    .head_index(request_index),
    .head_tag(request_tag),
    .head_pop(request_pop),
    .taken(tile_taken)
  );

  cdec_meta_cache u_meta_cache (
    .clk(gated_clk[GATE_META]),
    .free_clk(clk),
    .rst_n_sync(rst_n_sync),
    .clock_on(clock_on[GATE_META]),
    .header_base(header_base),
    .request_valid(request_valid),
    .request_index(request_index),
    .request_tag(request_tag),
    .request_pop(request_pop),
    .miss_valid(miss_valid),
    .miss_address(miss_address),
    .miss_entry(miss_entry),
    .miss_grant(miss_grant),
    .header_valid(header_valid),
    .header_entry(header_entry),
    .header_sector(header_sector),
    .header_queued(header_queued),
    .header_ready(header_ready),
    .result_valid(result_valid),
    .result_tag(result_tag),
    .result_mode(result_mode),
    .result_clear_index(result_clear_index),
    .result_length(result_length),
    .result_address(result_address),
    .result_width0(result_width0),
    .result_width1(result_width1),
    .result_ready(result_ready),
    .sweep_start(cfg_sweep_start || bist_sweep_start),
    .sweeping(sweeping),
    .busy(meta_busy),
    .bist_mode(bist_mode),
    .bist_enable(bist_enable),
    .bist_write(bist_write),
    .bist_address(bist_address),
    .bist_pattern(bist_pattern),
    .bist_data_way0(bist_data_way0),
    .bist_data_way1(bist_data_way1),
    .bist_tag_word(bist_tag_word)
  );

  assign result_ready = result_clear ? clear_ready : dispatch_ready;

  cdec_dispatch u_dispatch (
    .clk(gated_clk[GATE_DISPATCH]),
    .rst_n_sync(rst_n_sync),
    .clock_on(clock_on[GATE_DISPATCH]),
    .part_enable(part_enable),
    .tile_valid(result_valid && !result_clear),
    .tile_raw(result_mode == 2'd2),
    .tile_address(result_address),
    .tile_length(result_length),
    .tile_width0(result_width0),
    .tile_width1(result_width1),
    .tile_tag(result_tag),
    .tile_ready(dispatch_ready),
    .disp_valid(disp_valid),
    .disp_raw(disp_raw),
    .disp_addr(disp_addr),
    .disp_len(disp_len),
    .disp_width0(disp_width0),
    .disp_width1(disp_width1),
    .disp_tag(disp_tag),
    .disp_credit(disp_credit),
    .dispatched(dispatched),
    .busy(dispatch_busy)
  );

  cdec_clear_expand u_clear_expand (
    .clk(gated_clk[GATE_CLEAR]),
    .rst_n_sync(rst_n_sync),
    .clock_on(clock_on[GATE_CLEAR]),
    .clear_color(clear_color),
    .tile_valid(result_valid && result_clear),
    .tile_clear_index(result_clear_index),
    .tile_tag(result_tag),
    .tile_ready(clear_ready),
    .beat_valid(clear_valid),
    .beat_color(clear_beat_color),
    .beat_tag(clear_tag),
    .beat_quad(clear_quad),
    .beat_grant(clear_grant),
    .busy(clear_busy)
  );

  cdec_mem_req u_mem_req (
    .clk(gated_clk[GATE_MEM_REQ]),
    .rst_n_sync(rst_n_sync),
    .clock_on(clock_on[GATE_MEM_REQ]),
    .miss_valid(miss_valid),
    .miss_address(miss_address),
    .miss_entry(miss_entry),
    .miss_grant(miss_grant),
    .preq_valid(preq_valid),
    .preq_addr(preq_addr),
    .preq_slot(preq_slot),
    .preq_credit(preq_credit),
    .mem_req_valid(mem_req_valid),
    .mem_req_ready(mem_req_ready),
    .mem_req_addr(mem_req_addr),
    .mem_req_id(mem_req_id),
    .sent(memory_sent),
    .open(memory_open),
    .busy(mem_req_busy)
  );

  cdec_mem_ret u_mem_ret (
    .clk(gated_clk[GATE_MEM_RET]),
    .fill_clk(gated_clk[GATE_FILL +: 4]),
    .rst_n_sync(rst_n_sync),
    .fill_on(clock_on[GATE_FILL +: 4]),
    .sequence_done(sequence_done),
    .mem_ret_valid(mem_ret_valid),
    .mem_ret_data(mem_ret_data),
    .mem_ret_id(mem_ret_id),
    .mem_ret_credit(mem_ret_credit),
    .header_valid(header_valid),
    .header_entry(header_entry),
    .header_sector(header_sector),
    .header_queued(header_queued),
    .header_ready(header_ready),
    .fill_valid(fill_valid),
    .fill_slot(fill_slot),
    .fill_half(fill_half),
    .fill_data(fill_data),
    .captured(memory_captured),
    .busy(mem_ret_busy),
    .fill_busy(fill_busy),
    .fill_wake(fill_wake)
  );

  cdec_ret_merge u_ret_merge (
    .clk(gated_clk[GATE_MERGE]),
    .part_clk(gated_clk[GATE_PIXEL +: 4]),
    .rst_n_sync(rst_n_sync),
    .clock_on(clock_on[GATE_MERGE]),
    .ret_valid(ret_valid),
    .ret_data(ret_data),
    .ret_tag(ret_tag),
    .ret_quad(ret_quad),
    .ret_pixel(ret_pixel),
    .ret_credit(ret_credit),
    .clear_valid(clear_valid),
    .clear_color(clear_beat_color),
    .clear_tag(clear_tag),
    .clear_quad(clear_quad),
    .clear_grant(clear_grant),
    .tile_ret_valid(tile_ret_valid),
    .tile_ret_ready(tile_ret_ready),
    .tile_ret_data(tile_ret_data),
    .tile_ret_tag(tile_ret_tag),
    .tile_ret_quad(tile_ret_quad),
    .part_done(part_done),
    .returned(tile_returned),
    .busy(merge_busy),
    .wake(merge_wake),
    .part_busy(pixel_busy)
  );

  cdec_jtag_tap u_jtag_tap (
    .tck(tck),
    .trst_n(trst_n),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .bist_request(bist_request),
    .bist_ack(bist_ack),
    .bist_running(bist_running),
    .bist_done(bist_done),
    .bist_top_fail(bist_top_fail),
    .bist_part_fail(bist_part_fail)
  );

  cdec_mbist u_mbist (
    .clk(gated_clk[GATE_MBIST]),
    .free_clk(clk),
    .rst_n_sync(rst_n_sync),
    .clock_on(clock_on[GATE_MBIST]),
    .start_request(bist_request),
    .start_ack(bist_ack),
    .running(bist_running),
    .done(bist_done),
    .top_fail(bist_top_fail),
    .part_fail(bist_part_fail),
    .may_start(idle && !meta_busy && sequence_done),
    .active(bist_active),
    .sweep_start(bist_sweep_start),
    .bist_mode(bist_mode),
    .bist_enable(bist_enable),
    .bist_write(bist_write),
    .bist_address(bist_address),
    .bist_pattern(bist_pattern),
    .data_way0(bist_data_way0),
    .data_way1(bist_data_way1),
    .tag_word(bist_tag_word),
    .mbist_start(mbist_start),
    .mbist_done(mbist_done),
    .mbist_fail(mbist_fail),
    .busy(mbist_busy)
  );

  // Partitions
  cdec_part u_part0 (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[3:0]),
    .scan_out(part_scan_out[0]),
    .disp_valid(disp_valid[0]),
    .disp_raw(disp_raw[0]),
    .disp_addr(disp_addr[0]),
    .disp_len(disp_len[0]),
    .disp_width0(disp_width0[0]),
    .disp_width1(disp_width1[0]),
    .disp_tag(disp_tag[0]),
    .disp_credit(disp_credit[0]),
    .preq_valid(preq_valid[0]),
    .preq_addr(preq_addr[0]),
    .preq_slot(preq_slot[0]),
    .preq_credit(preq_credit[0]),
    .fill_valid(fill_valid[0]),
    .fill_slot(fill_slot[0]),
    .fill_half(fill_half[0]),
    .fill_data(fill_data[0]),
    .ret_valid(ret_valid[0]),
    .ret_data(ret_data[0]),
    .ret_tag(ret_tag[0]),
    .ret_quad(ret_quad[0]),
    .ret_pixel(ret_pixel[0]),
    .ret_credit(ret_credit[0]),
    .mbist_start(mbist_start[0]),
    .mbist_done(mbist_done[0]),
    .mbist_fail(mbist_fail[0])
  );

  cdec_part u_part1 (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[7:4]),
    .scan_out(part_scan_out[1]),
    .disp_valid(disp_valid[1]),
    .disp_raw(disp_raw[1]),
    .disp_addr(disp_addr[1]),
    .disp_len(disp_len[1]),
    .disp_width0(disp_width0[1]),
    .disp_width1(disp_width1[1]),
    .disp_tag(disp_tag[1]),
    .disp_credit(disp_credit[1]),
    .preq_valid(preq_valid[1]),
    .preq_addr(preq_addr[1]),
    .preq_slot(preq_slot[1]),
    .preq_credit(preq_credit[1]),
    .fill_valid(fill_valid[1]),
    .fill_slot(fill_slot[1]),
    .fill_half(fill_half[1]),
    .fill_data(fill_data[1]),
    .ret_valid(ret_valid[1]),
    .ret_data(ret_data[1]),
    .ret_tag(ret_tag[1]),
    .ret_quad(ret_quad[1]),
    .ret_pixel(ret_pixel[1]),
    .ret_credit(ret_credit[1]),
    .mbist_start(mbist_start[1]),
    .mbist_done(mbist_done[1]),
    .mbist_fail(mbist_fail[1])
  );

  cdec_part u_part2 (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[11:8]),
    .scan_out(part_scan_out[2]),
    .disp_valid(disp_valid[2]),
    .disp_raw(disp_raw[2]),
    .disp_addr(disp_addr[2]),
    .disp_len(disp_len[2]),
    .disp_width0(disp_width0[2]),
    .disp_width1(disp_width1[2]),
    .disp_tag(disp_tag[2]),
    .disp_credit(disp_credit[2]),
    .preq_valid(preq_valid[2]),
    .preq_addr(preq_addr[2]),
    .preq_slot(preq_slot[2]),
    .preq_credit(preq_credit[2]),
    .fill_valid(fill_valid[2]),
    .fill_slot(fill_slot[2]),
    .fill_half(fill_half[2]),
    .fill_data(fill_data[2]),
    .ret_valid(ret_valid[2]),
    .ret_data(ret_data[2]),
    .ret_tag(ret_tag[2]),
    .ret_quad(ret_quad[2]),
    .ret_pixel(ret_pixel[2]),
    .ret_credit(ret_credit[2]),
    .mbist_start(mbist_start[2]),
    .mbist_done(mbist_done[2]),
    .mbist_fail(mbist_fail[2])
  );

  cdec_part u_part3 (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[15:12]),
    .scan_out(part_scan_out[3]),
    .disp_valid(disp_valid[3]),
    .disp_raw(disp_raw[3]),
    .disp_addr(disp_addr[3]),
    .disp_len(disp_len[3]),
    .disp_width0(disp_width0[3]),
    .disp_width1(disp_width1[3]),
    .disp_tag(disp_tag[3]),
    .disp_credit(disp_credit[3]),
    .preq_valid(preq_valid[3]),
    .preq_addr(preq_addr[3]),
    .preq_slot(preq_slot[3]),
    .preq_credit(preq_credit[3]),
    .fill_valid(fill_valid[3]),
    .fill_slot(fill_slot[3]),
    .fill_half(fill_half[3]),
    .fill_data(fill_data[3]),
    .ret_valid(ret_valid[3]),
    .ret_data(ret_data[3]),
    .ret_tag(ret_tag[3]),
    .ret_quad(ret_quad[3]),
    .ret_pixel(ret_pixel[3]),
    .ret_credit(ret_credit[3]),
    .mbist_start(mbist_start[3]),
    .mbist_done(mbist_done[3]),
    .mbist_fail(mbist_fail[3])
  );

  // Scan chains are stitched by the flow, so the top's own output is tied low
  assign scan_out = {1'b0, part_scan_out};

endmodule
