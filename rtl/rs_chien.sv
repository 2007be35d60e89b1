// Chien search at twelve positions per cycle and the root queue that feeds Forney.
module rs_chien
  import cfec_gf_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [309:0] in_locator,
  input  logic [299:0] in_evaluator,
  input  logic [5:0]   in_length,
  input  logic         in_fail,
  input  logic [5:0]   in_erasure_count,
  input  logic [2:0]   in_slot,
  output logic         item_valid,
  input  logic         item_ready,
  output logic         item_end,
  output logic [5:0]   item_beat,
  output logic [3:0]   item_lane,
  output logic [9:0]   item_locator_odd,
  output logic [9:0]   item_evaluator,
  output logic         item_fail,
  output logic [5:0]   item_erasure_count,
  output logic [2:0]   item_slot
);

  localparam int LANES           = 12;
  localparam int LOCATOR_TERMS   = 31;
  localparam int EVALUATOR_TERMS = 30;
  localparam int LAST_BEAT       = 45;
  localparam int BANKS           = 12;
  localparam int ROWS            = 5;     // two codewords of 30 roots

  // SEARCH CONTROL

  logic       load;
  logic       searching;
  logic [5:0] beat;
  logic       last_beat;
  logic [1:0] owned;                      // codewords from their load until their end item leaves
  logic       end_taken;

  assign last_beat = beat == 6'(LAST_BEAT);
  assign in_ready  = (~searching | last_beat) & (owned != 2'd2);
  assign load      = in_valid & in_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      searching <= 1'b0;
      owned     <= '0;
    end else begin
      if (load)
        searching <= 1'b1;
      else if (last_beat)
        searching <= 1'b0;
      owned <= owned + 2'(load) - 2'(end_taken);
    end
  end

  always_ff @(posedge clk) begin
    if (load)
      beat <= '0;
    else if (searching)
      beat <= beat + 6'd1;
  end

  logic [5:0] search_length;
  logic       search_fail;
  logic [5:0] search_erasures;
  logic [2:0] search_slot;

  always_ff @(posedge clk) begin
    if (load) begin
      search_length   <= in_length;
      search_fail     <= in_fail;
      search_erasures <= in_erasure_count;
      search_slot     <= in_slot;
    end
  end

  // TERM REGISTERS

  // Term j holds Lambda_j x^j at lane 0's position, x = alpha^(12b - 543). The evaluator terms carry x^(j+30).
  gf_t  locator_terms [LOCATOR_TERMS];
  gf_t  evaluator_terms [EVALUATOR_TERMS];
  logic term_clock;

  cfec_clock_gate u_term_gate (
    .clk       (clk),
    .enable    (load | searching),
    .scan_en   (scan_en),
    .gated_clk (term_clock)
  );

  for (genvar j = 0; j < LOCATOR_TERMS; j++) begin : g_locator_term
    localparam gf_t START = gf_power(-543 * j);
    localparam gf_t STEP  = gf_power(12 * j);

    always_ff @(posedge term_clock) begin
      if (load)
        locator_terms[j] <= gf_mul(START, in_locator[10*j +: 10]);
      else
        locator_terms[j] <= gf_mul(STEP, locator_terms[j]);
    end
  end

  for (genvar j = 0; j < EVALUATOR_TERMS; j++) begin : g_evaluator_term
    localparam gf_t START = gf_power(-543 * (j + 30));
    localparam gf_t STEP  = gf_power(12 * (j + 30));

    always_ff @(posedge term_clock) begin
      if (load)
        evaluator_terms[j] <= gf_mul(START, in_evaluator[10*j +: 10]);
      else
        evaluator_terms[j] <= gf_mul(STEP, evaluator_terms[j]);
    end
  end

  // LANE SUMS

  logic [LANES-1:0] lane_root;
  gf_t              lane_odd [LANES];
  gf_t              lane_evaluator [LANES];

  for (genvar m = 0; m < LANES; m++) begin : g_lane
    gf_t locator_values [LOCATOR_TERMS];
    gf_t evaluator_values [EVALUATOR_TERMS];
    gf_t even_sum;
    gf_t odd_sum;
    gf_t evaluator_sum;

    for (genvar j = 0; j < LOCATOR_TERMS; j++) begin : g_locator
      localparam gf_t WEIGHT = gf_power(j * m);

      assign locator_values[j] = gf_mul(WEIGHT, locator_terms[j]);
    end

    for (genvar j = 0; j < EVALUATOR_TERMS; j++) begin : g_evaluator
      localparam gf_t WEIGHT = gf_power((j + 30) * m);

      assign evaluator_values[j] = gf_mul(WEIGHT, evaluator_terms[j]);
    end

    always_comb begin
      even_sum      = '0;
      odd_sum       = '0;
      evaluator_sum = '0;
      for (int j = 0; j < LOCATOR_TERMS; j++) begin
        if (j % 2 == 0)
          even_sum = even_sum ^ locator_values[j];
        else
          odd_sum = odd_sum ^ locator_values[j];
      end
      for (int j = 0; j < EVALUATOR_TERMS; j++)
        evaluator_sum = evaluator_sum ^ evaluator_values[j];
    end

    // beat 45 holds positions 540 to 543 in lanes 0 to 3 only
    if (m < 4) begin : g_always
      assign lane_root[m] = even_sum == odd_sum;
    end else begin : g_short
      assign lane_root[m] = (even_sum == odd_sum) & ~last_beat;
    end

    assign lane_odd[m]       = odd_sum;
    assign lane_evaluator[m] = evaluator_sum;
  end

  // FOUND ROOTS

  logic             found_valid;
  logic [5:0]       found_beat;
  logic             found_first;
  logic             found_last;
  logic [LANES-1:0] found_root;
  gf_t              found_odd [LANES];
  gf_t              found_evaluator [LANES];
  logic             found_clock;

  always_ff @(posedge clk) begin
    if (reset)
      found_valid <= 1'b0;
    else
      found_valid <= searching;
  end

  cfec_clock_gate u_found_gate (
    .clk       (clk),
    .enable    (searching),
    .scan_en   (scan_en),
    .gated_clk (found_clock)
  );

  always_ff @(posedge found_clock) begin
    found_beat      <= beat;
    found_first     <= beat == '0;
    found_last      <= last_beat;
    found_root      <= lane_root;
    for (int m = 0; m < LANES; m++) begin
      found_odd[m]       <= lane_odd[m];
      found_evaluator[m] <= lane_evaluator[m];
    end
  end

  logic [5:0] done_length;
  logic       done_fail;
  logic [5:0] done_erasures;
  logic [2:0] done_slot;

  always_ff @(posedge clk) begin
    if (searching && last_beat) begin
      done_length   <= search_length;
      done_fail     <= search_fail;
      done_erasures <= search_erasures;
      done_slot     <= search_slot;
    end
  end

  // PLACEMENT COUNTS

  // The counts of roots below each lane get a stage of their own, which costs a copy of the found values.
  logic             placed_valid;
  logic [5:0]       placed_beat;
  logic             placed_first;
  logic             placed_last;
  logic [LANES-1:0] placed_root;
  logic [3:0]       placed_below [1:LANES-1];
  logic [3:0]       placed_roots;
  gf_t              placed_odd [LANES];
  gf_t              placed_evaluator [LANES];
  logic             placed_clock;

  always_ff @(posedge clk) begin
    if (reset)
      placed_valid <= 1'b0;
    else
      placed_valid <= found_valid;
  end

  cfec_clock_gate u_placed_gate (
    .clk       (clk),
    .enable    (found_valid),
    .scan_en   (scan_en),
    .gated_clk (placed_clock)
  );

  always_ff @(posedge placed_clock) begin
    placed_beat  <= found_beat;
    placed_first <= found_first;
    placed_last  <= found_last;
    placed_root  <= found_root;
    for (int m = 1; m < LANES; m++)
      placed_below[m] <= lane_count(found_root & 12'((1 << m) - 1));
    placed_roots <= lane_count(found_root);
    for (int m = 0; m < LANES; m++) begin
      placed_odd[m]       <= found_odd[m];
      placed_evaluator[m] <= found_evaluator[m];
    end
  end

  // QUEUE WRITE

  logic [3:0] tail_bank;                  // bank of the next free place
  logic [2:0] tail_row;
  logic [2:0] next_row;
  logic [4:0] tail_sum;

  assign next_row = (tail_row == 3'(ROWS - 1)) ? '0 : tail_row + 3'd1;
  assign tail_sum = {1'b0, tail_bank} + {1'b0, placed_roots};

  always_ff @(posedge clk) begin
    if (reset) begin
      tail_bank <= '0;
      tail_row  <= '0;
    end else if (placed_valid) begin
      if (tail_sum >= 5'(BANKS)) begin
        tail_bank <= 4'(tail_sum - 5'(BANKS));
        tail_row  <= next_row;
      end else begin
        tail_bank <= tail_sum[3:0];
      end
    end
  end

  // Each root takes the next place in time order, so the roots of one beat reach distinct banks.
  logic [BANKS-1:0] lane_bank [LANES];    // one-hot

  for (genvar m = 0; m < LANES; m++) begin : g_lane_place
    logic [4:0] place;

    if (m == 0) begin : g_first
      assign place = {1'b0, tail_bank};
    end else begin : g_other
      assign place = {1'b0, tail_bank} + {1'b0, placed_below[m]};
    end

    always_comb begin
      lane_bank[m] = '0;
      for (int b = 0; b < BANKS; b++)
        if (place == 5'(b) || place == 5'(b + BANKS))
          lane_bank[m][b] = placed_root[m];
    end
  end

  logic [29:0] queue [ROWS][BANKS];       // beat, lane, Lambda_odd, X^-30 Omega

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic [29:0] bank_item;
    logic        bank_write;
    logic [2:0]  bank_row;

    always_comb begin
      bank_item  = '0;
      bank_write = 1'b0;
      for (int m = 0; m < LANES; m++) begin
        if (lane_bank[m][b]) begin
          bank_item  = bank_item | {placed_beat, 4'(m), placed_odd[m], placed_evaluator[m]};
          bank_write = 1'b1;
        end
      end
    end

    // Banks below the tail are reached after the tail wraps to the next row.
    assign bank_row = (tail_bank > 4'(b)) ? next_row : tail_row;

    for (genvar r = 0; r < ROWS; r++) begin : g_row
      logic        place_clock;
      logic [29:0] place_item;

      cfec_clock_gate u_place_gate (
        .clk       (clk),
        .enable    (placed_valid & bank_write & (bank_row == 3'(r))),
        .scan_en   (scan_en),
        .gated_clk (place_clock)
      );

      always_ff @(posedge place_clock) begin
        place_item <= bank_item;
      end

      assign queue[r][b] = place_item;
    end
  end

  // CODEWORD ENDS

  logic [4:0] root_count;
  logic [4:0] total_roots;

  assign total_roots = (placed_first ? 5'd0 : root_count) + {1'b0, placed_roots};

  always_ff @(posedge clk) begin
    if (placed_valid)
      root_count <= total_roots;
  end

  // Two entries, one for each codeword that the queue holds: fail, f, slot and root count.
  logic [14:0] ends [2];
  logic [1:0]  end_count;
  logic        end_write_pointer;
  logic        end_read_pointer;
  logic        end_written;

  assign end_written = placed_valid & placed_last;

  always_ff @(posedge clk) begin
    if (end_written)
      ends[end_write_pointer] <= {done_fail | ({1'b0, total_roots} != done_length), done_erasures, done_slot, total_roots};
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      end_count         <= '0;
      end_write_pointer <= 1'b0;
      end_read_pointer  <= 1'b0;
    end else begin
      end_count <= end_count + 2'(end_written) - 2'(end_taken);
      if (end_written)
        end_write_pointer <= ~end_write_pointer;
      if (end_taken)
        end_read_pointer <= ~end_read_pointer;
    end
  end

  // ITEM OUTPUT

  // Roots leave as soon as they are stored, while their codeword is still searched. All stored roots belong to
  // the head codeword until its end entry is written, and its end item follows its last root.
  logic [14:0]      head_end;
  logic             head_done;            // the head codeword has been searched and all its roots have left
  logic             root_ready;
  logic             offer;
  logic             take;
  logic             root_taken;
  logic [5:0]       stored;               // roots in the queue
  logic [4:0]       taken;                // roots of the head codeword that have left
  logic [BANKS-1:0] head_bank;            // one-hot
  logic [2:0]       head_row;
  logic [29:0]      head_item;
  logic             item_clock;

  assign head_end   = ends[end_read_pointer];
  assign head_done  = (end_count != '0) & (taken == head_end[4:0]);
  assign root_ready = stored != '0;
  assign offer      = head_done | root_ready;
  assign take       = offer & (~item_valid | item_ready);
  assign end_taken  = take & head_done;
  assign root_taken = take & ~head_done;

  always_comb begin
    head_item = '0;
    for (int r = 0; r < ROWS; r++)
      for (int b = 0; b < BANKS; b++)
        if (head_row == 3'(r) && head_bank[b])
          head_item = head_item | queue[r][b];
  end

  always_ff @(posedge clk) begin
    if (reset)
      stored <= '0;
    else
      stored <= stored + (placed_valid ? {2'b0, placed_roots} : 6'd0) - {5'b0, root_taken};
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      taken     <= '0;
      head_bank <= BANKS'(1);
      head_row  <= '0;
    end else if (take) begin
      if (end_taken) begin
        taken <= '0;
      end else begin
        taken     <= taken + 5'd1;
        head_bank <= {head_bank[BANKS-2:0], head_bank[BANKS-1]};
        if (head_bank[BANKS-1])
          head_row <= (head_row == 3'(ROWS - 1)) ? '0 : head_row + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      item_valid <= 1'b0;
    else if (~item_valid | item_ready)
      item_valid <= offer;
  end

  cfec_clock_gate u_item_gate (
    .clk       (clk),
    .enable    (take),
    .scan_en   (scan_en),
    .gated_clk (item_clock)
  );

  always_ff @(posedge item_clock) begin
    item_end                                                 <= head_done;
    {item_beat, item_lane, item_locator_odd, item_evaluator} <= head_item;
    {item_fail, item_erasure_count, item_slot}               <= head_end[14:5];
  end

  // ASSERTIONS

  always_ff @(posedge clk) begin
    if (!reset && placed_valid)
      assert ({1'b0, placed_first ? 5'd0 : root_count} + {2'b0, placed_roots} <= 6'd30)
        else $error("rs_chien: more than 30 roots in one codeword");
  end

endmodule
