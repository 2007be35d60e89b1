// Shifts a random pattern through every scan chain of the netlist and checks that it arrives at scan_out.
module scan_shift_tb;

  `include "chains.svh"

  localparam int CHAINS = 16;

  logic         lane0_clk = 1'b0;
  logic         lane0_rst_n = 1'b1;
  logic [127:0] lane0_hard = '0;
  logic [383:0] lane0_rel = '0;
  logic         lane0_valid = 1'b0;
  logic         lane0_marker = 1'b0;
  logic         lane1_clk = 1'b0;
  logic         lane1_rst_n = 1'b1;
  logic [127:0] lane1_hard = '0;
  logic [383:0] lane1_rel = '0;
  logic         lane1_valid = 1'b0;
  logic         lane1_marker = 1'b0;
  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b1;
  logic [119:0] out_data;
  logic         out_valid;
  logic         out_ready = 1'b0;
  logic         out_first;
  logic         out_last;
  logic [11:0]  out_status;
  logic         ring_clk = 1'b0;
  logic         ring_rst_n = 1'b1;
  logic [7:0]   ring_in_data = '0;
  logic         ring_in_start = 1'b0;
  logic [7:0]   ring_out_data;
  logic         ring_out_start;
  logic         scan_clk = 1'b0;
  logic         scan_en = 1'b1;
  logic         test_mode = 1'b1;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  cfec dut (.*);

  // Each chain has as many stages as flops, and each SDFH stage inverts.
  int longest;
  bit pattern [CHAINS][$];
  int errors [CHAINS];
  bit failed;

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      longest = LENGTH[chain] > longest ? LENGTH[chain] : longest;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      errors[chain] = 0;
      for (int cycle = 0; cycle < longest + 64; cycle++) begin
        pattern[chain].push_back(1'($urandom));
      end
    end

    for (int cycle = 0; cycle < longest + 64; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern[chain][cycle];
      end
      #5 scan_clk = 1'b1;
      #5 scan_clk = 1'b0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= LENGTH[chain] - 1) begin
          if (scan_out[chain] !== (pattern[chain][cycle - LENGTH[chain] + 1] ^ 1'(LENGTH[chain] % 2))) begin
            errors[chain]++;
          end
        end
      end
    end

    failed = 1'b0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %2d  %5d flops  %5d mismatches", chain, LENGTH[chain], errors[chain]);
      failed |= errors[chain] != 0;
    end
    if (failed) begin
      $display("SHIFT FAIL");
    end else begin
      $display("SHIFT PASS");
    end
    $finish;
  end

endmodule
