// TAP status crossing testbench

module tap_status_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [3:0] IR_MBIST = 4'b0100;
  localparam real TCK_NS = 20.0;

  // Core clock periods, faster and slower than TCK and close to it
  localparam int PERIODS = 7;
  localparam real CLK_NS [PERIODS] = '{1.111, 2.93, 7.7, 19.37, 20.61, 33.3, 47.9};
  localparam int LENGTHS = 4;

  logic tck = 1'b0;
  logic clk = 1'b0;
  logic trst_n = 1'b0;
  logic tms;
  logic tdi;
  logic tdo;
  real clk_period_ns = 1.111;

  // Core side of the BIST handshake
  logic       bist_request;
  logic       bist_ack = 1'b0;
  logic       running = 1'b0;
  logic       done = 1'b0;
  logic       top_fail = 1'b0;
  logic [3:0] part_fail = 4'd0;

  cdec_jtag_tap u_tap (
    .tck           (tck),
    .trst_n        (trst_n),
    .tms           (tms),
    .tdi           (tdi),
    .tdo           (tdo),
    .bist_request  (bist_request),
    .bist_ack      (bist_ack),
    .bist_running  (running),
    .bist_done     (done),
    .bist_top_fail (top_fail),
    .bist_part_fail(part_fail)
  );

  cdec_tb_tap_driver u_driver (
    .tck    (tck),
    .trst_n (trst_n),
    .tms    (tms),
    .tdi    (tdi),
    .tdo    (tdo)
  );

  // Clocks, asynchronous to each other
  initial begin
    forever begin
      #(TCK_NS / 2.0);
      tck = ~tck;
    end
  end

  initial begin
    #0.37;
    forever begin
      #(clk_period_ns / 2.0);
      clk = ~clk;
    end
  end

  // Core model: the start is synchronized and acknowledged as the BIST controller
  // does, and the end of a run sets done and the fail bits at one clk edge
  logic       request_meta = 1'b0;
  logic       request_sync = 1'b0;
  logic       start_pending = 1'b0;
  int         run_cycles = 8;
  logic [4:0] run_fails = 5'b00001;
  logic [4:0] fails_left = 5'b00000;
  int         cycles_left = 0;
  int         runs_ended = 0;
  real        done_ns = 0.0;

  always @(posedge clk) begin
    request_meta <= bist_request;
    request_sync <= request_meta;

    if (request_sync && !bist_ack) begin
      bist_ack <= 1'b1;
      if (!running) begin
        start_pending <= 1'b1;
      end
    end else if (!request_sync && bist_ack) begin
      bist_ack <= 1'b0;
    end

    if (start_pending) begin
      start_pending <= 1'b0;
      running <= 1'b1;
      done <= 1'b0;
      top_fail <= 1'b0;
      part_fail <= 4'd0;
      cycles_left <= run_cycles;
      fails_left <= run_fails;
    end else if (running) begin
      if (cycles_left == 0) begin
        running <= 1'b0;
        done <= 1'b1;
        {part_fail, top_fail} <= fails_left;
        done_ns = $realtime;
        runs_ended++;
      end else begin
        cycles_left <= cycles_left - 1;
      end
    end
  end

  // The fail bits must have settled at tck by the edge before the one at which
  // done rises, so that no capture can pair a new done with old fail bits
  int order_errors = 0;

  property fails_settled_before_done;
    @(posedge tck) disable iff (!trst_n)
      $rose(u_tap.status_sync[1]) |-> $stable(u_tap.status_sync[6:2]) && $past($stable(u_tap.status_sync[6:2]));
  endproperty

  assert property (fails_settled_before_done)
    else begin
      order_errors++;
      $error("status_sync done rose with fail bits %05b, %05b and %05b at the last three TCK edges, clk period %0.3f ns",
             $past(u_tap.status_sync[6:2], 2), $past(u_tap.status_sync[6:2]), $sampled(u_tap.status_sync[6:2]), clk_period_ns);
    end

  // Count the rises of done at tck, so that a run that never tested the order fails
  int done_rises = 0;
  logic done_before = 1'b0;

  always @(posedge tck) begin
    if (trst_n && u_tap.status_sync[1] === 1'b1 && done_before === 1'b0) begin
      done_rises++;
    end
    done_before = trst_n ? u_tap.status_sync[1] : 1'b0;
  end

  // Watchdog
  initial begin
    #2ms;
    $error("watchdog: the testbench did not reach its end");
    $display("TAP_STATUS FAIL");
    $finish;
  end

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $error("%s", message);
  endtask

  // One run from an Update-DR start until a capture reads done
  task automatic run_once(input int cycles, input logic [4:0] fails);
    logic [63:0] bits;
    int rises;
    int runs;
    int polls;

    run_cycles = cycles;
    run_fails = fails;
    rises = done_rises;
    runs = runs_ended;
    u_driver.scan_dr(64'h01, 8, bits);

    // Let the run end in the model, then capture until done reads 1
    polls = 0;
    while (runs_ended == runs && polls < 200) begin
      u_driver.idle(1);
      polls++;
    end
    polls = 0;
    do begin
      u_driver.idle(2);
      u_driver.scan_dr(64'h00, 8, bits);
      polls++;
    end while (!(bits[1] && !bits[0]) && polls < 20);

    $display("tap_status: clk %0.3f ns, run of %0d cycles, done %0.1f ns after a rising TCK edge, capture %08b", clk_period_ns,
             cycles, done_ns - TCK_NS / 2.0 - TCK_NS * $floor((done_ns - TCK_NS / 2.0) / TCK_NS), bits[7:0]);
    if (!(bits[1] && !bits[0])) begin
      fail($sformatf("no capture read done in %0d polls, last %08b", polls, bits[7:0]));
    end else if (bits[6:2] !== fails) begin
      fail($sformatf("capture reads done with fail bits %05b, the run failed %05b", bits[6:2], fails));
    end
    if (done_rises == rises) begin
      fail("status_sync done never rose at tck in this run, so the order was not checked");
    end
  endtask

  initial begin
    logic [3:0] captured;
    int run;

    $timeformat(-9, 3, " ns", 0);

    // Reset the TAP with TCK running and select MBIST
    repeat (3) @(posedge tck);
    #3.0;
    trst_n = 1'b1;
    u_driver.reset_by_tms();
    u_driver.scan_ir(IR_MBIST, captured);
    if (captured !== 4'b0101) begin
      fail($sformatf("IR captured %04b, expected 0101", captured));
    end

    // Runs that end at many phases of TCK, with a new fail pattern each time
    run = 0;
    for (int period = 0; period < PERIODS; period++) begin
      clk_period_ns = CLK_NS[period];
      for (int length = 0; length < LENGTHS; length++) begin
        run_once(int'($ceil((60.0 + 97.0 * length) / clk_period_ns)), 5'(1 + (7 * run) % 31));
        run++;
      end
    end

    $display("tap_status: %0d runs, done rose %0d times at tck, %0d order errors, %0d other errors", run, done_rises, order_errors,
             errors);
    if (order_errors == 0 && errors == 0 && u_driver.errors == 0) begin
      $display("TAP_STATUS PASS");
    end else begin
      $display("TAP_STATUS FAIL");
    end
    $finish;
  end

endmodule
