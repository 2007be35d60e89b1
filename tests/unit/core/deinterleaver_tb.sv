`timescale 1ns/1ps
module deinterleaver_tb;

  logic         clk = 0;
  logic         reset = 1;
  logic         in_valid = 0;
  logic         in_ready;
  logic [119:0] in_data = '0;
  logic         in_erased = 0;
  logic         in_marker = 0;
  logic         out_valid;
  logic         out_ready = 0;
  logic [119:0] out_data;
  logic [11:0]  out_erased;
  logic         out_marker;

  deinterleaver dut (
    .clk(clk), .reset(reset), .scan_en(1'b0),
    .in_valid(in_valid), .in_ready(in_ready), .in_data(in_data), .in_erased(in_erased), .in_marker(in_marker),
    .out_valid(out_valid), .out_ready(out_ready), .out_data(out_data), .out_erased(out_erased), .out_marker(out_marker)
  );

  always #0.5 clk = ~clk;

  localparam int TICKS = 60000;
  logic [119:0] hist_data   [TICKS];
  logic         hist_erased [TICKS];
  logic         hist_marker [TICKS];

  int errors = 0;
  int checked = 0;
  int n = 0;            // ticks since reset
  int seed = 1;
  int p_in;
  int p_out;

  task automatic check_tick();
    for (int k = 0; k < 11; k++) begin
      int d = (11 - k) * 112;
      if (n >= d) begin
        checked++;
        if (out_data[10*k +: 10] !== hist_data[n - d][10*k +: 10] || out_erased[k] !== hist_erased[n - d]) begin
          if (errors < 10)
            $display("mismatch tick %0d branch %0d: got %h/%b want %h/%b", n, k, out_data[10*k +: 10], out_erased[k],
                     hist_data[n - d][10*k +: 10], hist_erased[n - d]);
          errors++;
        end
      end
    end
    if (out_data[119:110] !== hist_data[n][119:110] || out_erased[11] !== hist_erased[n]) begin
      errors++;
      $display("mismatch tick %0d branch 11", n);
    end
    if (n >= 1232 && out_marker !== hist_marker[n - 1232]) begin
      if (errors < 10)
        $display("marker mismatch tick %0d: got %b want %b", n, out_marker, hist_marker[n - 1232]);
      errors++;
    end
  endtask

  task automatic run(input int ticks, input int pin, input int pout);
    int stop = n + ticks;
    while (n < stop) begin
      @(negedge clk);
      in_valid  = ($urandom % 100) < pin;
      out_ready = ($urandom % 100) < pout;
      in_data   = {$urandom, $urandom, $urandom, $urandom};
      in_erased = $urandom % 2;
      in_marker = ($urandom % 7) == 0;
      #0.1;
      if (out_valid !== in_valid || in_ready !== out_ready) begin
        errors++;
        $display("handshake pass-through broken at tick %0d", n);
      end
      if (in_valid && out_ready) begin
        hist_data[n]   = in_data;
        hist_erased[n] = in_erased;
        hist_marker[n] = in_marker;
        check_tick();
        n++;
      end
    end
  endtask

  initial begin
    void'($urandom(32'h5eed));
    repeat (4) @(negedge clk);
    reset = 0;
    run(4000, 100, 100);     // back to back
    run(4000, 90, 95);
    run(3000, 30, 40);       // sparse ticks
    run(500, 5, 100);        // ticks far apart
    run(500, 100, 5);
    run(6000, 70, 70);
    // reset in the middle: the delay lines restart from the reset point
    @(negedge clk);
    in_valid = 0;
    reset = 1;
    repeat (3) @(negedge clk);
    reset = 0;
    n = 0;
    run(5000, 85, 90);
    run(3000, 50, 100);
    $display("checked %0d symbols over %0d ticks after the reset, %0d errors", checked, n, errors);
    if (errors == 0 && checked > 100000)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #2000000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
