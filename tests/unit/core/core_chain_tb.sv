`timescale 1ns/1ps
module core_chain_tb;

  logic clk = 0;
  logic reset = 1;
  always #0.5 clk = ~clk;

  logic         lane_valid [2];
  logic [127:0] lane_data [2];
  logic         lane_pop [2];
  logic         lane_flush [2];
  logic         lane_in_reset [2];
  logic         group_valid, group_ready, group_erased, group_marker, aligned, alignment_loss;
  logic [119:0] group_data;
  logic         symbols_valid, symbols_ready, symbols_marker;
  logic [119:0] symbols_data;
  logic [11:0]  symbols_erased;
  logic         beat_valid, beat_first, beat_last, beat_abort, framed;
  logic [119:0] beat_data;
  logic [11:0]  beat_erased;

  lane_deskew u_deskew (
    .clk(clk), .reset(reset),
    .lane0_valid(lane_valid[0]), .lane0_data(lane_data[0]), .lane0_pop(lane_pop[0]), .lane0_flush(lane_flush[0]), .lane0_in_reset(lane_in_reset[0]),
    .lane1_valid(lane_valid[1]), .lane1_data(lane_data[1]), .lane1_pop(lane_pop[1]), .lane1_flush(lane_flush[1]), .lane1_in_reset(lane_in_reset[1]),
    .group_valid(group_valid), .group_ready(group_ready), .group_data(group_data), .group_erased(group_erased),
    .group_marker(group_marker), .aligned(aligned), .alignment_loss(alignment_loss));

  deinterleaver u_deinterleaver (
    .clk(clk), .reset(reset), .scan_en(1'b0),
    .in_valid(group_valid), .in_ready(group_ready), .in_data(group_data), .in_erased(group_erased), .in_marker(group_marker),
    .out_valid(symbols_valid), .out_ready(symbols_ready), .out_data(symbols_data), .out_erased(symbols_erased), .out_marker(symbols_marker));

  rs_gearbox u_gearbox (
    .clk(clk), .reset(reset), .aligned(aligned),
    .in_valid(symbols_valid), .in_ready(symbols_ready), .in_data(symbols_data), .in_erased(symbols_erased), .in_marker(symbols_marker),
    .beat_valid(beat_valid), .beat_first(beat_first), .beat_last(beat_last), .beat_data(beat_data), .beat_erased(beat_erased),
    .beat_abort(beat_abort), .framed(framed));

  // FAR END

  function automatic logic [9:0] symbol(input int g, input int k);
    logic [31:0] h = g * 32'h9e3779b1 + k * 32'h85ebca6b;
    return h[25:16] ^ h[9:0];
  endfunction

  function automatic bit erased(input int t);
    logic [31:0] h = t * 32'h27d4eb2f;
    return h[20:17] == 0;
  endfunction

  int  stray = -1;            // transmitted group pair marked out of turn

  function automatic logic [127:0] transmitted(input int t);
    logic [119:0] info;
    for (int k = 0; k < 12; k++)
      info[10*k +: 10] = symbol(t - 112 * k, k);
    return {5'b0, 1'b0, ((t / 2) % 68 == 0) || (t / 2 == stray), erased(t), info};
  endfunction

  logic [127:0] fifo0 [$];
  logic [127:0] fifo1 [$];
  int           group0 [$];          // transmitted group of each word
  int           group1 [$];
  int           first_pair = -1;     // lane 0 group of the first pair after the last alignment
  bit           paired = 0;
  bit  popped [2];
  bit  flushing [2];
  bit  in_reset [2];
  int  next_group = 0;        // next transmitted group
  int  rate = 88;

  task automatic present();
    lane_valid[0] = fifo0.size() > 0 && !flushing[0];
    lane_valid[1] = fifo1.size() > 0 && !flushing[1];
    lane_data[0]  = (fifo0.size() > 0) ? fifo0[0] : 128'hx;
    lane_data[1]  = (fifo1.size() > 0) ? fifo1[0] : 128'hx;
    lane_in_reset[0] = in_reset[0];
    lane_in_reset[1] = in_reset[1];
  endtask

  // CHECKS

  int  errors = 0;
  int  beats = 0;
  int  codewords = 0;
  int  aborts = 0;
  int  unknown_groups = 0;    // deinterleaved groups with unwritten RAM words (four-state simulators)
  int  framings = 0;
  int  frame_origin = 0;      // original group of frame group 0
  int  codeword = 0;          // codeword since the framing
  int  beat = 0;
  bit  was_framed = 0;

  task automatic fail(input string what);
    errors++;
    if (errors < 20)
      $display("%0t: %s", $time, what);
  endtask

  task automatic observe();
    if (^{beat_valid, beat_abort, framed, aligned, group_valid, symbols_valid, symbols_ready, lane_pop[0], lane_pop[1]} === 1'bx)
      fail("unknown on a control signal");
    if (symbols_valid && symbols_ready && ^{symbols_data, symbols_marker} === 1'bx)
      unknown_groups++;
    if (beat_abort)
      aborts++;
    if (framed && !was_framed) begin
      framings++;
      codeword = 0;
      beat = 0;
    end
    was_framed = framed;
    if (beat_valid) begin
      logic [119:0] want_data = '0;
      logic [11:0]  want_erased = '0;
      int lanes = (beat == 45) ? 4 : 12;
      if (beat == 0 && codeword == 0) begin
        // the frame starts at the marker pair that began the alignment
        frame_origin = first_pair;
      end
      for (int m = 0; m < lanes; m++) begin
        int q = 544 * codeword + 12 * beat + m;
        int g = frame_origin + q / 12;
        want_data[10*m +: 10] = symbol(g, q % 12);
        want_erased[m] = erased(g + 112 * (q % 12));
      end
      if (beat_data !== want_data || beat_erased !== want_erased)
        fail($sformatf("codeword %0d beat %0d of the frame from group %0d differs", codeword, beat, frame_origin));
      if (beat_first !== (beat == 0) || beat_last !== (beat == 45))
        fail("first or last misplaced");
      beats++;
      if (beat == 45) begin
        beat = 0;
        codeword++;
        codewords++;
      end else begin
        beat++;
      end
    end
  endtask

  task automatic step();
    @(negedge clk);
    observe();
    if (popped[0] || flushing[0] && fifo0.size() > 0) begin
      void'(fifo0.pop_front());
      void'(group0.pop_front());
    end
    if (popped[1] || flushing[1] && fifo1.size() > 0) begin
      void'(fifo1.pop_front());
      void'(group1.pop_front());
    end
    // far end at about 0.885 groups a cycle, lane 1 a few words behind
    if (($urandom % 100) < rate) begin
      if (next_group % 2 == 0 && !in_reset[0] && fifo0.size() < 64) begin
        fifo0.push_back(transmitted(next_group));
        group0.push_back(next_group);
      end
      if (next_group % 2 == 1 && !in_reset[1] && fifo1.size() < 64) begin
        fifo1.push_back(transmitted(next_group));
        group1.push_back(next_group);
      end
      next_group++;
    end
    present();
    #0.1;
    if (!aligned)
      paired = 0;
    else if (lane_pop[0] && !paired) begin
      paired = 1;
      first_pair = group0[0];
    end
    popped[0] = lane_pop[0];
    popped[1] = lane_pop[1];
    flushing[0] = lane_flush[0];
    flushing[1] = lane_flush[1];
  endtask

  task automatic run(input int cycles);
    repeat (cycles)
      step();
  endtask

  int seed;

  initial begin
    int framings_then;
    int margin;
    seed = 32'hc4a1;
    void'($urandom(seed));
    for (int lane = 0; lane < 2; lane++) begin
      in_reset[lane] = 0;
      flushing[lane] = 0;
      popped[lane] = 0;
    end
    present();
    repeat (3) @(negedge clk);
    reset = 0;
    run(30000);
    if (framings != 1)
      fail("no framing on a clean stream");
    // lane reset in the middle of a codeword
    in_reset[1] = 1;
    run(200);
    in_reset[1] = 0;
    run(20000);
    // a stray marker pair: loss, a short alignment on the stray pair, a loss at the real marker, then a new framing
    stray = next_group / 2 + 300;
    framings_then = framings;
    run(20000);
    if (framings != framings_then + 1)
      fail("no new framing after the stray marker");
    // back to back lane resets on both lanes
    in_reset[0] = 1;
    run(150);
    in_reset[1] = 1;
    in_reset[0] = 0;
    run(150);
    in_reset[1] = 0;
    run(20000);
    $display("beats %0d, codewords %0d, framings %0d, aborts %0d, unknown groups %0d, errors %0d",
             beats, codewords, framings, aborts, unknown_groups, errors);
    if (errors == 0 && framings == 4 && aborts == 3 && codewords > 1000)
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
