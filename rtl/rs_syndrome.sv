// Syndromes and erasure list of each admitted RS codeword, twelve symbols per beat.
module rs_syndrome
  import cfec_gf_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         erase_enable,
  input  logic         beat_valid,
  input  logic         beat_first,
  input  logic         beat_last,
  input  logic [119:0] beat_data,
  input  logic [11:0]  beat_erased,
  input  logic         beat_abort,
  input  logic         admit,
  input  logic [2:0]   admit_slot,
  output logic         result_valid,
  input  logic         result_ready,
  output logic [299:0] result_syndromes,
  output logic [299:0] result_erasures,
  output logic [5:0]   result_erasure_count,
  output logic [2:0]   result_slot
);

  localparam int SLICES     = 30;
  localparam int GROUP_SIZE = 8;
  localparam int GROUPS     = (SLICES + GROUP_SIZE - 1) / GROUP_SIZE;
  localparam int BANKS      = 12;
  localparam int ROWS       = 3;      // 36 places for the 30 kept locators

  // ADMISSION

  logic       active;                 // inside an admitted codeword
  logic       accept;
  logic [2:0] slot;
  logic [2:0] beat_slot;

  assign accept    = beat_valid & (beat_first ? admit : active);
  assign beat_slot = beat_first ? admit_slot : slot;

  always_ff @(posedge clk) begin
    if (reset)
      active <= 1'b0;
    else if (beat_abort)
      active <= 1'b0;
    else if (beat_valid && beat_first)
      active <= admit;
    else if (beat_valid && beat_last)
      active <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (beat_valid && beat_first)
      slot <= admit_slot;
  end

  // SYNDROME SLICES

  logic [SLICES*10-1:0] accumulators;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    localparam int FIRST_SLICE = g * GROUP_SIZE;
    localparam int LAST_SLICE  = (FIRST_SLICE + GROUP_SIZE < SLICES) ? FIRST_SLICE + GROUP_SIZE - 1 : SLICES - 1;

    logic         group_valid;
    logic         group_first;
    logic [119:0] group_data;         // local copy of the beat
    logic         data_clock;
    logic         slice_clock;

    always_ff @(posedge clk) begin
      if (reset)
        group_valid <= 1'b0;
      else
        group_valid <= accept;
    end

    cfec_clock_gate u_data_gate (
      .clk       (clk),
      .enable    (accept),
      .scan_en   (scan_en),
      .gated_clk (data_clock)
    );

    always_ff @(posedge data_clock) begin
      group_first <= beat_first;
      group_data  <= beat_data;
    end

    cfec_clock_gate u_slice_gate (
      .clk       (clk),
      .enable    (group_valid),
      .scan_en   (scan_en),
      .gated_clk (slice_clock)
    );

    for (genvar i = FIRST_SLICE; i <= LAST_SLICE; i++) begin : g_slice
      localparam gf_t STEP = gf_power(12 * i);

      gf_t terms [12];
      gf_t beat_sum;
      gf_t accumulator;

      for (genvar m = 0; m < 12; m++) begin : g_term
        localparam gf_t WEIGHT = gf_power(i * (11 - m));

        assign terms[m] = gf_mul(WEIGHT, group_data[10*m +: 10]);
      end

      always_comb begin
        beat_sum = '0;
        for (int m = 0; m < 12; m++)
          beat_sum = beat_sum ^ terms[m];
      end

      always_ff @(posedge slice_clock) begin
        if (group_first)
          accumulator <= beat_sum;
        else
          accumulator <= gf_mul(STEP, accumulator) ^ beat_sum;
      end

      assign accumulators[10*i +: 10] = accumulator;
    end
  end

  // ERASURE LIST

  logic        list_valid;
  logic        list_first;
  logic        list_last;
  logic [11:0] list_flags;
  logic [3:0]  list_below [1:11];     // erased lanes below each lane
  logic [3:0]  list_erased;           // erased lanes in the beat
  logic [2:0]  list_slot;
  logic [11:0] flags;
  gf_t         beat_locator;          // alpha^(543 - 12b) of the beat in this stage
  logic        list_clock;

  localparam gf_t FIRST_LOCATOR = gf_power(543);
  localparam gf_t BEAT_STEP     = gf_power(-12);

  always_ff @(posedge clk) begin
    if (reset)
      list_valid <= 1'b0;
    else
      list_valid <= accept;
  end

  cfec_clock_gate u_list_gate (
    .clk       (clk),
    .enable    (accept),
    .scan_en   (scan_en),
    .gated_clk (list_clock)
  );

  // The lane counts are taken ahead of the list stage, which has the placement to do.
  assign flags = beat_erased & {12{erase_enable}};

  always_ff @(posedge list_clock) begin
    list_first   <= beat_first;
    list_last    <= beat_last;
    list_flags   <= flags;
    for (int m = 1; m < 12; m++)
      list_below[m] <= lane_count(flags & 12'((1 << m) - 1));
    list_erased  <= lane_count(flags);
    list_slot    <= beat_slot;
    beat_locator <= beat_first ? FIRST_LOCATOR : gf_mul(BEAT_STEP, beat_locator);
  end

  logic [5:0] count;                  // erasures so far, saturated at 63
  logic [3:0] tail_bank;              // bank of the next free place
  logic [2:0] tail_row;               // row of the next free place, 3 once the list is full
  logic [5:0] base_count;
  logic [3:0] base_bank;
  logic [2:0] base_row;
  logic [6:0] count_sum;

  assign base_count   = list_first ? 6'd0 : count;
  assign base_bank    = list_first ? 4'd0 : tail_bank;
  assign base_row     = list_first ? 3'd0 : tail_row;
  assign count_sum    = {1'b0, base_count} + {3'b0, list_erased};

  // Each erased lane takes the next place in time order, so the lanes of one beat reach distinct banks.
  logic [BANKS-1:0] lane_bank [12];   // one-hot

  for (genvar m = 0; m < 12; m++) begin : g_lane_place
    logic [4:0] place;

    if (m == 0) begin : g_first
      assign place = {1'b0, base_bank};
    end else begin : g_other
      assign place = {1'b0, base_bank} + {1'b0, list_below[m]};
    end

    always_comb begin
      lane_bank[m] = '0;
      for (int b = 0; b < BANKS; b++)
        if (place == 5'(b) || place == 5'(b + BANKS))
          lane_bank[m][b] = list_flags[m];
    end
  end

  gf_t              lane_locator [12];
  gf_t              bank_value [BANKS];
  logic [BANKS-1:0] bank_write;

  for (genvar m = 0; m < 12; m++) begin : g_lane_locator
    localparam gf_t LANE_STEP = gf_power(-m);

    assign lane_locator[m] = gf_mul(LANE_STEP, beat_locator);
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_value[b] = '0;
      bank_write[b] = 1'b0;
      for (int m = 0; m < 12; m++) begin
        if (lane_bank[m][b]) begin
          bank_value[b] = bank_value[b] | lane_locator[m];
          bank_write[b] = 1'b1;
        end
      end
    end
  end

  logic [SLICES*10-1:0] list;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic [2:0] bank_row;             // row that this beat writes in this bank

    // Banks below the tail are reached after the list wraps to the next row.
    assign bank_row = (base_bank > 4'(b)) ? base_row + 3'd1 : base_row;

    for (genvar r = 0; r < ROWS; r++) begin : g_row
      if (BANKS * r + b < SLICES) begin : g_place
        logic place_clock;
        logic place_write;
        gf_t  locator;

        assign place_write = list_valid & (list_first | (bank_write[b] & bank_row == 3'(r)));

        cfec_clock_gate u_place_gate (
          .clk       (clk),
          .enable    (place_write),
          .scan_en   (scan_en),
          .gated_clk (place_clock)
        );

        // The first beat clears the places that it does not write, so unused entries read 0.
        always_ff @(posedge place_clock) begin
          if (r == 0)
            locator <= bank_value[b];
          else
            locator <= bank_value[b] & {10{~list_first}};
        end

        assign list[10*(BANKS*r+b) +: 10] = locator;
      end
    end
  end

  logic [4:0] tail_sum;

  assign tail_sum = {1'b0, base_bank} + {1'b0, list_erased};

  always_ff @(posedge clk) begin
    if (list_valid) begin
      count <= count_sum[6] ? 6'd63 : count_sum[5:0];
      if (tail_sum >= 5'(BANKS)) begin
        tail_bank <= 4'(tail_sum - 5'(BANKS));
        tail_row  <= (base_row == 3'd3) ? base_row : base_row + 3'd1;
      end else begin
        tail_bank <= tail_sum[3:0];
        tail_row  <= base_row;
      end
    end
  end

  // RESULT

  logic       done;                   // the last beat has been accumulated
  logic [2:0] done_slot;
  logic       result_clock;

  always_ff @(posedge clk) begin
    if (reset)
      done <= 1'b0;
    else
      done <= list_valid & list_last;
  end

  always_ff @(posedge clk) begin
    if (list_valid && list_last)
      done_slot <= list_slot;
  end

  always_ff @(posedge clk) begin
    if (reset)
      result_valid <= 1'b0;
    else if (done)
      result_valid <= 1'b1;
    else if (result_ready)
      result_valid <= 1'b0;
  end

  cfec_clock_gate u_result_gate (
    .clk       (clk),
    .enable    (done),
    .scan_en   (scan_en),
    .gated_clk (result_clock)
  );

  // The last beat was accumulated as a full one. Its four symbols sat eight places too high, which alpha^(-8i) undoes.
  for (genvar i = 0; i < SLICES; i++) begin : g_result
    localparam gf_t ALIGN = gf_power(-8 * i);

    always_ff @(posedge result_clock) begin
      result_syndromes[10*i +: 10] <= gf_mul(ALIGN, accumulators[10*i +: 10]);
    end
  end

  always_ff @(posedge result_clock) begin
    result_erasures      <= list;
    result_erasure_count <= count;
    result_slot          <= done_slot;
  end

  // ASSERTIONS

  always_ff @(posedge clk) begin
    if (!reset && done)
      assert (!result_valid || result_ready)
        else $error("rs_syndrome: finished codeword while the previous result is still held");
    if (!reset && beat_valid && beat_last)
      assert (beat_data[119:40] == '0 && beat_erased[11:4] == '0)
        else $error("rs_syndrome: beat 45 carries symbols above lane 3");
  end

endmodule
