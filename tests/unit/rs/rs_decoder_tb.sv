module rs_decoder_tb (
  input logic clk
);

  localparam int MAX_CODEWORDS = 6000;
  localparam int MAX_ITEMS     = 6000 * 30;
  localparam int BEATS         = 46;
  localparam int SLOTS         = 5;

  // CLOCK AND RESET

  logic   reset;
  longint cycle;

  initial begin
    reset = 1'b1;
    cycle = 0;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle == 5)
      reset <= 1'b0;
  end

  // DEVICE UNDER TEST

  logic         erase_enable;
  logic         beat_valid;
  logic         beat_first;
  logic         beat_last;
  logic [119:0] beat_data;
  logic [11:0]  beat_erased;
  logic         beat_abort;
  logic         admit;
  logic [2:0]   admit_slot;

  logic         syndrome_valid;
  logic         syndrome_ready;
  logic [299:0] syndromes;
  logic [299:0] erasures;
  logic [5:0]   erasure_count;
  logic [2:0]   syndrome_slot;

  logic         key_valid;
  logic         key_ready;
  logic [309:0] locator;
  logic [299:0] evaluator;
  logic [5:0]   length;
  logic         key_fail;
  logic [5:0]   key_erasure_count;
  logic [2:0]   key_slot;

  logic         item_valid;
  logic         item_ready;
  logic         item_end;
  logic [5:0]   item_beat;
  logic [3:0]   item_lane;
  logic [9:0]   item_locator_odd;
  logic [9:0]   item_evaluator;
  logic         item_fail;
  logic [5:0]   item_erasure_count;
  logic [2:0]   item_slot;

  logic         correction_valid;
  logic         correction_ready;
  logic         correction_end;
  logic [5:0]   correction_beat;
  logic [3:0]   correction_lane;
  logic [9:0]   correction_value;
  logic         correction_fail;
  logic [4:0]   correction_count;
  logic [5:0]   correction_erasures;
  logic [2:0]   correction_slot;

  rs_syndrome u_syndrome (
    .clk                  (clk),
    .reset                (reset),
    .scan_en              (1'b0),
    .erase_enable         (erase_enable),
    .beat_valid           (beat_valid),
    .beat_first           (beat_first),
    .beat_last            (beat_last),
    .beat_data            (beat_data),
    .beat_erased          (beat_erased),
    .beat_abort           (beat_abort),
    .admit                (admit),
    .admit_slot           (admit_slot),
    .result_valid         (syndrome_valid),
    .result_ready         (syndrome_ready),
    .result_syndromes     (syndromes),
    .result_erasures      (erasures),
    .result_erasure_count (erasure_count),
    .result_slot          (syndrome_slot)
  );

  rs_key_equation u_key_equation (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (1'b0),
    .in_valid          (syndrome_valid),
    .in_ready          (syndrome_ready),
    .in_syndromes      (syndromes),
    .in_erasures       (erasures),
    .in_erasure_count  (erasure_count),
    .in_slot           (syndrome_slot),
    .out_valid         (key_valid),
    .out_ready         (key_ready),
    .out_locator       (locator),
    .out_evaluator     (evaluator),
    .out_length        (length),
    .out_fail          (key_fail),
    .out_erasure_count (key_erasure_count),
    .out_slot          (key_slot)
  );

  rs_chien u_chien (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (1'b0),
    .in_valid           (key_valid),
    .in_ready           (key_ready),
    .in_locator         (locator),
    .in_evaluator       (evaluator),
    .in_length          (length),
    .in_fail            (key_fail),
    .in_erasure_count   (key_erasure_count),
    .in_slot            (key_slot),
    .item_valid         (item_valid),
    .item_ready         (item_ready),
    .item_end           (item_end),
    .item_beat          (item_beat),
    .item_lane          (item_lane),
    .item_locator_odd   (item_locator_odd),
    .item_evaluator     (item_evaluator),
    .item_fail          (item_fail),
    .item_erasure_count (item_erasure_count),
    .item_slot          (item_slot)
  );

  rs_forney u_forney (
    .clk                 (clk),
    .reset               (reset),
    .item_valid          (item_valid),
    .item_ready          (item_ready),
    .item_end            (item_end),
    .item_beat           (item_beat),
    .item_lane           (item_lane),
    .item_locator_odd    (item_locator_odd),
    .item_evaluator      (item_evaluator),
    .item_fail           (item_fail),
    .item_erasure_count  (item_erasure_count),
    .item_slot           (item_slot),
    .correction_valid    (correction_valid),
    .correction_ready    (correction_ready),
    .correction_end      (correction_end),
    .correction_beat     (correction_beat),
    .correction_lane     (correction_lane),
    .correction_value    (correction_value),
    .correction_fail     (correction_fail),
    .correction_count    (correction_count),
    .correction_erasures (correction_erasures),
    .correction_slot     (correction_slot)
  );

  // VECTORS

  logic [119:0] beat_data_mem [MAX_CODEWORDS*BEATS];
  logic [11:0]  beat_erased_mem [MAX_CODEWORDS*BEATS];
  logic [45:0]  codeword_mem [MAX_CODEWORDS];
  logic [299:0] syndromes_mem [MAX_CODEWORDS];
  logic [299:0] erasures_mem [MAX_CODEWORDS];
  logic [309:0] locator_mem [MAX_CODEWORDS];
  logic [299:0] evaluator_mem [MAX_CODEWORDS];
  logic [29:0]  items_mem [MAX_ITEMS];
  logic [9:0]   values_mem [MAX_ITEMS];

  int codewords;
  int item_total;

  // fields of a codeword record
  function automatic int item_start(int n);    return int'(codeword_mem[n][19:0]);  endfunction
  function automatic int item_count(int n);    return int'(codeword_mem[n][25:20]); endfunction
  function automatic logic erase_flag(int n);  return codeword_mem[n][26];          endfunction
  function automatic int erasure_total(int n); return int'(codeword_mem[n][32:27]); endfunction
  function automatic int key_length(int n);    return int'(codeword_mem[n][38:33]); endfunction
  function automatic logic key_failed(int n);  return codeword_mem[n][39];          endfunction
  function automatic logic end_failed(int n);  return codeword_mem[n][40];          endfunction
  function automatic int changed(int n);       return int'(codeword_mem[n][45:41]); endfunction

  // RUN SETTINGS

  int seed;
  int mode;
  int gap_percent;                      // chance of an idle cycle before a beat
  int stall_percent;                    // chance that correction_ready is low in a cycle although a set is free
  int output_percent;                   // chance that the output takes a beat in a cycle
  int long_stall_permille;              // chance per cycle that a long output stall starts
  int abort_permille;
  int refuse_percent;

  initial begin
    string directory;
    int    handle;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("mode=%d", mode))
      mode = 0;
    if (!$value$plusargs("vectors=%s", directory))
      directory = "build/rs/vectors";
    begin
      int seed_copy;
      seed_copy = seed;
      void'($urandom(seed_copy));
    end
    case (mode)
      0: begin gap_percent = 0;  stall_percent = 0;  output_percent = 100; long_stall_permille = 0; abort_permille = 0;  refuse_percent = 0;  end
      1: begin gap_percent = 30; stall_percent = 0;  output_percent = 90;  long_stall_permille = 0; abort_permille = 20; refuse_percent = 5;  end
      2: begin gap_percent = 5;  stall_percent = 40; output_percent = 70;  long_stall_permille = 0; abort_permille = 10; refuse_percent = 0;  end
      3: begin gap_percent = 0;  stall_percent = 20; output_percent = 80;  long_stall_permille = 4; abort_permille = 10; refuse_percent = 0;  end
      default: begin gap_percent = 15; stall_percent = 50; output_percent = 60; long_stall_permille = 2; abort_permille = 30; refuse_percent = 10; end
    endcase
    handle = $fopen({directory, "/size.txt"}, "r");
    if (handle == 0)
      $fatal(1, "BENCH FAIL: no vectors in %s", directory);
    void'($fscanf(handle, "%d %d", codewords, item_total));
    $fclose(handle);
    if (codewords > MAX_CODEWORDS || item_total > MAX_ITEMS)
      $fatal(1, "BENCH FAIL: %0d codewords and %0d items exceed the bench arrays", codewords, item_total);
    $readmemh({directory, "/beat_data.hex"}, beat_data_mem);
    $readmemh({directory, "/beat_erased.hex"}, beat_erased_mem);
    $readmemh({directory, "/codeword.hex"}, codeword_mem);
    $readmemh({directory, "/syndromes.hex"}, syndromes_mem);
    $readmemh({directory, "/erasures.hex"}, erasures_mem);
    $readmemh({directory, "/locator.hex"}, locator_mem);
    $readmemh({directory, "/evaluator.hex"}, evaluator_mem);
    if (item_total > 0) begin
      $readmemh({directory, "/items.hex"}, items_mem, 0, item_total - 1);
      $readmemh({directory, "/values.hex"}, values_mem, 0, item_total - 1);
    end
    $display("bench: %0d codewords, %0d roots, mode %0d, seed %0d", codewords, item_total, mode, seed);
  end

  // SCOREBOARD

  int errors;
  int expected_syndrome [$];
  int expected_key [$];
  int expected_item [$];
  int expected_correction [$];
  int slot_of [MAX_CODEWORDS];
  int checked_codewords;
  int sent_done;
  int admitted;
  int aborted;
  int refused;
  logic [SLOTS-1:0] slot_busy;
  longint last_progress;

  task automatic fail(string message);
    errors++;
    if (errors <= 20)
      $display("ERROR at cycle %0d: %s", cycle, message);
  endtask

  // GEARBOX AND ADMISSION

  // The driver walks codeword n, beat b. A beat may be preceded by idle cycles, and a codeword may end in an abort.
  int   send_codeword;
  int   send_beat;
  int   send_slot;
  int   abort_at;
  logic send_admitted;

  function automatic int free_slot();
    for (int s = 0; s < SLOTS; s++)
      if (!slot_busy[s])
        return s;
    return -1;
  endfunction

  task automatic start_codeword();
    abort_at = ($urandom_range(999) < abort_permille) ? $urandom_range(BEATS - 1, 1) : BEATS;
    send_slot = free_slot();
    send_admitted = send_slot >= 0 && $urandom_range(99) >= refuse_percent;
    send_beat = 0;
  endtask

  task automatic finish_codeword();
    if (!send_admitted) begin
      refused++;
    end else if (abort_at < BEATS) begin
      aborted++;
      slot_busy[send_slot] = 1'b0;
    end else begin
      admitted++;
      slot_of[send_codeword] = send_slot;
      expected_syndrome.push_back(send_codeword);
      expected_key.push_back(send_codeword);
      expected_item.push_back(send_codeword);
      expected_correction.push_back(send_codeword);
    end
    send_codeword++;
    if (send_codeword < codewords)
      start_codeword();
    else
      sent_done = 1;
  endtask

  initial begin
    errors = 0;
    last_progress = 0;
    slot_busy = '0;
    sent_done = 0;
    admitted = 0;
    aborted = 0;
    refused = 0;
    erase_enable = 1'b1;
    send_codeword = 0;
    beat_valid = 1'b0;
    beat_first = 1'b0;
    beat_last = 1'b0;
    beat_abort = 1'b0;
    admit = 1'b0;
    admit_slot = '0;
    beat_data = '0;
    beat_erased = '0;
  end

  always @(posedge clk) begin
    beat_valid  <= 1'b0;
    beat_first  <= 1'b0;
    beat_last   <= 1'b0;
    beat_abort  <= 1'b0;
    admit       <= 1'b0;
    beat_data   <= '0;
    beat_erased <= '0;
    if (cycle == 8)
      start_codeword();
    if (cycle >= 8 && !sent_done && $urandom_range(99) >= gap_percent) begin
      if (send_beat == abort_at) begin
        beat_abort <= 1'b1;
        finish_codeword();
      end else begin
        beat_valid  <= 1'b1;
        beat_first  <= send_beat == 0;
        beat_last   <= send_beat == BEATS - 1;
        beat_data   <= beat_data_mem[send_codeword*BEATS + send_beat];
        beat_erased <= beat_erased_mem[send_codeword*BEATS + send_beat];
        admit       <= send_beat == 0 && send_admitted;
        admit_slot  <= (send_beat == 0 && send_admitted) ? 3'(send_slot) : 3'($urandom_range(7));
        if (send_beat == 0) begin
          erase_enable <= erase_flag(send_codeword);
          if (send_admitted)
            slot_busy[send_slot] = 1'b1;
        end
        send_beat++;
        if (send_beat == BEATS)
          finish_codeword();
      end
    end
  end

  // CODEWORD BUFFER

  // Two correction sets, as in the codeword buffer. A codeword takes a set with its first correction and gives it
  // back, with its slot, once its 43 output beats have left. Output stalls therefore reach Forney only through
  // the sets.
  int   open_sets [$];                  // codewords holding a set, oldest first
  int   ended_sets;                     // of those, how many have their end correction
  int   beats_left;                     // output beats of the oldest set
  int   long_stall;
  logic output_ready;

  initial begin
    correction_ready = 1'b0;
    ended_sets = 0;
    beats_left = 43;
    long_stall = 0;
  end

  always @(posedge clk) begin
    if (long_stall > 0) begin
      long_stall--;
      output_ready = 1'b0;
    end else if ($urandom_range(999) < long_stall_permille) begin
      long_stall = $urandom_range(400, 50);
      output_ready = 1'b0;
    end else begin
      output_ready = $urandom_range(99) < output_percent;
    end
    if (ended_sets > 0 && output_ready) begin
      beats_left--;
      if (beats_left == 0) begin
        slot_busy[slot_of[open_sets[0]]] = 1'b0;
        void'(open_sets.pop_front());
        ended_sets--;
        beats_left = 43;
      end
    end
  end

  // MONITORS

  always @(posedge clk) begin
    if (!reset && syndrome_valid && syndrome_ready) begin
      if (expected_syndrome.size() == 0) begin
        fail("unexpected syndrome result");
      end else begin
        int n;
        n = expected_syndrome.pop_front();
        if (syndromes !== syndromes_mem[n])
          fail($sformatf("codeword %0d syndromes differ", n));
        if (erasures !== erasures_mem[n])
          fail($sformatf("codeword %0d erasure list differs", n));
        if (erasure_count !== 6'(erasure_total(n)))
          fail($sformatf("codeword %0d f %0d, expected %0d", n, erasure_count, erasure_total(n)));
        if (syndrome_slot !== 3'(slot_of[n]))
          fail($sformatf("codeword %0d syndrome slot", n));
        last_progress = cycle;
      end
    end
  end

  always @(posedge clk) begin
    if (!reset && key_valid && key_ready) begin
      if (expected_key.size() == 0) begin
        fail("unexpected key equation result");
      end else begin
        int n;
        n = expected_key.pop_front();
        if (locator !== locator_mem[n])
          fail($sformatf("codeword %0d Lambda differs", n));
        if (evaluator !== evaluator_mem[n])
          fail($sformatf("codeword %0d Omega differs", n));
        if (length !== 6'(key_length(n)))
          fail($sformatf("codeword %0d L %0d, expected %0d", n, length, key_length(n)));
        if (key_fail !== key_failed(n))
          fail($sformatf("codeword %0d key fail %0d, expected %0d", n, key_fail, key_failed(n)));
        if (key_erasure_count !== 6'(erasure_total(n)) || key_slot !== 3'(slot_of[n]))
          fail($sformatf("codeword %0d key f or slot", n));
        last_progress = cycle;
      end
    end
  end

  int item_index;

  always @(posedge clk) begin
    if (reset) begin
      item_index = 0;
    end else if (item_valid && item_ready) begin
      if (expected_item.size() == 0) begin
        fail("unexpected item");
      end else begin
        int n;
        n = expected_item[0];
        if (item_index < item_count(n)) begin
          if (item_end !== 1'b0 || {item_beat, item_lane, item_locator_odd, item_evaluator} !== items_mem[item_start(n) + item_index])
            fail($sformatf("codeword %0d item %0d: end %0d beat %0d lane %0d odd %03x value %03x, expected %08x",
                           n, item_index, item_end, item_beat, item_lane, item_locator_odd, item_evaluator,
                           items_mem[item_start(n) + item_index]));
          item_index++;
        end else begin
          if (item_end !== 1'b1)
            fail($sformatf("codeword %0d has more roots than %0d", n, item_count(n)));
          else if (item_fail !== end_failed(n) || item_erasure_count !== 6'(erasure_total(n)) || item_slot !== 3'(slot_of[n]))
            fail($sformatf("codeword %0d item end: fail %0d f %0d slot %0d", n, item_fail, item_erasure_count, item_slot));
          void'(expected_item.pop_front());
          item_index = 0;
        end
        last_progress = cycle;
      end
    end
  end

  int correction_index;

  always @(posedge clk) begin
    if (reset) begin
      correction_index = 0;
      checked_codewords = 0;
    end else if (correction_valid && correction_ready) begin
      if (expected_correction.size() == 0) begin
        fail("unexpected correction");
      end else begin
        int n;
        int j;
        n = expected_correction[0];
        j = item_start(n) + correction_index;
        if (open_sets.size() == 0 || open_sets[open_sets.size() - 1] != n)
          open_sets.push_back(n);
        if (correction_index < item_count(n)) begin
          if (correction_end !== 1'b0 || {correction_beat, correction_lane} !== items_mem[j][29:20] || correction_value !== values_mem[j])
            fail($sformatf("codeword %0d correction %0d: end %0d beat %0d lane %0d value %03x, expected value %03x",
                           n, correction_index, correction_end, correction_beat, correction_lane, correction_value, values_mem[j]));
          correction_index++;
        end else begin
          if (correction_end !== 1'b1)
            fail($sformatf("codeword %0d has more corrections than %0d", n, item_count(n)));
          else if (correction_fail !== end_failed(n) || correction_count !== 5'(changed(n)) ||
                   correction_erasures !== 6'(erasure_total(n)) || correction_slot !== 3'(slot_of[n]))
            fail($sformatf("codeword %0d status: fail %0d count %0d f %0d slot %0d, expected %0d %0d %0d %0d", n,
                           correction_fail, correction_count, correction_erasures, correction_slot,
                           end_failed(n), changed(n), erasure_total(n), slot_of[n]));
          ended_sets++;
          void'(expected_correction.pop_front());
          correction_index = 0;
          checked_codewords++;
        end
        last_progress = cycle;
      end
    end

    // A correction needs a set unless its codeword already holds one.
    begin
      logic has_set;
      has_set = open_sets.size() != 0 && expected_correction.size() != 0 &&
                open_sets[open_sets.size() - 1] == expected_correction[0];
      correction_ready <= (has_set || open_sets.size() < 2) && $urandom_range(99) >= stall_percent;
    end
  end

  // STALL COUNTS

  // Cycles in which each stage offered a result that the next one could not take yet.
  int held_syndrome;
  int held_key;
  int held_item;
  int held_correction;
  int full_queue;

  initial begin
    held_syndrome = 0;
    held_key = 0;
    held_item = 0;
    held_correction = 0;
    full_queue = 0;
  end

  always @(posedge clk) begin
    if (!reset) begin
      held_syndrome   += int'(syndrome_valid && !syndrome_ready);
      held_key        += int'(key_valid && !key_ready);
      held_item       += int'(item_valid && !item_ready);
      held_correction += int'(correction_valid && !correction_ready);
      full_queue      += int'(u_chien.owned == 2'd2);
    end
  end

  // END OF RUN

  longint finished_at;

  initial finished_at = 0;

  always @(posedge clk) begin
    if (sent_done == 1 && finished_at == 0 && (expected_correction.size() == 0 || cycle - last_progress > 20000))
      finished_at = cycle;
    if (finished_at != 0 && cycle == finished_at + 50) begin
      if (expected_correction.size() != 0)
        fail($sformatf("%0d codewords never finished", expected_correction.size()));
      if (expected_syndrome.size() + expected_key.size() + expected_item.size() != 0)
        fail("stages left results behind");
      if (syndrome_valid || key_valid || item_valid || correction_valid)
        fail("a stage still offers a result after the last codeword");
      $display("bench: %0d codewords checked, %0d admitted, %0d aborted, %0d refused, %0d cycles",
               checked_codewords, admitted, aborted, refused, cycle);
      $display("bench: cycles held: syndrome %0d, key %0d, item %0d, correction %0d; root queue full %0d",
               held_syndrome, held_key, held_item, held_correction, full_queue);
      if (errors == 0 && checked_codewords == admitted && admitted > 0) begin
        $display("BENCH PASS");
        $finish;
      end else begin
        $fatal(1, "BENCH FAIL: %0d errors", errors);
      end
    end
    if (cycle > 200 * longint'(codewords) + 100000)
      $fatal(1, "BENCH FAIL: watchdog at cycle %0d", cycle);
  end

endmodule
