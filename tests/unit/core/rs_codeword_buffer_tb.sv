`timescale 1ns/1ps
module rs_codeword_buffer_tb;

  logic         clk = 0;
  logic         reset = 1;
  logic         correct_enable = 1;
  logic         beat_valid = 0;
  logic         beat_first = 0;
  logic         beat_last = 0;
  logic [119:0] beat_data = '0;
  logic         beat_abort = 0;
  logic         admit;
  logic [2:0]   admit_slot;
  logic         correction_valid = 0;
  logic         correction_ready;
  logic         correction_end = 0;
  logic [5:0]   correction_beat = '0;
  logic [3:0]   correction_lane = '0;
  logic [9:0]   correction_value = '0;
  logic         correction_fail = 0;
  logic [4:0]   correction_count = '0;
  logic [5:0]   correction_erasures = '0;
  logic [2:0]   correction_slot = '0;
  logic [119:0] out_data;
  logic         out_valid;
  logic         out_ready = 0;
  logic         out_first;
  logic         out_last;
  logic [11:0]  out_status;
  logic         delivered;
  logic         delivered_corrected;
  logic         delivered_failed;
  logic [4:0]   delivered_symbols;
  logic         drop_full;

  rs_codeword_buffer dut (.scan_en(1'b0), .*);

  always #0.5 clk = ~clk;

  localparam int MAX_CODEWORDS = 4000;

  // received codewords
  logic [119:0] received [MAX_CODEWORDS][46];
  int           slot_of  [MAX_CODEWORDS];
  bit           apply    [MAX_CODEWORDS];
  // corrections: up to 30 items then the end item
  int           roots    [MAX_CODEWORDS];
  int           root_beat  [MAX_CODEWORDS][30];
  int           root_lane  [MAX_CODEWORDS][30];
  logic [9:0]   root_value [MAX_CODEWORDS][30];
  logic [11:0]  status   [MAX_CODEWORDS];
  int           decoded_at [MAX_CODEWORDS];

  int  decode_queue [$];     // admitted, whole codewords in order
  int  ready_time   [$];
  int  output_queue [$];
  int  now = 0;
  int  errors = 0;
  int  sent = 0;
  int  admitted_count = 0;
  int  aborted_count = 0;
  int  dropped = 0;
  int  drops_seen = 0;
  int  delivered_count = 0;
  int  beats_out = 0;
  int  stall_cycles = 0;

  // traffic settings
  int  beat_rate = 90;       // percent of cycles with a beat inside a codeword
  int  gap_min = 0;
  int  gap_max = 8;
  int  abort_rate = 0;       // percent of codewords cut
  int  ready_rate = 100;
  int  stall_every = 0;      // cycles between long stalls, 0 for none
  int  stall_length = 300;
  int  decode_min = 100;
  int  decode_max = 140;
  bit  source_on = 1;

  task automatic fail(input string what);
    errors++;
    if (errors < 20)
      $display("%0t: %s", $time, what);
  endtask

  function automatic logic [119:0] expected_beat(input int id, input int b);
    logic [119:0] value = received[id][b];
    if (b == 42)
      value[119:100] = '0;
    if (apply[id])
      for (int r = 0; r < roots[id]; r++)
        if (root_beat[id][r] == b && 12 * b + root_lane[id][r] < 514)
          value[10*root_lane[id][r] +: 10] ^= root_value[id][r];
    return value;
  endfunction

  function automatic void make_corrections(input int id);
    int n = $urandom % 31;
    int count = 0;
    bit failed = ($urandom % 10) == 0;
    bit hit [544];
    foreach (hit[p])
      hit[p] = 0;
    // distinct positions in time order, a third of them in the last beats
    for (int r = 0; r < n; r++) begin
      int p = ($urandom % 3 == 0) ? 500 + $urandom % 44 : $urandom % 544;
      hit[p] = 1;
    end
    for (int position = 0; position < 544; position++) begin
      if (!hit[position])
        continue;
      root_beat[id][roots[id]]  = position / 12;
      root_lane[id][roots[id]]  = position % 12;
      root_value[id][roots[id]] = ($urandom % 8 == 0) ? 10'd0 : 10'($urandom);
      if (root_value[id][roots[id]] != 0)
        count++;
      roots[id]++;
    end
    status[id] = {6'($urandom % 64), failed ? 5'd0 : 5'(count), failed};
    apply[id]  = correct_enable && !failed;
  endfunction

  // BEAT SOURCE

  int  source_id = 0;
  int  source_beat = -1;     // -1 between codewords
  int  source_gap = 0;
  int  cut_at = -1;

  task automatic drive_source();
    beat_valid = 0;
    beat_first = 0;
    beat_last  = 0;
    beat_abort = 0;
    beat_data  = {$urandom, $urandom, $urandom, $urandom};
    if (source_beat < 0) begin
      if (source_gap > 0) begin
        source_gap--;
      end else if (source_on && source_id < MAX_CODEWORDS) begin
        source_beat = 0;
        cut_at = (($urandom % 100) < abort_rate) ? $urandom % 47 : -1;
        roots[source_id] = 0;
      end
    end
    if (source_beat >= 0) begin
      if (source_beat == cut_at && source_beat > 0) begin
        beat_abort = 1;
      end else if (($urandom % 100) < beat_rate) begin
        beat_valid = 1;
        beat_first = source_beat == 0;
        beat_last  = source_beat == 45;
        received[source_id][source_beat] = beat_data;
      end
    end
  endtask

  // what the buffer does with the beat at the coming edge
  task automatic take_source();
    if (beat_abort) begin
      if (slot_of[source_id] >= 0)
        aborted_count++;
      source_beat = -1;
      source_id++;
      source_gap = gap_min + $urandom % (gap_max - gap_min);
    end else if (beat_valid) begin
      if (beat_first) begin
        slot_of[source_id] = admit ? int'(admit_slot) : -1;
        if (admit)
          admitted_count++;
        else
          dropped++;
      end
      if (beat_last) begin
        if (slot_of[source_id] >= 0) begin
          decode_queue.push_back(source_id);
          ready_time.push_back(now + decode_min + $urandom % (decode_max - decode_min + 1));
        end
        source_beat = -1;
        source_id++;
        source_gap = gap_min + $urandom % (gap_max - gap_min);
      end else begin
        source_beat++;
      end
    end
  endtask

  // OUTPUT SINK STATE

  int  out_id = -1;
  int  out_beat = 0;
  int  stall_left = 0;
  bit  last_pending = 0;
  logic [11:0] last_status;
  bit  drop_pending = 0;
  int  latency_min = 1000;
  int  latency_max = 0;
  int  waiting_id = -1;

  // DECODER STAND-IN

  int  decode_item = -1;     // item of the head codeword on the stream, -1 idle

  task automatic drive_decoder();
    correction_valid = 0;
    correction_end   = 0;
    correction_beat  = 6'($urandom);
    correction_lane  = 4'($urandom);
    correction_value = 10'($urandom);
    if (decode_item < 0 && decode_queue.size() > 0 && now >= ready_time[0]) begin
      make_corrections(decode_queue[0]);
      decode_item = 0;
    end
    if (decode_item >= 0 && ($urandom % 100) < 85) begin
      int id = decode_queue[0];
      correction_valid = 1;
      if (decode_item < roots[id]) begin
        correction_beat  = 6'(root_beat[id][decode_item]);
        correction_lane  = 4'(root_lane[id][decode_item]);
        correction_value = root_value[id][decode_item];
      end else begin
        correction_end      = 1;
        correction_fail     = status[id][0];
        correction_count    = status[id][5:1];
        correction_erasures = status[id][11:6];
        correction_slot     = 3'(slot_of[id]);
      end
    end
  endtask

  task automatic take_decoder();
    if (correction_valid && correction_ready) begin
      if (correction_end) begin
        decoded_at[decode_queue[0]] = now;
        if (output_queue.size() == 0 && out_id < 0 && !out_valid)
          waiting_id = decode_queue[0];
        output_queue.push_back(decode_queue.pop_front());
        void'(ready_time.pop_front());
        decode_item = -1;
      end else begin
        decode_item++;
      end
    end
  endtask

  // OUTPUT SINK


  task automatic drive_sink();
    if (stall_every > 0 && now % stall_every == 0)
      stall_left = stall_length;
    if (stall_left > 0) begin
      stall_left--;
      stall_cycles++;
      out_ready = 0;
    end else begin
      out_ready = ($urandom % 100) < ready_rate;
    end
  endtask

  task automatic check_pulses();
    if (delivered !== last_pending)
      fail("delivered pulse missing or extra");
    if (last_pending) begin
      if (delivered_failed !== last_status[0] || delivered_symbols !== last_status[5:1] ||
          delivered_corrected !== (last_status[5:1] != 0))
        fail("delivered status pulses differ");
    end else if (delivered_failed || delivered_corrected || delivered_symbols != 0) begin
      fail("status pulses without delivered");
    end
    if (drop_full !== drop_pending)
      fail("drop_full pulse differs");
    if (drop_full)
      drops_seen++;
  endtask

  int  bubbles = 0;
  int  gaps_between = 0;
  bit  must_follow = 0;       // the next codeword was decoded well before the last one ended


  task automatic take_sink();
    last_pending = 0;
    if (waiting_id >= 0 && out_valid && out_first) begin
      latency_min = (now - decoded_at[waiting_id] < latency_min) ? now - decoded_at[waiting_id] : latency_min;
      latency_max = (now - decoded_at[waiting_id] > latency_max) ? now - decoded_at[waiting_id] : latency_max;
      waiting_id = -1;
    end
    // one beat a cycle: no hole inside a codeword, none between codewords already decoded
    if (!out_valid && out_id >= 0)
      bubbles++;
    if (!out_valid && must_follow)
      gaps_between++;
    must_follow = 0;
    if (out_valid && out_ready) begin
      if (out_id < 0) begin
        if (output_queue.size() == 0) begin
          fail("beat without a decoded codeword");
          return;
        end
        out_id = output_queue.pop_front();
        out_beat = 0;
      end
      if (out_data !== expected_beat(out_id, out_beat))
        fail($sformatf("codeword %0d beat %0d: data differs", out_id, out_beat));
      if (out_first !== (out_beat == 0) || out_last !== (out_beat == 42))
        fail($sformatf("codeword %0d beat %0d: first %b last %b", out_id, out_beat, out_first, out_last));
      if (out_status !== ((out_beat == 42) ? status[out_id] : 12'd0))
        fail($sformatf("codeword %0d beat %0d: status %h", out_id, out_beat, out_status));
      beats_out++;
      if (out_beat == 42) begin
        must_follow = output_queue.size() > 0 && decoded_at[output_queue[0]] <= now - 10;
        last_pending = 1;
        last_status = out_status;
        delivered_count++;
        out_id = -1;
      end else begin
        out_beat++;
      end
    end
  endtask

  // one clock: check last edge, drive, then record what the next edge will do
  task automatic step();
    @(negedge clk);
    check_pulses();
    drive_source();
    drive_decoder();
    drive_sink();
    #0.1;
    drop_pending = beat_valid && beat_first && !admit;
    take_source();
    take_decoder();
    take_sink();
    now++;
  endtask

  task automatic run(input int cycles);
    repeat (cycles)
      step();
  endtask

  // finish the codeword in flight, then wait until everything has left
  task automatic drain();
    int limit = 20000;
    source_on = 0;
    stall_every = 0;
    ready_rate = 100;
    while ((source_beat >= 0 || decode_queue.size() > 0 || output_queue.size() > 0 || out_id >= 0 || out_valid) && limit > 0) begin
      step();
      limit--;
    end
    step();
    source_on = 1;
    if (limit == 0)
      fail("drain did not finish");
  endtask

  int seed = 32'hbf0e;

  initial begin
    int drops_before;
    void'($urandom(seed));
    for (int i = 0; i < MAX_CODEWORDS; i++)
      slot_of[i] = -1;
    repeat (3) @(negedge clk);
    reset = 0;

    // full line rate (one codeword every 51.2 cycles) and decoder latency as planned, ready always high: nothing may be dropped
    beat_rate = 100;
    gap_min = 5;
    gap_max = 7;
    decode_min = 80;
    decode_max = 95;
    run(20000);
    drain();
    if (dropped != 0)
      fail($sformatf("%0d codewords dropped at full rate with out_ready high", dropped));
    $display("steady: %0d codewords delivered", delivered_count);

    // random ready at 95%, random beat gaps and aborts
    gap_min = 0;
    decode_min = 100;
    decode_max = 140;
    beat_rate = 90;
    abort_rate = 10;
    ready_rate = 95;
    run(20000);
    drain();
    $display("random: %0d delivered, %0d aborted, %0d dropped", delivered_count, aborted_count, dropped);

    // long stalls with codewords still arriving
    drops_before = dropped;
    beat_rate = 100;
    gap_max = 4;
    abort_rate = 5;
    ready_rate = 100;
    stall_every = 1500;
    stall_length = 300;
    run(30000);
    drain();
    $display("stalls: %0d delivered, %0d aborted, %0d dropped, %0d stall cycles", delivered_count, aborted_count, dropped, stall_cycles);
    if (dropped == drops_before)
      fail("long stalls dropped nothing, so they did not reach the slot limit");

    // corrections off
    correct_enable = 0;
    ready_rate = 70;
    stall_every = 0;
    abort_rate = 5;
    run(8000);
    drain();
    correct_enable = 1;

    // fast decoder and choppy output
    decode_min = 5;
    decode_max = 40;
    ready_rate = 50;
    beat_rate = 70;
    run(10000);
    drain();

    $display("codewords sent %0d, admitted %0d, aborted %0d, dropped %0d (pulses %0d), delivered %0d, beats %0d, errors %0d",
             source_id, admitted_count, aborted_count, dropped, drops_seen, delivered_count, beats_out, errors);
    if (drops_seen != dropped)
      fail("drop_full pulses differ from refused codewords");
    if (delivered_count != admitted_count - aborted_count)
      fail("an admitted codeword was lost");
    $display("holes inside codewords %0d, late starts %0d, first beat %0d to %0d cycles after an idle set ends",
             bubbles, gaps_between, latency_min, latency_max);
    if (bubbles != 0 || gaps_between != 0)
      fail("output is not one beat a cycle");
    if (errors == 0 && delivered_count > 1000)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #3000000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
