// Four-state reset check of cfec: no control output is unknown once every reset has been held and released.
`timescale 1ns/1ps

module four_state_tb;

  localparam real CORE_PERIOD = 1.0;
  localparam real LANE_PERIOD = 2.258;
  localparam real RING_PERIOD = 5.0;
  localparam int  RESET_CYCLES = 64;
  localparam int  MAX_WORDS = 4096;
  localparam int  CODEWORDS = 3;          // delivered codewords that end the run
  localparam real WATCHDOG = 20000.0;     // ns

  // DEVICE UNDER TEST

  logic         lane0_clk = 1'b0;
  logic         lane0_rst_n = 1'b0;
  logic [127:0] lane0_hard = '0;
  logic [383:0] lane0_rel = '0;
  logic         lane0_valid = 1'b0;
  logic         lane0_marker = 1'b0;
  logic         lane1_clk = 1'b0;
  logic         lane1_rst_n = 1'b0;
  logic [127:0] lane1_hard = '0;
  logic [383:0] lane1_rel = '0;
  logic         lane1_valid = 1'b0;
  logic         lane1_marker = 1'b0;
  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic [119:0] out_data;
  logic         out_valid;
  logic         out_ready = 1'b0;
  logic         out_first;
  logic         out_last;
  logic [11:0]  out_status;
  logic         ring_clk = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic [7:0]   ring_in_data = '0;
  logic         ring_in_start = 1'b0;
  logic [7:0]   ring_out_data;
  logic         ring_out_start;
  logic [15:0]  scan_out;

  cfec dut (
    .lane0_clk      (lane0_clk),
    .lane0_rst_n    (lane0_rst_n),
    .lane0_hard     (lane0_hard),
    .lane0_rel      (lane0_rel),
    .lane0_valid    (lane0_valid),
    .lane0_marker   (lane0_marker),
    .lane1_clk      (lane1_clk),
    .lane1_rst_n    (lane1_rst_n),
    .lane1_hard     (lane1_hard),
    .lane1_rel      (lane1_rel),
    .lane1_valid    (lane1_valid),
    .lane1_marker   (lane1_marker),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .out_data       (out_data),
    .out_valid      (out_valid),
    .out_ready      (out_ready),
    .out_first      (out_first),
    .out_last       (out_last),
    .out_status     (out_status),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_start  (ring_in_start),
    .ring_out_data  (ring_out_data),
    .ring_out_start (ring_out_start),
    .scan_clk       (1'b0),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (16'b0),
    .scan_out       (scan_out)
  );

  // CLOCKS

  initial forever #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  initial begin
    #0.31;
    forever #(LANE_PERIOD / 2.0) lane0_clk = ~lane0_clk;
  end

  initial begin
    #0.77;
    forever #(LANE_PERIOD / 2.0) lane1_clk = ~lane1_clk;
  end

  initial begin
    #1.13;
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  // RESETS

  // All four resets are asserted from the start, and each is released after 64 rising
  // edges of its own clock, so the domains leave reset one after another.
  initial begin
    repeat (RESET_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
  end

  initial begin
    repeat (RESET_CYCLES) @(posedge lane0_clk);
    @(negedge lane0_clk);
    lane0_rst_n = 1'b1;
  end

  initial begin
    repeat (RESET_CYCLES) @(posedge lane1_clk);
    @(negedge lane1_clk);
    lane1_rst_n = 1'b1;
  end

  initial begin
    repeat (RESET_CYCLES) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
  end

  // FAILURES

  int errors = 0;
  int delivered = 0;
  int status_checks = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20)
      $display("error: %0.3f ns: %s", $realtime, message);
  endfunction

  initial begin
    #(WATCHDOG);
    finish_run();
  end

  // CASE DATA

  string        case_directory = "tests/cases/traffic/";
  logic [31:0]  params [8];
  logic [127:0] lane0_words [MAX_WORDS];
  logic [383:0] lane0_reliability [MAX_WORDS];
  logic         lane0_markers [MAX_WORDS];
  logic [127:0] lane1_words [MAX_WORDS];
  logic [383:0] lane1_reliability [MAX_WORDS];
  logic         lane1_markers [MAX_WORDS];
  int           words = 0;

  initial begin
    void'($value$plusargs("cases=%s", case_directory));
    for (int i = 0; i < 8; i++)
      params[i] = 'x;
    $readmemh({case_directory, "params.hex"}, params, 0, 5);
    if ((^params[0]) === 1'bx || params[0] == 0 || params[0] > MAX_WORDS || params[1] != params[0]) begin
      fail({"cannot read the lane word counts from ", case_directory, "params.hex"});
      finish_run();
    end
    words = params[0];
    $readmemh({case_directory, "lane0_hard.hex"}, lane0_words, 0, words - 1);
    $readmemh({case_directory, "lane0_rel.hex"}, lane0_reliability, 0, words - 1);
    $readmemh({case_directory, "lane0_marker.hex"}, lane0_markers, 0, words - 1);
    $readmemh({case_directory, "lane1_hard.hex"}, lane1_words, 0, words - 1);
    $readmemh({case_directory, "lane1_rel.hex"}, lane1_reliability, 0, words - 1);
    $readmemh({case_directory, "lane1_marker.hex"}, lane1_markers, 0, words - 1);
    if ((^{lane0_words[words-1], lane0_reliability[words-1], lane0_markers[words-1],
           lane1_words[words-1], lane1_reliability[words-1], lane1_markers[words-1]}) === 1'bx) begin
      fail({"the lane case files in ", case_directory, " are short"});
      finish_run();
    end
    $display("%0d words per lane from %s", words, case_directory);
  end

  // LANE TRAFFIC

  // One codeword per lane cycle, from the eighth cycle after release on, so every word
  // lands after the reset synchronizer has let go.
  initial begin
    wait (lane0_rst_n && words > 0);
    repeat (8) @(negedge lane0_clk);
    for (int i = 0; i < words; i++) begin
      lane0_valid  = 1'b1;
      lane0_hard   = lane0_words[i];
      lane0_rel    = lane0_reliability[i];
      lane0_marker = lane0_markers[i];
      @(negedge lane0_clk);
    end
    lane0_valid  = 1'b0;
    lane0_marker = 1'b0;
  end

  initial begin
    wait (lane1_rst_n && words > 0);
    repeat (8) @(negedge lane1_clk);
    for (int i = 0; i < words; i++) begin
      lane1_valid  = 1'b1;
      lane1_hard   = lane1_words[i];
      lane1_rel    = lane1_reliability[i];
      lane1_marker = lane1_markers[i];
      @(negedge lane1_clk);
    end
    lane1_valid  = 1'b0;
    lane1_marker = 1'b0;
  end

  // OUTPUT STREAM

  logic [15:0] pattern = 16'hACE1;

  always @(negedge core_clk) begin
    pattern   <= {pattern[14:0], pattern[15] ^ pattern[13] ^ pattern[12] ^ pattern[10]};
    out_ready <= pattern[0];
  end

  // CHECKS

  // Control outputs: out_valid, out_first, out_last and ring_out_start in every cycle
  // after their domain's release, and out_status whenever out_last is high. Each is
  // sampled in the middle of its clock's cycle.
  always @(negedge core_clk) begin
    if (core_rst_n) begin
      if ((^out_valid) === 1'bx)
        fail("out_valid is unknown");
      if ((^out_first) === 1'bx)
        fail("out_first is unknown");
      if ((^out_last) === 1'bx)
        fail("out_last is unknown");
      if (out_last === 1'b1) begin
        status_checks++;
        if ((^out_status) === 1'bx)
          fail($sformatf("out_status is %b with out_last", out_status));
      end
    end
  end

  always @(posedge core_clk) begin
    if (core_rst_n && out_valid === 1'b1 && out_ready === 1'b1 && out_last === 1'b1) begin
      delivered++;
      $display("codeword %0d delivered at %0.1f ns, status %03h", delivered, $realtime, out_status);
      if (delivered == CODEWORDS)
        finish_run();
    end
  end

  always @(negedge ring_clk) begin
    if (ring_rst_n && (^ring_out_start) === 1'bx)
      fail("ring_out_start is unknown");
  end

  task automatic finish_run();
    if (delivered < CODEWORDS)
      fail($sformatf("%0d codewords delivered by %0.0f ns, %0d expected", delivered, $realtime, CODEWORDS));
    $display("%0d codewords delivered, out_status checked in %0d cycles", delivered, status_checks);
    if (errors == 0)
      $display("PASS: no control output unknown after reset, %0.0f ns simulated", $realtime);
    else
      $display("FAIL: %0d unknown control output sample(s) or missing checks", errors);
    $finish;
  endtask

endmodule
