// Test access port

module cdec_jtag_tap (
  input  logic       tck,
  input  logic       trst_n,
  input  logic       tms,
  input  logic       tdi,
  output logic       tdo,

  // Memory BIST, core clock side
  output logic       bist_request,
  input  logic       bist_ack,
  input  logic       bist_running,
  input  logic       bist_done,
  input  logic       bist_top_fail,
  input  logic [3:0] bist_part_fail
);

  localparam logic [3:0] IDCODE = 4'b0001;
  localparam logic [3:0] MBIST = 4'b0100;
  localparam logic [31:0] IDCODE_VALUE = 32'h10C4_0001;

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR_SCAN,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR_SCAN,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } tap_state_t;

  // Status from the core clock
  // The synchronizers take trst_n as their synchronous clear. Whatever they
  // hold while trst_n is low is ignored, because their readers are held in
  // reset, and the first stage is already low when the second one is released.
  logic       ack_sync;
  logic       running_sync;
  logic       done_sync;
  logic [6:0] status_sync;

  cdec_bit_sync u_ack (
    .clk(tck),
    .rst_n(trst_n),
    .data_in(bist_ack),
    .data_out(ack_sync)
  );

  cdec_bit_sync u_running (
    .clk(tck),
    .rst_n(trst_n),
    .data_in(bist_running),
    .data_out(running_sync)
  );

  cdec_bit_sync u_done (
    .clk(tck),
    .rst_n(trst_n),
    .data_in(bist_done),
    .data_out(done_sync)
  );

  // State machine
  tap_state_t state;
  tap_state_t state_next;

  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE: state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_DR_SCAN: state_next = tms ? SELECT_IR_SCAN : CAPTURE_DR;
      CAPTURE_DR: state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_IR_SCAN: state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR: state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: state_next = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR: state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      default: state_next = TEST_LOGIC_RESET;
    endcase
  end

  // Reset the TAP's own flops straight from trst_n. The tester holds tms
  // high while trst_n rises, so every flop's next value equals its reset
  // value at the first edges and the release needs no synchronizer.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // Instruction register
  logic [3:0] instruction;
  logic [3:0] instruction_shift;

  // Latch the instruction on the falling edge, as IEEE 1149.1 has it, so that
  // it holds while TCK stops at 0 after Update-IR
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction <= IDCODE;
    end else if (state == TEST_LOGIC_RESET) begin
      instruction <= IDCODE;
    end else if (state == UPDATE_IR) begin
      instruction <= instruction_shift;
    end
  end

  always_ff @(posedge tck) begin
    if (state == CAPTURE_IR) begin
      instruction_shift <= 4'b0101;
    end else if (state == SHIFT_IR) begin
      instruction_shift <= {tdi, instruction_shift[3:1]};
    end
  end

  // Data registers share one shift register, with tdi entering at the
  // selected register's top bit
  logic [31:0] data_shift;

  always_ff @(posedge tck) begin
    if (state == CAPTURE_DR) begin
      if (instruction == IDCODE) begin
        data_shift <= IDCODE_VALUE;
      end else if (instruction == MBIST) begin
        data_shift <= {25'd0, status_sync};
      end else begin
        data_shift <= 32'd0;
      end
    end else if (state == SHIFT_DR) begin
      if (instruction == IDCODE) begin
        data_shift <= {tdi, data_shift[31:1]};
      end else if (instruction == MBIST) begin
        data_shift <= {24'd0, tdi, data_shift[7:1]};
      end else begin
        data_shift <= {31'd0, tdi};
      end
    end
  end

  // BIST start request
  // Raise the request on the falling edge in Update-DR, so that the core sees
  // it while TCK stops at 0. It stays high until the acknowledge has crossed.
  logic start;
  logic start_wait;

  assign start = state == UPDATE_DR && instruction == MBIST && data_shift[0] && !ack_sync;

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      bist_request <= 1'b0;
    end else if (start) begin
      bist_request <= 1'b1;
    end else if (ack_sync) begin
      bist_request <= 1'b0;
    end
  end

  // Hide done and the fail bits from the start until the handshake is over,
  // so the capture after a start never shows the last run. The core raises
  // its acknowledge only after it has cleared done, so the synchronized done
  // holds the new value by the time the acknowledge has crossed back low.
  assign start_wait = bist_request || ack_sync;

  // Qualify the fail bits by done
  // The core sets done and the fail bits at one clk edge and clears them at
  // one edge, so the fail bits need no synchronizers of their own. They are
  // taken at the first edge that sees done, and done reads 1 two edges later
  // only if done_sync has stayed high. The sample lies well clear of any
  // change of the fail bits, and they are steady for two edges before done
  // reads 1.
  logic       done_valid;
  logic [2:0] done_history;
  logic [4:0] fail_hold;

  assign done_valid = done_sync && !start_wait;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      done_history <= 3'd0;
      fail_hold <= 5'd0;
    end else begin
      done_history <= {done_history[1:0] & {2{done_valid}}, done_valid};
      if (!done_valid) begin
        fail_hold <= 5'd0;
      end else if (!done_history[0]) begin
        fail_hold <= {bist_part_fail, bist_top_fail};
      end
    end
  end

  // Show done two edges after the fail bits were taken, and the fail bits only
  // with it
  logic done_shown;

  assign done_shown = done_history[2] && done_valid;

  // Keep bit 0 up from a start that the core has taken until done shows
  // Done shows several edges after running has fallen, and later still when
  // the start's handshake is still open because TCK stopped after the start.
  // Bit 0 is held through that gap while the synchronized done is high. The
  // running and done synchronizers can also resolve the end of a run one edge
  // apart, so bit 0 is held one edge after the synchronized running falls.
  // The last run's done also holds bit 0 from the Update-DR of a new start
  // until the core takes it, a few clk cycles, before any capture can follow.
  logic running_last;
  logic run_shown;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      running_last <= 1'b0;
    end else begin
      running_last <= running_sync;
    end
  end

  assign run_shown = running_sync || running_last || (done_sync && !done_shown);

  assign status_sync = {fail_hold & {5{done_shown}}, done_shown, run_shown};

  // Test data out, on the falling edge
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tdo <= instruction_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo <= data_shift[0];
    end else begin
      tdo <= 1'b0;
    end
  end

endmodule
