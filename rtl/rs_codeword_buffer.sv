// Codeword storage in five slots on two RAMs, correction sets and the output stream.
module rs_codeword_buffer (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         correct_enable,

  input  logic         beat_valid,
  input  logic         beat_first,
  input  logic         beat_last,
  input  logic [119:0] beat_data,
  input  logic         beat_abort,
  output logic         admit,
  output logic [2:0]   admit_slot,

  input  logic         correction_valid,
  output logic         correction_ready,
  input  logic         correction_end,
  input  logic [5:0]   correction_beat,
  input  logic [3:0]   correction_lane,
  input  logic [9:0]   correction_value,
  input  logic         correction_fail,
  input  logic [4:0]   correction_count,
  input  logic [5:0]   correction_erasures,
  input  logic [2:0]   correction_slot,

  output logic [119:0] out_data,
  output logic         out_valid,
  input  logic         out_ready,
  output logic         out_first,
  output logic         out_last,
  output logic [11:0]  out_status,

  output logic         delivered,
  output logic         delivered_corrected,
  output logic         delivered_failed,
  output logic [4:0]   delivered_symbols,
  output logic         drop_full
);

  localparam int SLOTS       = 5;
  localparam int ENTRIES     = 30;
  localparam int QUEUE_WORDS = 3;
  localparam int LAST_BEAT   = 42;
  localparam int LAST_WORD   = 21;

  // first RAM address of a slot, 11 words in each RAM
  function automatic logic [5:0] slot_base(input logic [2:0] slot);
    return 6'(slot * 11);
  endfunction

  // SLOTS

  logic [SLOTS-1:0] slot_free;
  logic             admitted;
  logic             write_abort;
  logic             read_done;
  logic [2:0]       write_slot;
  logic [2:0]       read_slot;

  assign admit    = slot_free != '0;
  assign admitted = beat_valid & beat_first & admit;

  always_comb begin
    admit_slot = 3'd0;
    for (int s = SLOTS - 1; s >= 0; s--)
      if (slot_free[s])
        admit_slot = 3'(s);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_free <= '1;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if ((write_abort & write_slot == 3'(s)) | (read_done & read_slot == 3'(s)))
          slot_free[s] <= 1'b1;
        else if (admitted & admit_slot == 3'(s))
          slot_free[s] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      drop_full <= 1'b0;
    else
      drop_full <= beat_valid & beat_first & !admit;
  end

  // WRITE SIDE

  // Beat pairs go into one word. Beat 42 is written with beat 43, whose half is never read.
  logic         writing;
  logic [5:0]   write_beat;      // index of the next beat
  logic [5:0]   write_address;
  logic         write_word;
  logic         write_bank;
  logic         even_clk;
  logic [119:0] even_beat;
  logic         read_issue;
  logic         read_bank;

  assign write_abort = beat_abort & writing;
  assign write_word  = beat_valid & writing & write_beat[0] & (write_beat != 6'd45);
  assign write_bank  = write_beat[1];

  // A write that meets a read of its RAM goes one clock later. The next read is on the other RAM and the
  // next write is two beats away, so the deferred write never meets another access.
  logic         defer;
  logic         deferred;
  logic         deferred_bank;
  logic [5:0]   deferred_address;
  logic         deferred_clk;
  logic [119:0] deferred_beat;

  assign defer = write_word & read_issue & (read_bank == write_bank);

  always_ff @(posedge clk) begin
    if (reset)
      deferred <= 1'b0;
    else
      deferred <= defer;
    deferred_bank    <= write_bank;
    deferred_address <= write_address;
  end

  cfec_clock_gate u_deferred_gate (.clk(clk), .enable(defer), .scan_en(scan_en), .gated_clk(deferred_clk));

  always_ff @(posedge deferred_clk)
    deferred_beat <= beat_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      writing <= 1'b0;
    end else if (admitted) begin
      writing       <= 1'b1;
      write_slot    <= admit_slot;
      write_beat    <= 6'd1;
      write_address <= slot_base(admit_slot);
    end else if (beat_abort | (beat_valid & beat_last)) begin
      writing <= 1'b0;
    end else if (beat_valid & writing) begin
      write_beat <= write_beat + 6'd1;
      if (write_word & write_bank)
        write_address <= write_address + 6'd1;
    end
  end

  cfec_clock_gate u_even_gate (
    .clk       (clk),
    .enable    (admitted | (beat_valid & writing & !write_beat[0])),
    .scan_en   (scan_en),
    .gated_clk (even_clk)
  );

  always_ff @(posedge even_clk)
    even_beat <= beat_data;

  // CORRECTION SETS

  // The back set fills from the correction stream, the front set feeds the mask stage.
  logic                    info_symbol;
  logic                    entry_take;
  logic                    end_take;
  logic                    promote;
  logic                    front_done;
  logic                    back_clk;
  logic                    front_clk;

  logic [ENTRIES-1:0]      back_valid;
  logic [ENTRIES-1:0][5:0] back_beat;
  logic [ENTRIES-1:0][3:0] back_lane;
  logic [ENTRIES-1:0][9:0] back_value;
  logic                    back_complete;
  logic [2:0]              back_slot;
  logic [11:0]             back_status;

  logic                    front_valid;
  logic [ENTRIES-1:0]      front_entry;
  logic [ENTRIES-1:0][5:0] front_beat;
  logic [ENTRIES-1:0][3:0] front_lane;
  logic [ENTRIES-1:0][9:0] front_value;
  logic [2:0]              front_slot;
  logic [11:0]             front_status;
  logic                    front_apply;

  assign correction_ready = !back_complete;
  assign info_symbol      = correction_beat < 6'(LAST_BEAT) | (correction_beat == 6'(LAST_BEAT) & correction_lane < 4'd10);
  assign entry_take       = correction_valid & !back_complete & !correction_end & info_symbol;
  assign end_take         = correction_valid & !back_complete & correction_end;
  assign promote          = back_complete & (!front_valid | front_done);

  cfec_clock_gate u_back_gate (.clk(clk), .enable(entry_take), .scan_en(scan_en), .gated_clk(back_clk));

  always_ff @(posedge back_clk) begin
    back_beat  <= {back_beat[ENTRIES-2:0], correction_beat};
    back_lane  <= {back_lane[ENTRIES-2:0], correction_lane};
    back_value <= {back_value[ENTRIES-2:0], correction_value};
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      back_valid    <= '0;
      back_complete <= 1'b0;
    end else if (promote) begin
      back_valid    <= '0;
      back_complete <= 1'b0;
    end else if (entry_take) begin
      back_valid <= {back_valid[ENTRIES-2:0], 1'b1};
    end else if (end_take) begin
      back_complete <= 1'b1;
      back_slot     <= correction_slot;
      back_status   <= {correction_erasures, correction_count, correction_fail};
    end
  end

  cfec_clock_gate u_front_gate (.clk(clk), .enable(promote), .scan_en(scan_en), .gated_clk(front_clk));

  always_ff @(posedge front_clk) begin
    front_entry  <= back_valid;
    front_beat   <= back_beat;
    front_lane   <= back_lane;
    front_value  <= back_value;
    front_slot   <= back_slot;
    front_status <= back_status;
    front_apply  <= correct_enable & !back_status[0];
  end

  always_ff @(posedge clk) begin
    if (reset)
      front_valid <= 1'b0;
    else
      front_valid <= promote | (front_valid & !front_done);
  end

  // READ SIDE

  // Reads run ahead of the output into a queue of three RAM words, in the order the sets complete.
  logic       reading;
  logic [4:0] read_word;
  logic [5:0] read_address;
  logic       read_start;
  logic [1:0] unread;         // complete sets whose reads have not started
  logic [2:0] next_slot;
  logic [1:0] reserved;       // queue words filled or on their way
  logic       read_pending;
  logic       pending_bank;

  assign read_bank  = read_word[0];
  assign read_issue = reading & (reserved != 2'(QUEUE_WORDS));
  assign read_done  = read_issue & (read_word == 5'(LAST_WORD));
  assign read_start = !reading & (unread != 2'd0);
  assign next_slot  = (unread == 2'd2 | !back_complete) ? front_slot : back_slot;

  always_ff @(posedge clk) begin
    if (reset) begin
      reading <= 1'b0;
      unread  <= '0;
    end else begin
      unread <= unread + 2'(end_take) - 2'(read_start);
      if (read_start) begin
        reading      <= 1'b1;
        read_slot    <= next_slot;
        read_word    <= '0;
        read_address <= slot_base(next_slot);
      end else if (read_issue) begin
        reading   <= !read_done;
        read_word <= read_word + 5'd1;
        if (read_bank)
          read_address <= read_address + 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      read_pending <= 1'b0;
    else
      read_pending <= read_issue;
    pending_bank <= read_bank;
  end

  // RAMS

  logic [255:0] ram0_read_data;
  logic [255:0] ram1_read_data;
  logic [255:0] ram_write_data;
  logic [5:0]   ram_write_address;
  logic         ram_write_bank;
  logic         ram0_write;
  logic         ram1_write;

  assign ram_write_data    = {16'b0, deferred ? deferred_beat : beat_data, even_beat};
  assign ram_write_address = deferred ? deferred_address : write_address;
  assign ram_write_bank    = deferred ? deferred_bank : write_bank;
  assign ram0_write        = (deferred | (write_word & !defer)) & !ram_write_bank;
  assign ram1_write        = (deferred | (write_word & !defer)) & ram_write_bank;

  cfec_ram_64x256 u_ram0 (
    .clk        (clk),
    .enable     (ram0_write | (read_issue & !read_bank)),
    .write      (ram0_write),
    .address    (ram0_write ? ram_write_address : read_address),
    .write_data (ram_write_data),
    .read_data  (ram0_read_data)
  );

  cfec_ram_64x256 u_ram1 (
    .clk        (clk),
    .enable     (ram1_write | (read_issue & read_bank)),
    .write      (ram1_write),
    .address    (ram1_write ? ram_write_address : read_address),
    .write_data (ram_write_data),
    .read_data  (ram1_read_data)
  );

  // WORD QUEUE

  logic [1:0]   queue_in;       // entry for the next capture
  logic [2*QUEUE_WORDS-1:0] head_select;   // one-hot over the halves of the queue words
  logic [1:0]   queue_count;
  logic [239:0] capture_data;
  logic [119:0] head_beat;
  logic         queue_pop;
  logic         out_take;
  logic         skid_valid;     // the output stage holds a second beat
  logic [QUEUE_WORDS-1:0][239:0] queue_word;

  assign capture_data = pending_bank ? ram1_read_data[239:0] : ram0_read_data[239:0];

  for (genvar q = 0; q < QUEUE_WORDS; q++) begin : g_queue
    logic         word_clk;
    logic [239:0] word;

    cfec_clock_gate u_gate (
      .clk       (clk),
      .enable    (read_pending & queue_in == 2'(q)),
      .scan_en   (scan_en),
      .gated_clk (word_clk)
    );

    always_ff @(posedge word_clk)
      word <= capture_data;

    assign queue_word[q] = word;
  end

  logic [2*QUEUE_WORDS-1:0][119:0] head_part;

  for (genvar h = 0; h < 2 * QUEUE_WORDS; h++) begin : g_head
    assign head_part[h] = head_select[h] ? queue_word[h / 2][120 * (h % 2) +: 120] : 120'b0;
  end

  always_comb begin
    head_beat = '0;
    for (int h = 0; h < 2 * QUEUE_WORDS; h++)
      head_beat = head_beat | head_part[h];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_in    <= '0;
      head_select <= 1;
      queue_count <= '0;
      reserved    <= '0;
    end else begin
      if (read_pending)
        queue_in <= (queue_in == 2'(QUEUE_WORDS - 1)) ? 2'd0 : queue_in + 2'd1;
      if (queue_pop) begin
        for (int q = 0; q < QUEUE_WORDS; q++)
          head_select[2*q +: 2] <= {1'b0, head_select[2*((q + QUEUE_WORDS - 1) % QUEUE_WORDS) +: 2] != 2'b0};
      end else if (out_take) begin
        head_select <= head_select << 1;
      end
      queue_count <= queue_count + 2'(read_pending) - 2'(queue_pop);
      reserved    <= reserved + 2'(read_issue) - 2'(queue_pop);
    end
  end

  // MASK STAGE

  // The mask register holds the correction of the next beat to leave the queue.
  logic         mask_load;
  logic         mask_clk;
  logic         mask_valid;
  logic [5:0]   mask_beat;      // beat of the next mask
  logic [119:0] correction;
  logic [119:0] mask;
  logic         mask_first;
  logic         mask_last;
  logic         mask_high;
  logic [11:0]  mask_status;

  assign out_take   = mask_valid & (queue_count != '0) & !skid_valid;
  assign mask_load  = front_valid & (!mask_valid | out_take);
  assign front_done = mask_load & (mask_beat == 6'(LAST_BEAT));
  assign queue_pop  = out_take & (mask_high | mask_last);

  always_comb begin
    correction = '0;
    for (int e = 0; e < ENTRIES; e++)
      for (int m = 0; m < 12; m++)
        if (front_entry[e] & front_beat[e] == mask_beat & front_lane[e] == 4'(m))
          correction[10*m +: 10] = correction[10*m +: 10] | front_value[e];
  end

  cfec_clock_gate u_mask_gate (.clk(clk), .enable(mask_load), .scan_en(scan_en), .gated_clk(mask_clk));

  always_ff @(posedge mask_clk) begin
    mask        <= front_apply ? correction : '0;
    mask_first  <= mask_beat == '0;
    mask_last   <= mask_beat == 6'(LAST_BEAT);
    mask_high   <= mask_beat[0];
    mask_status <= (mask_beat == 6'(LAST_BEAT)) ? front_status : '0;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      mask_valid <= 1'b0;
      mask_beat  <= '0;
    end else begin
      mask_valid <= mask_load | (mask_valid & !out_take);
      if (mask_load)
        mask_beat <= front_done ? 6'd0 : mask_beat + 6'd1;
    end
  end

  // OUTPUT

  // A skid register takes the beat that meets a low out_ready, so out_ready
  // reaches only the output stage and never the mask, queue or correction
  // sets behind it, which keeps its 450 ps input budget to a few gates.
  logic         out_clk;
  logic         skid_clk;
  logic         last_taken;
  logic         out_free;
  logic         out_load;
  logic         skid_load;
  logic [119:0] beat_out;
  logic [119:0] skid_data;
  logic         skid_first;
  logic         skid_last;
  logic [11:0]  skid_status;

  // beat 42 ends at symbol 513, its lanes 10 and 11 carry parity
  assign beat_out  = {mask_last ? 20'b0 : head_beat[119:100], head_beat[99:0]} ^ mask;
  assign out_free  = !out_valid | out_ready;
  assign out_load  = (out_take | skid_valid) & out_free;
  assign skid_load = out_take & !out_free;

  cfec_clock_gate u_skid_gate (.clk(clk), .enable(skid_load), .scan_en(scan_en), .gated_clk(skid_clk));

  always_ff @(posedge skid_clk) begin
    skid_data   <= beat_out;
    skid_first  <= mask_first;
    skid_last   <= mask_last;
    skid_status <= mask_status;
  end

  always_ff @(posedge clk) begin
    if (reset)
      skid_valid <= 1'b0;
    else if (skid_load)
      skid_valid <= 1'b1;
    else if (out_free)
      skid_valid <= 1'b0;
  end

  cfec_clock_gate u_out_gate (.clk(clk), .enable(out_load | reset), .scan_en(scan_en), .gated_clk(out_clk));

  always_ff @(posedge out_clk) begin
    out_data <= skid_valid ? skid_data : beat_out;
    if (reset) begin
      out_first  <= 1'b0;
      out_last   <= 1'b0;
      out_status <= '0;
    end else begin
      out_first  <= skid_valid ? skid_first : mask_first;
      out_last   <= skid_valid ? skid_last : mask_last;
      out_status <= skid_valid ? skid_status : mask_status;
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      out_valid <= 1'b0;
    else
      out_valid <= out_load | (out_valid & !out_ready);
  end

  assign last_taken = out_valid & out_ready & out_last;

  always_ff @(posedge clk) begin
    if (reset) begin
      delivered           <= 1'b0;
      delivered_corrected <= 1'b0;
      delivered_failed    <= 1'b0;
      delivered_symbols   <= '0;
    end else begin
      delivered           <= last_taken;
      delivered_corrected <= last_taken & (out_status[5:1] != '0);
      delivered_failed    <= last_taken & out_status[0];
      delivered_symbols   <= last_taken ? out_status[5:1] : 5'd0;
    end
  end

  // CHECKS

  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(beat_valid & beat_first & writing))
        else $error("rs_codeword_buffer: codeword starts before the last one ended");
      assert (!(read_pending & queue_count == 2'(QUEUE_WORDS) & !queue_pop))
        else $error("rs_codeword_buffer: word queue overflow");
      assert (!(deferred & (write_word | (read_issue & read_bank == deferred_bank))))
        else $error("rs_codeword_buffer: deferred write meets another access");
    end
  end

endmodule
