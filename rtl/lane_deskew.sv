// Marker search on the two elastic buffers and lockstep reading of the aligned lane words.
module lane_deskew (
  input  logic         clk,
  input  logic         reset,
  input  logic         lane0_valid,
  input  logic [127:0] lane0_data,
  output logic         lane0_pop,
  output logic         lane0_flush,
  input  logic         lane0_in_reset,
  input  logic         lane1_valid,
  input  logic [127:0] lane1_data,
  output logic         lane1_pop,
  output logic         lane1_flush,
  input  logic         lane1_in_reset,
  output logic         group_valid,
  input  logic         group_ready,
  output logic [119:0] group_data,
  output logic         group_erased,
  output logic         group_marker,
  output logic         aligned,
  output logic         alignment_loss
);

  localparam int WINDOW       = 24;
  localparam int FRAME_PAIRS  = 68;
  localparam int DRAIN_CYCLES = 127;

  // FLUSH

  // The flush runs on for DRAIN_CYCLES after the core and both lanes leave reset, which covers the catch-up of a
  // full buffer. The buffers keep their read pointers while the core is in reset.
  logic       flush;
  logic [6:0] drain;
  logic       halt;

  always_ff @(posedge clk) begin
    if (reset | lane0_in_reset | lane1_in_reset) begin
      flush <= 1'b1;
      drain <= 7'(DRAIN_CYCLES);
    end else begin
      flush <= drain != '0;
      if (drain != '0)
        drain <= drain - 7'd1;
    end
  end

  assign lane0_flush = flush;
  assign lane1_flush = flush;
  assign halt        = flush | lane0_in_reset | lane1_in_reset;

  // SEARCH

  logic       marker0;
  logic       marker1;
  logic       discard0;
  logic       discard1;
  logic       found;
  logic       window_end;
  logic [4:0] discarded;     // words discarded against a held marker

  assign marker0    = lane0_valid & lane0_data[121];
  assign marker1    = lane1_valid & lane1_data[121];
  assign discard0   = !aligned & !halt & lane0_valid & !lane0_data[121];
  assign discard1   = !aligned & !halt & lane1_valid & !lane1_data[121];
  assign found      = !aligned & !halt & marker0 & marker1;
  assign window_end = discarded == 5'(WINDOW - 1);

  always_ff @(posedge clk) begin
    if (reset)
      discarded <= '0;
    else if (aligned | halt | !(marker0 ^ marker1))
      discarded <= '0;
    else if ((marker0 & discard1) | (marker1 & discard0))
      discarded <= window_end ? 5'd0 : discarded + 5'd1;
  end

  // ALIGNED

  logic       second;         // the lane 1 word of the pair is next
  logic [6:0] pair_position;  // pairs since the last marker pair
  logic       advance;
  logic       rule_kept;
  logic       start_pair;
  logic       finish_pair;
  logic       lose;

  assign advance     = !group_valid | group_ready;
  assign rule_kept   = (lane0_data[121] == (pair_position == '0)) & (lane1_data[121] == lane0_data[121]);
  assign start_pair  = aligned & !halt & !second & lane0_valid & lane1_valid & rule_kept & advance;
  assign finish_pair = aligned & !halt & second & lane1_valid & advance;
  assign lose        = aligned & (halt | (!second & lane0_valid & lane1_valid & !rule_kept));

  always_ff @(posedge clk) begin
    if (reset) begin
      aligned        <= 1'b0;
      alignment_loss <= 1'b0;
      second         <= 1'b0;
      pair_position  <= '0;
    end else begin
      alignment_loss <= lose;
      if (lose) begin
        aligned <= 1'b0;
        second  <= 1'b0;
      end else if (found) begin
        aligned       <= 1'b1;
        pair_position <= '0;
      end else if (start_pair) begin
        second        <= 1'b1;
        pair_position <= (pair_position == 7'(FRAME_PAIRS - 1)) ? 7'd0 : pair_position + 7'd1;
      end else if (finish_pair) begin
        second <= 1'b0;
      end
    end
  end

  assign lane0_pop = discard0 | start_pair | (marker0 & discard1 & window_end);
  assign lane1_pop = discard1 | finish_pair | (marker1 & discard0 & window_end);

  // GROUP OUTPUT

  always_ff @(posedge clk) begin
    if (reset)
      group_valid <= 1'b0;
    else if (start_pair | finish_pair)
      group_valid <= 1'b1;
    else if (group_ready)
      group_valid <= 1'b0;
  end

  // The register loads whenever it may, so that its enable does not wait for the lane heads.
  always_ff @(posedge clk) begin
    if (advance) begin
      group_data   <= second ? lane1_data[119:0] : lane0_data[119:0];
      group_erased <= second ? lane1_data[120] : lane0_data[120];
      group_marker <= !second & lane0_data[121];
    end
  end

endmodule
