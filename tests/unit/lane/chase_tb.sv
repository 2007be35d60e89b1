// Unit bench of lane_frontend and chase_decoder against vectors written by chase_vectors.py.
module chase_tb;
  parameter int NUM_LRP = 3;

  localparam int MAX_VECTORS = 1 << 16;
  localparam int LATENCY     = 5;         // lane cycles from the pins to the decoder output

  // DEVICE UNDER TEST

  logic         clk = 1'b0;
  logic         reset = 1'b1;
  logic [127:0] hard_in = '0;
  logic [383:0] rel_in = '0;
  logic         valid_in = 1'b0;
  logic         marker_in = 1'b0;
  logic [4:0]   margin = 5'd2;

  logic [127:0] front_hard;
  logic [383:0] front_rel;
  logic         front_valid;
  logic         front_marker;
  logic         out_valid;
  logic         out_marker;
  logic         out_erased;
  logic         out_corrected;
  logic [119:0] out_info;

  lane_frontend u_frontend (
    .clk       (clk),
    .reset     (reset),
    .hard_in   (hard_in),
    .rel_in    (rel_in),
    .valid_in  (valid_in),
    .marker_in (marker_in),
    .hard      (front_hard),
    .rel       (front_rel),
    .valid     (front_valid),
    .marker    (front_marker)
  );

  chase_decoder #(.NUM_LRP(NUM_LRP)) dut (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (1'b0),
    .margin        (margin),
    .in_valid      (front_valid),
    .in_marker     (front_marker),
    .in_hard       (front_hard),
    .in_rel        (front_rel),
    .out_valid     (out_valid),
    .out_marker    (out_marker),
    .out_info      (out_info),
    .out_erased    (out_erased),
    .out_corrected (out_corrected)
  );

  always #1.129 clk = ~clk;

  // VECTORS

  logic [127:0] hard_memory    [MAX_VECTORS];
  logic [383:0] rel_memory     [MAX_VECTORS];
  logic [15:0]  control_memory [MAX_VECTORS];
  logic [127:0] expect_memory  [MAX_VECTORS];

  int    count;
  int    gap_percent;
  int    reset_permille;
  string vectors;

  // OUTPUT CHECK

  int cycle = 0;
  int errors = 0;
  int checked = 0;
  int dropped = 0;
  int erased = 0;
  int corrected = 0;
  int current = 0;
  int queue_index[$];
  int queue_cycle[$];

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (out_valid) begin
      if (queue_index.size() == 0) begin
        $display("CHASE UNIT FAIL: output with nothing expected at cycle %0d", cycle);
        errors++;
      end else begin
        automatic int index = queue_index.pop_front();
        automatic int taken = queue_cycle.pop_front();
        automatic logic [127:0] expected = expect_memory[index];
        if (cycle - taken != LATENCY) begin
          $display("CHASE UNIT FAIL: vector %0d after %0d cycles", index, cycle - taken);
          errors++;
        end
        if (out_info !== expected[119:0] || out_erased !== expected[120] || out_marker !== expected[121] ||
            out_corrected !== expected[122]) begin
          if (errors < 10) begin
            $display("CHASE UNIT FAIL: vector %0d info %h erased %b marker %b corrected %b, expected %h %b %b %b",
                     index, out_info, out_erased, out_marker, out_corrected,
                     expected[119:0], expected[120], expected[121], expected[122]);
          end
          errors++;
        end
        checked++;
        erased += int'(out_erased);
        corrected += int'(out_corrected);
      end
    end

    // a reset clears every codeword in flight, and inputs during reset are ignored
    if (reset) begin
      dropped += queue_index.size();
      queue_index.delete();
      queue_cycle.delete();
    end else if (valid_in) begin
      queue_index.push_back(current);
      queue_cycle.push_back(cycle);
    end
  end

  // STIMULUS

  initial begin
    int index;
    int section;
    if (!$value$plusargs("vectors=%s", vectors)) vectors = ".";
    if (!$value$plusargs("count=%d", count)) count = 0;
    if (!$value$plusargs("gap=%d", gap_percent)) gap_percent = 0;
    if (!$value$plusargs("reset=%d", reset_permille)) reset_permille = 0;
    if (count <= 0 || count > MAX_VECTORS) begin
      $display("CHASE UNIT FAIL: vector count %0d", count);
      $finish;
    end
    $readmemh({vectors, "/chase_hard.hex"}, hard_memory, 0, count - 1);
    $readmemh({vectors, "/chase_rel.hex"}, rel_memory, 0, count - 1);
    $readmemh({vectors, "/chase_control.hex"}, control_memory, 0, count - 1);
    $readmemh({vectors, "/chase_expect.hex"}, expect_memory, 0, count - 1);

    repeat (5) @(negedge clk);
    reset = 1'b0;
    index = 0;
    section = -1;
    while (index < count) begin
      @(negedge clk);
      valid_in = 1'b0;
      hard_in = {4{$urandom}};
      rel_in = {12{$urandom}};
      marker_in = 1'($urandom);
      if ($urandom_range(0, 999) < reset_permille) begin
        reset = 1'b1;
        valid_in = 1'b1;
        repeat ($urandom_range(1, 8)) @(negedge clk);
        reset = 1'b0;
        valid_in = 1'b0;
        continue;
      end
      if (int'(control_memory[index][15:8]) != section) begin
        // a new margin once the pipeline is empty
        while (queue_index.size() != 0) @(negedge clk);
        section = int'(control_memory[index][15:8]);
        margin = control_memory[index][5:1];
        @(negedge clk);
      end
      if ($urandom_range(0, 99) < gap_percent) continue;
      valid_in = 1'b1;
      hard_in = hard_memory[index];
      rel_in = rel_memory[index];
      marker_in = control_memory[index][0];
      current = index;
      index++;
    end
    @(negedge clk);
    valid_in = 1'b0;
    repeat (LATENCY + 4) @(negedge clk);

    if (queue_index.size() != 0) begin
      $display("CHASE UNIT FAIL: %0d outputs missing", queue_index.size());
      errors++;
    end
    $display("chase unit: NUM_LRP %0d, %0d checked, %0d dropped by reset, %0d erased, %0d corrected",
             NUM_LRP, checked, dropped, erased, corrected);
    if (errors == 0 && checked > 0) $display("CHASE UNIT PASS");
    else $display("CHASE UNIT FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #10ms;
    $display("CHASE UNIT FAIL: watchdog");
    $finish;
  end

endmodule
