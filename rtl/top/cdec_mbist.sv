// Memory BIST controller

module cdec_mbist (
  input  logic         clk,
  input  logic         free_clk,
  input  logic         rst_n_sync,
  input  logic         clock_on,

  // Test access port
  input  logic         start_request,
  output logic         start_ack,
  output logic         running,
  output logic         done,
  output logic         top_fail,
  output logic [3:0]   part_fail,

  // Core state
  input  logic         may_start,
  output logic         active,
  output logic         sweep_start,

  // Top SRAMs
  output logic         bist_mode,
  output logic         bist_enable,
  output logic         bist_write,
  output logic [7:0]   bist_address,
  output logic         bist_pattern,
  input  logic [127:0] data_way0,
  input  logic [127:0] data_way1,
  input  logic [63:0]  tag_word,

  // Partition controllers
  output logic [3:0]   mbist_start,
  input  logic [3:0]   mbist_done,
  input  logic [3:0]   mbist_fail,

  output logic         busy
);

  typedef enum logic [1:0] {
    IDLE,
    SETTLE,
    MARCH,
    WAIT_PARTS
  } state_t;

  // Start handshake with the test clock
  // The request synchronizer has no reset, and rst_n takes its output as
  // already acknowledged. The TAP drops its request only on TCK edges, so a
  // request still held while TCK is stopped must not start a second run after
  // the reset.
  logic request_sync;
  logic start_pending;
  logic begin_run;

  cdec_bit_sync u_request (
    .clk(free_clk),
    .rst_n(1'b1),
    .data_in(start_request),
    .data_out(request_sync)
  );

  // Acknowledge a start once it has cleared done and the fail bits, or at
  // once while a run is in progress, which ignores it. The TAP hides done
  // until the acknowledge has crossed, so it never shows the last run's done
  // after a new start.
  always_ff @(posedge free_clk) begin
    if (!rst_n_sync) begin
      start_ack <= request_sync;
      start_pending <= 1'b0;
    end else begin
      if (request_sync && !start_ack) begin
        if (running) begin
          start_ack <= 1'b1;
        end else begin
          start_pending <= 1'b1;
        end
      end else if (!request_sync && start_ack) begin
        start_ack <= 1'b0;
      end
      if (begin_run) begin
        start_pending <= 1'b0;
      end
    end
  end

  // March C- sequence: w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, r0
  state_t     state;
  logic [1:0] settle;
  logic [2:0] element;
  logic       phase;
  logic       element_last;
  logic       down;
  logic       read_step;
  logic       expected;
  logic       compare;
  logic       compare_value;
  logic [3:0] done_seen;
  logic [3:0] mbist_fail_seen;
  logic       mismatch;

  assign begin_run = clock_on && state == SETTLE && settle == 2'd3 && may_start;
  assign down = element == 3'd3 || element == 3'd4;
  assign element_last = down ? bist_address == 8'd0 : bist_address == 8'd255;
  assign read_step = element == 3'd5 || (element != 3'd0 && !phase);
  assign expected = element == 3'd2 || element == 3'd4;

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      state <= IDLE;
      settle <= 2'd0;
      element <= 3'd0;
      phase <= 1'b0;
      bist_address <= 8'd0;
      running <= 1'b0;
      done <= 1'b0;
      top_fail <= 1'b0;
      part_fail <= 4'd0;
      mbist_start <= 4'd0;
      sweep_start <= 1'b0;
    end else begin
      mbist_start <= 4'd0;
      sweep_start <= 1'b0;
      case (state)
        IDLE: begin
          settle <= 2'd0;
          if (start_pending) begin
            state <= SETTLE;
            running <= 1'b1;
            done <= 1'b0;
            top_fail <= 1'b0;
            part_fail <= 4'd0;
          end
        end
        SETTLE: begin
          if (!may_start) begin
            settle <= 2'd0;
          end else if (settle != 2'd3) begin
            settle <= settle + 2'd1;
          end
          if (begin_run) begin
            state <= MARCH;
            mbist_start <= 4'hF;
            element <= 3'd0;
            phase <= 1'b0;
            bist_address <= 8'd0;
          end
        end
        MARCH: begin
          if (element == 3'd0 || element == 3'd5 || phase) begin
            phase <= 1'b0;
            if (element_last) begin
              element <= element + 3'd1;
              bist_address <= element == 3'd2 || element == 3'd3 ? 8'd255 : 8'd0;
              if (element == 3'd5) begin
                state <= WAIT_PARTS;
              end
            end else begin
              bist_address <= down ? bist_address - 8'd1 : bist_address + 8'd1;
            end
          end else begin
            phase <= 1'b1;
          end
        end
        WAIT_PARTS: begin
          if (done_seen == 4'hF && !compare) begin
            state <= IDLE;
            running <= 1'b0;
            done <= 1'b1;
            part_fail <= mbist_fail_seen;
            sweep_start <= 1'b1;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
      if (compare && mismatch) begin
        top_fail <= 1'b1;
      end
    end
  end

  // SRAM drive
  assign bist_mode = state == MARCH || compare;
  assign bist_enable = state == MARCH;
  assign bist_write = state == MARCH && !read_step;
  assign bist_pattern = element == 3'd1 || element == 3'd3 ? 1'b1 : 1'b0;

  // Compare the word read in the previous cycle
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      compare <= 1'b0;
      compare_value <= 1'b0;
    end else begin
      compare <= state == MARCH && read_step;
      compare_value <= expected;
    end
  end

  assign mismatch = data_way0 != {128{compare_value}} || data_way1 != {128{compare_value}}
                    || tag_word != {64{compare_value}};

  // Partition status registers
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      done_seen <= 4'd0;
      mbist_fail_seen <= 4'd0;
    end else begin
      done_seen <= mbist_done;
      mbist_fail_seen <= mbist_fail;
    end
  end

  assign active = start_pending || running;
  assign busy = state != IDLE || start_pending || compare || mbist_start != 4'd0 || sweep_start;

endmodule
