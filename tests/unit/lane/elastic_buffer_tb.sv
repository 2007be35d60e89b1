// Unit bench of elastic_buffer on two unrelated clocks, with fills, overflow, flushes and resets.
module elastic_buffer_tb;

  // DEVICE UNDER TEST

  real write_period = 2.258;
  real read_period  = 1.0;

  logic         write_clk = 1'b0;
  logic         read_clk = 1'b0;
  logic         write_reset = 1'b1;
  logic         read_reset = 1'b1;
  logic         write_valid = 1'b0;
  logic [127:0] write_data = '0;
  logic         write_overflow;
  logic         read_pop = 1'b0;
  logic         read_flush = 1'b0;
  logic         read_valid;
  logic [127:0] read_data;
  logic         read_lane_in_reset;

  elastic_buffer dut (.*);

  string test;
  int    seed;
  int    write_percent = 95;
  int    pop_percent = 90;
  bit    done = 1'b0;

  initial begin
    if (!$value$plusargs("test=%s", test)) test = "stream";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    if (test == "fill") begin
      read_period = 3.07;
      pop_percent = 60;
    end else if (test == "slowread") begin
      read_period = 2.31;
      pop_percent = 100;
    end else if (test == "mixed") begin
      read_period = 0.8 + $urandom_range(0, 2500) / 1000.0;
      write_period = 1.9 + $urandom_range(0, 800) / 1000.0;
    end
    $display("buffer unit: test %s, seed %0d, write clock %.3f ns, read clock %.3f ns",
             test, seed, write_period, read_period);
  end

  initial begin
    #($urandom_range(0, 1000) / 1000.0);
    forever #(write_period / 2) write_clk = ~write_clk;
  end

  initial begin
    #($urandom_range(0, 1000) / 1000.0);
    forever #(read_period / 2) read_clk = ~read_clk;
  end

  // SCOREBOARD

  // Words accepted by the write side, oldest first. After a flush, words written before it ended
  // may be gone, and are taken out when the next word is popped.
  int unsigned held_sequence[$];
  real         held_time[$];
  int unsigned next_sequence = 0;
  bit          after_flush = 1'b0;
  real         flush_end = 0;

  int errors = 0;
  int written = 0;
  int accepted = 0;
  int overflows = 0;
  int popped = 0;
  int flushed = 0;
  int cleared = 0;
  int flushes = 0;
  int most_held = 0;

  function automatic logic [127:0] word_of(int unsigned sequence_number);
    logic [31:0] hash;
    hash = sequence_number * 32'h9E3779B1 ^ 32'h5BD1E995;
    return {hash ^ 32'hA5A5A5A5, ~hash, hash, sequence_number};
  endfunction

  task automatic fail(string message);
    if (errors < 10) $display("BUFFER UNIT FAIL: %0t: %s", $time, message);
    errors++;
  endtask

  // WRITER

  int read_edges = 0;
  int unsigned lone_sequence = '1;
  int lone_edge = 0;

  always @(negedge write_clk) begin
    write_valid <= !write_reset && !done && $urandom_range(0, 99) < write_percent;
    write_data <= word_of(next_sequence);
  end

  always @(posedge write_clk) begin
    if (write_valid) begin
      written++;
      if (write_overflow) begin
        overflows++;
        // the write side sees the read pointer a few cycles late, never early
        if (!after_flush && held_sequence.size() < 56) fail($sformatf("overflow with %0d words held", held_sequence.size()));
      end else begin
        accepted++;
        if (held_sequence.size() == 0 && !read_valid) begin
          lone_sequence = next_sequence;
          lone_edge = read_edges;
        end
        held_sequence.push_back(next_sequence);
        held_time.push_back($realtime);
      end
      next_sequence++;
    end else if (write_overflow) begin
      fail("overflow without a write");
    end
    if (!after_flush && held_sequence.size() > most_held) most_held = held_sequence.size();
    if (!after_flush && held_sequence.size() > 64) fail($sformatf("%0d words held", held_sequence.size()));
  end

  // READER

  int  latency_least = 1000;
  int  latency_most = 0;
  bit  was_valid = 1'b0;
  bit  expect_valid = 1'b0;

  always @(negedge read_clk) begin
    read_pop <= $urandom_range(0, 99) < pop_percent;
  end

  always @(posedge read_clk) begin
    read_edges++;
    if (read_flush && read_valid) fail("read_valid during a flush");
    if (read_reset && read_valid) fail("read_valid in reset");

    // latency of a word written into an empty buffer, counted in read clock edges
    if (read_reset || read_flush || write_reset) lone_sequence = '1;
    if (read_valid && !was_valid && read_data[31:0] == lone_sequence) begin
      automatic int edges = read_edges - 1 - lone_edge;
      if (edges < latency_least) latency_least = edges;
      if (edges > latency_most) latency_most = edges;
    end
    was_valid <= read_valid;

    // one pop a cycle: a word written long enough ago follows at once
    if (expect_valid && !read_valid && !read_flush && !read_reset && !read_lane_in_reset) fail("no word after a pop with more held");
    expect_valid = 1'b0;

    if (read_valid && read_pop) begin
      automatic int unsigned sequence_number = read_data[31:0];
      if (read_data !== word_of(sequence_number)) begin
        fail($sformatf("corrupt word %h", read_data));
      end else if (after_flush) begin
        while (held_sequence.size() > 0 && held_sequence[0] != sequence_number && held_time[0] <= flush_end) begin
          void'(held_sequence.pop_front());
          void'(held_time.pop_front());
          flushed++;
        end
      end
      if (held_sequence.size() == 0 || held_sequence[0] != sequence_number) begin
        fail($sformatf("popped word %0d, expected %0d", sequence_number,
                       held_sequence.size() > 0 ? held_sequence[0] : -1));
        while (held_sequence.size() > 0 && held_sequence[0] != sequence_number) begin
          void'(held_sequence.pop_front());
          void'(held_time.pop_front());
        end
      end
      if (held_sequence.size() > 0) begin
        void'(held_sequence.pop_front());
        void'(held_time.pop_front());
      end
      popped++;
      after_flush = 1'b0;
      expect_valid = held_sequence.size() > 0 && held_time[0] < $realtime - 4 * read_period - write_period;
    end
  end

  // POINTER CHECKS

  function automatic logic [6:0] gray_to_binary(logic [6:0] gray);
    logic [6:0] binary;
    binary[6] = gray[6];
    for (int i = 5; i >= 0; i--) binary[i] = binary[i+1] ^ gray[i];
    return binary;
  endfunction

  // A pointer may jump to zero only in a lane reset. The read pointer must do so while the write side
  // is in reset, and the write pointer while the read side sees the lane reset.
  logic [6:0] write_gray_last = '0;
  logic [6:0] read_gray_last = '0;
  bit         write_clear_last = 1'b1;
  bit         read_clear_last = 1'b1;

  always @(posedge write_clk) begin
    if (!write_clear_last && $countones(dut.write_gray ^ write_gray_last) > 1) begin
      fail($sformatf("write pointer jumped from %b to %b", write_gray_last, dut.write_gray));
    end
    // the synchronized read pointer lags the read pointer by a few steps at most
    if (!write_reset && !dut.read_cleared &&
        7'(gray_to_binary(dut.read_gray) - gray_to_binary(dut.read_gray_synced)) > 7'd12) begin
      fail($sformatf("synchronized read pointer %b against %b", dut.read_gray_synced, dut.read_gray));
    end
    write_gray_last <= dut.write_gray;
    write_clear_last <= write_reset && dut.write_in_reset;
  end

  always @(posedge read_clk) begin
    if (!read_clear_last && $countones(dut.read_gray ^ read_gray_last) > 1) begin
      fail($sformatf("read pointer jumped from %b to %b", read_gray_last, dut.read_gray));
    end
    if (!write_reset && !dut.write_in_reset &&
        7'(gray_to_binary(dut.write_gray) - gray_to_binary(dut.write_gray_synced)) > 7'd8) begin
      fail($sformatf("synchronized write pointer %b against %b", dut.write_gray_synced, dut.write_gray));
    end
    read_gray_last <= dut.read_gray;
    read_clear_last <= write_reset;
  end

  // read_lane_in_reset follows the write reset within three read cycles
  int write_reset_age = 0;
  bit write_reset_seen = 1'b1;

  always @(posedge read_clk) begin
    if (write_reset != write_reset_seen) write_reset_age = 0;
    else write_reset_age++;
    write_reset_seen = write_reset;
    if (read_edges > 10 && read_lane_in_reset != write_reset && write_reset_age >= 3) begin
      fail($sformatf("read_lane_in_reset stuck at %b", read_lane_in_reset));
    end
  end

  // SEQUENCES

  task automatic write_cycles(int cycles);
    repeat (cycles) @(negedge write_clk);
  endtask

  task automatic read_cycles(int cycles);
    repeat (cycles) @(negedge read_clk);
  endtask

  task automatic flush(int cycles);
    @(negedge read_clk);
    read_flush = 1'b1;
    after_flush = 1'b1;
    flushes++;
    read_cycles(cycles);
    read_flush = 1'b0;
    flush_end = $realtime;
  endtask

  // A lane reset must outlast the round trip of the two reset synchronizers, or only the read pointer
  // clears. The specification's 64 cycles cover that at every clock ratio of these tests.
  function automatic int lane_reset_least();
    return $rtoi($ceil(3.0 * read_period / write_period)) + 5;
  endfunction

  // Every lane reset clears both pointers, and the words held are gone once the read side has seen it.
  task automatic lane_start();
    @(negedge write_clk);
    write_reset = 1'b1;
    wait (read_lane_in_reset == 1'b1);
    @(posedge read_clk);
    #(read_period / 4);
    cleared += held_sequence.size();
    held_sequence.delete();
    held_time.delete();
  endtask

  task automatic lane_reset(bit flush_after);
    real started = $realtime;
    lane_start();
    write_cycles($urandom_range(lane_reset_least(), 70) - $rtoi(($realtime - started) / write_period));
    write_reset = 1'b0;
    if (flush_after) begin
      wait (read_lane_in_reset == 1'b0);
      flush(70);
    end
  endtask

  task automatic core_reset();
    @(negedge read_clk);
    read_reset = 1'b1;
    read_cycles($urandom_range(3, 150));
    read_reset = 1'b0;
  endtask

  task automatic both_resets();
    fork
      lane_start();
      begin
        @(negedge read_clk);
        read_reset = 1'b1;
      end
    join
    write_cycles(64);
    fork
      begin
        write_cycles($urandom_range(0, 20));
        write_reset = 1'b0;
      end
      begin
        read_cycles($urandom_range(0, 40));
        read_reset = 1'b0;
      end
    join
  endtask

  // A core reset that starts between 6 ns before and 8 ns after the release of a lane reset.
  task automatic overlap();
    real offset = $urandom_range(0, 28) * 0.5 - 6.0;
    real started = $realtime;
    lane_start();
    write_cycles(60 - $rtoi(($realtime - started) / write_period));
    if (offset < 0) begin
      #(4 * write_period + offset);
      read_reset = 1'b1;
      #(-offset);
      write_reset = 1'b0;
    end else begin
      #(4 * write_period);
      write_reset = 1'b0;
      #(offset);
      read_reset = 1'b1;
    end
    read_cycles(64);
    read_reset = 1'b0;
  endtask

  initial begin
    #0.1;
    write_cycles(70);
    write_reset = 1'b0;
    read_reset = 1'b0;

    case (test)
      "stream": write_cycles(20000);
      "fill", "slowread": begin
        repeat (10) begin
          pop_percent = 0;
          write_cycles(200);
          pop_percent = test == "fill" ? 60 : 100;
          write_cycles($urandom_range(200, 2000));
        end
      end
      "flush": begin
        repeat (60) begin
          write_cycles($urandom_range(10, 300));
          flush($urandom_range(1, 100));
        end
        pop_percent = 0;
        write_cycles(100);
        flush(100);
        pop_percent = 90;
        write_cycles(500);
      end
      "resets", "mixed": begin
        repeat (40) begin
          write_cycles($urandom_range(20, 400));
          case ($urandom_range(0, test == "mixed" ? 6 : 4))
            0: lane_reset(1'b0);
            1: lane_reset(1'b1);
            2: core_reset();
            3: both_resets();
            4: overlap();
            5: flush($urandom_range(1, 80));
            default: begin
              pop_percent = 0;
              write_cycles($urandom_range(50, 150));
              pop_percent = 90;
            end
          endcase
        end
      end
      default: fail({"unknown test ", test});
    endcase

    // DRAIN
    done = 1'b1;
    pop_percent = 100;
    read_cycles(300);
    if (after_flush) begin
      while (held_sequence.size() > 0 && held_time[0] <= flush_end) begin
        void'(held_sequence.pop_front());
        void'(held_time.pop_front());
        flushed++;
      end
    end
    if (held_sequence.size() != 0) fail($sformatf("%0d words never read", held_sequence.size()));
    if ((test == "fill" || test == "slowread") && overflows == 0) fail("no overflow in a fill test");
    if (test == "fill" && most_held != 64) fail("the buffer never held 64 words");
    if (popped == 0) fail("nothing popped");

    $display("buffer unit: %0d written, %0d accepted, %0d overflow, %0d popped, %0d flushed, %0d cleared, %0d flushes, most held %0d",
             written, accepted, overflows, popped, flushed, cleared, flushes, most_held);
    $display("buffer unit: a word written into an empty buffer is at the head after %0d to %0d read clock edges",
             latency_least, latency_most);
    if (errors == 0) $display("BUFFER UNIT PASS");
    else $display("BUFFER UNIT FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #5ms;
    $display("BUFFER UNIT FAIL: watchdog");
    $finish;
  end

endmodule
