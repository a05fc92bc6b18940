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
  int         runs_taken = 0;
  logic       done_at_take = 1'b0;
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
      runs_taken <= runs_taken + 1;
      done_at_take <= done;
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

  // The held fail bits must have settled at tck by the edge before the one at
  // which done rises, and show with done, so that no capture can pair a new done
  // with old fail bits
  int order_errors = 0;

  property fails_settled_before_done;
    @(posedge tck) disable iff (!trst_n)
      $rose(u_tap.status_sync[1]) |-> $stable(u_tap.fail_hold) && $past($stable(u_tap.fail_hold))
                                      && u_tap.status_sync[6:2] == u_tap.fail_hold;
  endproperty

  assert property (fails_settled_before_done)
    else begin
      order_errors++;
      $error("status_sync done rose with held fail bits %05b, %05b and %05b at the last three TCK edges, showing %05b, clk period %0.3f ns",
             $past(u_tap.fail_hold, 2), $past(u_tap.fail_hold), $sampled(u_tap.fail_hold), $sampled(u_tap.status_sync[6:2]),
             clk_period_ns);
    end

  // From a start that the model has taken until done shows, every TCK edge must
  // see bit 0 or bit 1 set, and no edge may see fail bits without done.
  // A run taken while done was low has nothing to hold bit 0 up until running has
  // crossed, so its first two edges are let pass. At core speed the take comes
  // before the first rising edge after the Update-DR, and running has crossed by
  // the earliest capture, at the third.
  int runs_followed = 0;
  logic awaiting_done = 1'b0;
  int edges_since_take = 0;
  int edges_checked = 0;
  int gap_errors = 0;
  int early_fail_errors = 0;

  always @(posedge tck) begin
    if (!trst_n) begin
      awaiting_done = 1'b0;
      runs_followed = runs_taken;
    end else begin
      if (runs_followed != runs_taken) begin
        runs_followed = runs_taken;
        awaiting_done = 1'b1;
        edges_since_take = 0;
      end

      if (awaiting_done) begin
        edges_since_take++;
        edges_checked++;
        if (u_tap.status_sync[0] !== 1'b1 && u_tap.status_sync[1] !== 1'b1 && (done_at_take || edges_since_take > 2)) begin
          gap_errors++;
          if (gap_errors <= 20) begin
            $error("status_sync reads %07b at TCK edge %0d after the model took the start, neither running nor done, clk period %0.3f ns",
                   u_tap.status_sync, edges_since_take, clk_period_ns);
          end
        end
        if (u_tap.status_sync[1] === 1'b1) begin
          awaiting_done = 1'b0;
        end
      end

      if (u_tap.status_sync[1] !== 1'b1 && u_tap.status_sync[6:2] !== 5'd0) begin
        early_fail_errors++;
        if (early_fail_errors <= 20) begin
          $error("status_sync reads %07b, fail bits without done, clk period %0.3f ns", u_tap.status_sync, clk_period_ns);
        end
      end
    end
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
    $display("tap_status: %0d starts taken, %0d TCK edges from a take to done, %0d with neither running nor done, %0d with fail bits without done",
             runs_taken, edges_checked, gap_errors, early_fail_errors);
    if (runs_taken != run || edges_checked == 0) begin
      fail($sformatf("%0d of %0d starts taken and %0d TCK edges checked, so the status between start and done was not checked", runs_taken,
                     run, edges_checked));
    end
    if (order_errors == 0 && gap_errors == 0 && early_fail_errors == 0 && errors == 0 && u_driver.errors == 0) begin
      $display("TAP_STATUS PASS");
    end else begin
      $display("TAP_STATUS FAIL");
    end
    $finish;
  end

endmodule
