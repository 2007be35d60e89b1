`timescale 1ns/1ps
module lane_deskew_tb;

  logic         clk = 0;
  logic         reset = 1;
  logic         lane0_valid = 0;
  logic [127:0] lane0_data;
  logic         lane0_pop;
  logic         lane0_flush;
  logic         lane0_in_reset = 0;
  logic         lane1_valid = 0;
  logic [127:0] lane1_data;
  logic         lane1_pop;
  logic         lane1_flush;
  logic         lane1_in_reset = 0;
  logic         group_valid;
  logic         group_ready = 0;
  logic [119:0] group_data;
  logic         group_erased;
  logic         group_marker;
  logic         aligned;
  logic         alignment_loss;

  lane_deskew dut (.*);

  always #0.5 clk = ~clk;

  // elastic buffer read sides
  logic [127:0] fifo [2][$];
  bit           flushing [2];
  bit           popped [2];       // decided before the last edge

  task automatic present();
    lane0_valid = fifo[0].size() > 0 && !flushing[0];
    lane1_valid = fifo[1].size() > 0 && !flushing[1];
    lane0_data  = (fifo[0].size() > 0) ? fifo[0][0] : 128'hx;
    lane1_data  = (fifo[1].size() > 0) ? fifo[1][0] : 128'hx;
  endtask

  // far end: word n of each lane, a marker when n is a multiple of 68
  int  sent [2];
  int  skew = 0;              // words by which lane 1 trails lane 0, negative when it leads
  int  rate = 44;             // percent of cycles with a word on lane 0
  bit  far_on = 0;
  int  omit [2][$];           // words whose marker is left out
  int  stray [$];             // words marked on both lanes out of turn
  bit  in_reset [2];

  function automatic logic [127:0] word(input int lane, input int n);
    bit marker = n % 68 == 0;
    foreach (omit[lane][i])
      if (omit[lane][i] == n)
        marker = 0;
    foreach (stray[i])
      if (stray[i] == n)
        marker = 1;
    return {5'b0, 1'($urandom), marker, 1'($urandom), 56'($urandom), 32'(n), 1'(lane), 31'($urandom)};
  endfunction

  task automatic far_end();
    bit go0;
    bit go1;
    if (!far_on)
      return;
    go0 = ($urandom % 100) < rate;
    go1 = ($urandom % 100) < rate;
    // the trailing lane keeps its distance within a word or two
    if (sent[1] + skew < sent[0] - 1)
      go1 = 1;
    if (sent[1] + skew > sent[0] + 1)
      go1 = 0;
    if (go0) begin
      if (!in_reset[0] && fifo[0].size() < 64)
        fifo[0].push_back(word(0, sent[0]));
      sent[0]++;
    end
    if (go1) begin
      if (!in_reset[1] && fifo[1].size() < 64)
        fifo[1].push_back(word(1, sent[1]));
      sent[1]++;
    end
  endtask

  // checks of the group stream
  int  errors = 0;
  int  pairs = 0;
  int  alignments = 0;
  int  losses = 0;
  int  resets_while_aligned = 0;
  bit  expect_second = 0;
  int  pair_word = -1;        // word index of the pair in progress
  bit  pair_marker = 0;
  int  last_word = -1;        // word index of the last finished pair
  int  alignment_start = 0;   // word index of the first pair of the alignment
  bit  new_alignment = 0;
  bit  was_aligned = 0;
  int  ready_rate = 90;
  bit  violation = 0;         // the heads broke the marker rule in the last cycle
  bit  halted = 0;            // a lane reset was seen in the last cycle
  bit  orphan = 0;            // the pair in progress may stay unfinished

  task automatic fail(input string what);
    errors++;
    if (errors < 20)
      $display("%0t: %s", $time, what);
  endtask

  task automatic take_group();
    int  lane;
    int  n;
    bit  marker;
    lane   = group_data[31];
    n      = group_data[63:32];
    marker = group_marker;
    // a lane reset may leave a lane 0 group without its partner
    if (expect_second && orphan && lane == 0)
      expect_second = 0;
    orphan = 0;
    if (!expect_second) begin
      if (lane != 0)
        fail("pair starts with lane 1");
      if (new_alignment) begin
        if (!marker)
          fail("first pair after alignment has no marker");
        new_alignment = 0;
        alignment_start = n;
      end else if (n != last_word + 1) begin
        fail($sformatf("pair %0d follows %0d", n, last_word));
      end
      pair_word = n;
      pair_marker = marker;
      expect_second = 1;
    end else begin
      if (lane != 1 || n != pair_word)
        fail($sformatf("lane 1 word %0d after lane 0 word %0d", n, pair_word));
      if (group_marker)
        fail("marker flag on a lane 1 group");
      if (pair_marker != ((n - alignment_start) % 68 == 0))
        fail($sformatf("pair %0d with marker %b passed", n, pair_marker));
      last_word = n;
      expect_second = 0;
      pairs++;
    end
  endtask

  task automatic step();
    @(negedge clk);
    // the last edge
    if (alignment_loss) begin
      losses++;
      if (!violation)
        fail("alignment lost without cause");
    end
    if (aligned && !was_aligned) begin
      alignments++;
      new_alignment = 1;
      expect_second = 0;
    end
    if (!aligned && was_aligned && halted)
      orphan = 1;
    was_aligned = aligned;
    // the buffers act on what the last edge saw
    for (int lane = 0; lane < 2; lane++) begin
      if (popped[lane])
        void'(fifo[lane].pop_front());
      if (flushing[lane] && fifo[lane].size() > 0)
        void'(fifo[lane].pop_front());
    end
    // drive
    far_end();
    present();
    if (in_reset[0] && !lane0_in_reset && aligned || in_reset[1] && !lane1_in_reset && aligned)
      resets_while_aligned++;
    lane0_in_reset = in_reset[0];
    lane1_in_reset = in_reset[1];
    group_ready = ($urandom % 100) < ready_rate;
    #0.1;
    halted = lane0_in_reset || lane1_in_reset || lane0_flush;
    violation = (aligned && (lane0_in_reset || lane1_in_reset || lane0_flush)) ||
                (aligned && !dut.second && lane0_valid && lane1_valid &&
                 (lane0_data[121] != lane1_data[121] || lane0_data[121] != (dut.pair_position == 0)));
    if (lane0_pop && !lane0_valid || lane1_pop && !lane1_valid)
      fail("pop without a valid head");
    if ((lane0_in_reset || lane1_in_reset) && aligned && was_aligned && !violation)
      fail("aligned during a lane reset");
    if (group_valid && group_ready)
      take_group();
    // buffer read sides at the coming edge
    popped[0]   = lane0_pop;
    popped[1]   = lane1_pop;
    flushing[0] = lane0_flush;
    flushing[1] = lane1_flush;
  endtask

  task automatic run(input int cycles);
    repeat (cycles)
      step();
  endtask

  // one lane in reset for a while; its words in that time are lost
  task automatic lane_reset(input int lane, input int cycles);
    in_reset[lane] = 1;
    run(cycles);
    in_reset[lane] = 0;
    // flush must stay up until both buffers have caught up
    step();
    if (!lane0_flush || !lane1_flush)
      fail("flush dropped with the reset");
  endtask

  // directed search case: lane 0 holds a marker while lane 1 shows `lead` other words first
  task automatic window_case(input int lead, input bit expect_align);
    int alignments_before;
    fifo[0].delete();
    fifo[1].delete();
    popped[0] = 0;
    popped[1] = 0;
    run(3);
    alignments_before = alignments;
    fifo[0].push_back(word(0, 0));
    for (int i = 0; i < 4; i++)
      fifo[0].push_back(word(0, 1 + i));
    for (int i = 0; i < lead; i++)
      fifo[1].push_back(word(1, 68 * 5 + 1 + i));
    fifo[1].push_back(word(1, 0));
    for (int i = 0; i < 4; i++)
      fifo[1].push_back(word(1, 1 + i));
    run(lead + 30);
    if ((alignments > alignments_before) != expect_align)
      fail($sformatf("window with %0d words before the marker: aligned %0d times", lead, alignments - alignments_before));
    // leave the aligned state through a lane reset
    lane_reset(1, 10);
    run(140);
  endtask

  int alignments_then;

  initial begin
    void'($urandom(32'hde5c));
    repeat (3) @(negedge clk);
    reset = 0;

    // the flush follows the core reset for 127 cycles
    run(120);
    if (!lane0_flush || !lane1_flush)
      fail("flush ended early after the core reset");
    run(10);
    if (lane0_flush || lane1_flush)
      fail("flush still high 130 cycles after the core reset");

    // directed search window: 23 discards pair, 24 do not
    window_case(0, 1);
    window_case(23, 1);
    window_case(24, 0);
    window_case(5, 1);
    losses = 0;
    resets_while_aligned = 0;
    alignments = 0;
    pairs = 0;

    // streaming with lane 1 trailing
    fifo[0].delete();
    fifo[1].delete();
    popped[0] = 0;
    popped[1] = 0;
    far_on = 1;
    skew = 15;
    run(3000);
    if (alignments != 1)
      fail($sformatf("%0d alignments with clean lanes", alignments));
    // markers left out on one lane, on both, and a stray pair
    omit[0].push_back(68 * ((sent[0] + 200) / 68));
    run(1200);
    omit[1].push_back(68 * ((sent[0] + 200) / 68));
    run(1200);
    omit[0].push_back(68 * ((sent[0] + 200) / 68));
    omit[1].push_back(68 * ((sent[0] + 200) / 68));
    run(1200);
    stray.push_back(68 * ((sent[0] + 200) / 68) + 30);
    run(1200);
    // lane 1 leading, then a lane reset on each lane
    skew = -10;
    ready_rate = 100;
    run(1500);
    lane_reset(0, 150);
    run(2000);
    lane_reset(1, 300);
    ready_rate = 70;
    rate = 35;
    run(3000);
    // skew beyond the window: never aligns
    lane_reset(0, 150);
    skew = 40;
    rate = 44;
    alignments_then = alignments;
    run(4000);
    if (alignments != alignments_then)
      fail("aligned with 40 words of skew");
    $display("pairs %0d, alignments %0d, losses %0d, errors %0d", pairs, alignments, losses, errors);
    // one loss for each missing marker case, two for the stray pair (its own marker, then the next real one), one for each reset
    if (losses != 5 + resets_while_aligned)
      fail($sformatf("%0d losses, expected %0d", losses, 5 + resets_while_aligned));
    // the last loss is followed by the skew case, which must not align
    if (alignments != losses || aligned)
      fail("did not realign after every loss");
    if (errors == 0 && pairs > 5000)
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
