// Chase decoder for the extended Hamming(128,120) code, one codeword per cycle in four pipeline stages.
module chase_decoder #(
  parameter int NUM_LRP = 2
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic [4:0]   margin,
  input  logic         in_valid,
  input  logic         in_marker,
  input  logic [127:0] in_hard,
  input  logic [383:0] in_rel,
  output logic         out_valid,
  output logic         out_marker,
  output logic [119:0] out_info,
  output logic         out_erased,
  output logic         out_corrected
);

  localparam int CANDIDATES   = 1 << NUM_LRP;
  localparam int PAIRS        = CANDIDATES / 2;
  localparam int METRIC_WIDTH = $clog2(7 * (NUM_LRP + 1) + 2);
  localparam int KEY_WIDTH    = NUM_LRP + 1;
  localparam int MERGE_SPLIT  = 5;                  // merge levels in stage 1
  localparam int ROUND_SPLIT  = (NUM_LRP + 1) / 2;  // selection rounds in stage 3

  localparam logic [METRIC_WIDTH-1:0] NO_METRIC = '1;

  function automatic logic [127:0] position_mask(int bit_index);
    for (int i = 0; i < 128; i++) begin
      position_mask[i] = 1'((i >> bit_index) & 1);
    end
  endfunction

  function automatic logic odd_weight(int value);
    odd_weight = 1'b0;
    for (int j = 0; j < 8; j++) begin
      odd_weight ^= 1'((value >> j) & 1);
    end
  endfunction

  function automatic int info_position(int info_bit);
    int count;
    count = 0;
    for (int i = 3; i < 128; i++) begin
      if ((i & (i - 1)) != 0) begin
        if (count == info_bit) begin
          return i;
        end
        count++;
      end
    end
    return 0;
  endfunction

  // VALID PIPELINE

  logic [3:1] stage_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= '0;
      out_valid   <= 1'b0;
    end else begin
      stage_valid <= {stage_valid[2:1], in_valid};
      out_valid   <= stage_valid[3];
    end
  end

  logic [4:1] stage_clk;

  cfec_clock_gate u_gate1 (.clk(clk), .enable(in_valid),       .scan_en(scan_en), .gated_clk(stage_clk[1]));
  cfec_clock_gate u_gate2 (.clk(clk), .enable(stage_valid[1]), .scan_en(scan_en), .gated_clk(stage_clk[2]));
  cfec_clock_gate u_gate3 (.clk(clk), .enable(stage_valid[2]), .scan_en(scan_en), .gated_clk(stage_clk[3]));
  cfec_clock_gate u_gate4 (.clk(clk), .enable(stage_valid[3]), .scan_en(scan_en), .gated_clk(stage_clk[4]));

  // STAGE 1: SYNDROME AND FIRST MERGE LEVELS

  logic [6:0]   syndrome;
  logic         parity;
  logic [119:0] info;

  for (genvar b = 0; b < 7; b++) begin : g_syndrome
    assign syndrome[b] = ^(in_hard & position_mask(b));
  end

  assign parity = ^in_hard;

  for (genvar k = 0; k < 120; k++) begin : g_info
    assign info[k] = in_hard[info_position(k)];
  end

  // Each merge level keeps the NUM_LRP least reliable positions of a subtree, sorted by reliability.
  // The left subtree holds the lower indices, so it wins every tie.
  for (genvar level = 0; level <= 7; level++) begin : g_level
    localparam int NODES  = 128 >> level;
    localparam int LENGTH = (1 << level) < NUM_LRP ? (1 << level) : NUM_LRP;

    logic [2:0] rel_list [NODES][LENGTH];

    if (level == 0) begin : g_leaf
      for (genvar node = 0; node < NODES; node++) begin : g_node
        assign rel_list[node][0] = in_rel[3*node +: 3];
      end
    end else begin : g_merge
      localparam int HALF = (1 << (level - 1)) < NUM_LRP ? (1 << (level - 1)) : NUM_LRP;

      logic [level-1:0] index_list   [NODES][LENGTH];
      logic [2:0]       rel_merged   [NODES][LENGTH];
      logic [level-1:0] index_merged [NODES][LENGTH];

      for (genvar node = 0; node < NODES; node++) begin : g_node
        logic [2:0]      left_rel   [HALF];
        logic [2:0]      right_rel  [HALF];
        logic [HALF-1:0] take_left  [LENGTH];
        logic [HALF-1:0] take_right [LENGTH];
        logic [LENGTH-1:0] from_right;

        for (genvar i = 0; i < HALF; i++) begin : g_child
          assign left_rel[i]  = g_level[level-1].rel_list[2*node][i];
          assign right_rel[i] = g_level[level-1].rel_list[2*node+1][i];
        end

        // rank of each child entry in the merged list
        for (genvar r = 0; r < LENGTH; r++) begin : g_rank
          for (genvar i = 0; i < HALF; i++) begin : g_take
            if (r < i || r - i > HALF) begin : g_none
              assign take_left[r][i]  = 1'b0;
              assign take_right[r][i] = 1'b0;
            end else if (r == i) begin : g_first
              assign take_left[r][i]  = left_rel[i] <= right_rel[0];
              assign take_right[r][i] = left_rel[0] > right_rel[i];
            end else if (r - i == HALF) begin : g_last
              assign take_left[r][i]  = left_rel[i] > right_rel[HALF-1];
              assign take_right[r][i] = left_rel[HALF-1] <= right_rel[i];
            end else begin : g_middle
              assign take_left[r][i]  = left_rel[i] > right_rel[r-i-1] && left_rel[i] <= right_rel[r-i];
              assign take_right[r][i] = left_rel[r-i-1] <= right_rel[i] && left_rel[r-i] > right_rel[i];
            end
          end
        end

        always_comb begin
          for (int r = 0; r < LENGTH; r++) begin
            rel_merged[node][r] = '0;
            for (int i = 0; i < HALF; i++) begin
              rel_merged[node][r] |= {3{take_left[r][i]}} & left_rel[i];
              rel_merged[node][r] |= {3{take_right[r][i]}} & right_rel[i];
            end
            from_right[r] = |take_right[r];
          end
        end

        if (level == 1) begin : g_pair
          for (genvar r = 0; r < LENGTH; r++) begin : g_entry
            assign index_merged[node][r] = from_right[r];
          end
        end else begin : g_subtree
          always_comb begin
            for (int r = 0; r < LENGTH; r++) begin
              index_merged[node][r] = {from_right[r], (level - 1)'(0)};
              for (int i = 0; i < HALF; i++) begin
                index_merged[node][r][level-2:0] |= {(level - 1){take_left[r][i]}}
                                                    & g_level[level-1].g_merge.index_list[2*node][i];
                index_merged[node][r][level-2:0] |= {(level - 1){take_right[r][i]}}
                                                    & g_level[level-1].g_merge.index_list[2*node+1][i];
              end
            end
          end
        end
      end

      if (level == MERGE_SPLIT) begin : g_register
        always_ff @(posedge stage_clk[1]) begin
          rel_list   <= rel_merged;
          index_list <= index_merged;
        end
      end else begin : g_pass
        assign rel_list   = rel_merged;
        assign index_list = index_merged;
      end
    end
  end

  logic [6:0]   stage1_syndrome;
  logic         stage1_parity;
  logic [119:0] stage1_info;
  logic [383:0] stage1_rel;
  logic         stage1_marker;

  always_ff @(posedge stage_clk[1]) begin
    stage1_syndrome <= syndrome;
    stage1_parity   <= parity;
    stage1_info     <= info;
    stage1_rel      <= in_rel;
    stage1_marker   <= in_marker;
  end

  // STAGE 2: LAST MERGE LEVELS AND CORRECTED POSITIONS

  logic [6:0] position [NUM_LRP];
  logic [2:0] position_rel [NUM_LRP];

  assign position     = g_level[7].g_merge.index_list[0];
  assign position_rel = g_level[7].rel_list[0];

  // Test patterns 2n and 2n+1 differ in the flip of the least reliable position, so exactly one of
  // them has odd parity and needs a correction. Pair n looks up the corrected position of that one only.
  logic [2:0]         pair_rel   [PAIRS];
  logic [NUM_LRP-1:0] pair_match [PAIRS];

  for (genvar pair = 0; pair < PAIRS; pair++) begin : g_pair
    logic [6:0] flips;
    logic       odd_low;
    logic [6:0] error_position;

    always_comb begin
      flips = '0;
      for (int j = 1; j < NUM_LRP; j++) begin
        if (((pair >> (j - 1)) & 1) != 0) begin
          flips ^= position[j];
        end
      end
    end

    assign odd_low        = ~(stage1_parity ^ odd_weight(pair));
    assign error_position = stage1_syndrome ^ flips ^ ({7{odd_low}} & position[0]);

    // reliability at the corrected position
    always_comb begin
      pair_rel[pair] = '0;
      for (int i = 0; i < 128; i++) begin
        pair_rel[pair] |= {3{error_position == 7'(i)}} & stage1_rel[3*i +: 3];
      end
    end

    for (genvar j = 0; j < NUM_LRP; j++) begin : g_match
      assign pair_match[pair][j] = error_position == position[j];
    end
  end

  logic [6:0]         stage2_syndrome;
  logic               stage2_parity;
  logic [119:0]       stage2_info;
  logic               stage2_marker;
  logic [6:0]         stage2_position [NUM_LRP];
  logic [2:0]         stage2_position_rel [NUM_LRP];
  logic [2:0]         stage2_pair_rel [PAIRS];
  logic [NUM_LRP-1:0] stage2_pair_match [PAIRS];

  always_ff @(posedge stage_clk[2]) begin
    stage2_syndrome     <= stage1_syndrome;
    stage2_parity       <= stage1_parity;
    stage2_info         <= stage1_info;
    stage2_marker       <= stage1_marker;
    stage2_position     <= position;
    stage2_position_rel <= position_rel;
    stage2_pair_rel     <= pair_rel;
    stage2_pair_match   <= pair_match;
  end

  // STAGE 3: METRICS AND FIRST SELECTION ROUNDS

  logic [METRIC_WIDTH-1:0] pattern_sum [CANDIDATES];
  logic [METRIC_WIDTH-1:0] metric [CANDIDATES];
  logic [KEY_WIDTH-1:0]    key [CANDIDATES];

  for (genvar t = 0; t < CANDIDATES; t++) begin : g_sum
    always_comb begin
      pattern_sum[t] = '0;
      for (int j = 0; j < NUM_LRP; j++) begin
        if (((t >> j) & 1) != 0) begin
          pattern_sum[t] += METRIC_WIDTH'(stage2_position_rel[j]);
        end
      end
    end
  end

  // A correction at a least reliable position gives the canonical pattern of another test pattern,
  // whose sum is reused. Otherwise the corrected position is an extra bit of the pattern.
  for (genvar t = 0; t < CANDIDATES; t++) begin : g_metric
    localparam int PAIR = t / 2;

    logic odd;

    assign odd = stage2_parity ^ odd_weight(t);

    always_comb begin
      if (odd) begin
        if (stage2_pair_match[PAIR] == '0) begin
          metric[t] = pattern_sum[t] + METRIC_WIDTH'(stage2_pair_rel[PAIR]);
          key[t]    = {1'b1, NUM_LRP'(t)};
        end else begin
          metric[t] = '0;
          for (int j = 0; j < NUM_LRP; j++) begin
            metric[t] |= {METRIC_WIDTH{stage2_pair_match[PAIR][j]}} & pattern_sum[t ^ (1 << j)];
          end
          key[t] = {1'b0, NUM_LRP'(t) ^ stage2_pair_match[PAIR]};
        end
      end else begin
        metric[t] = stage2_pair_match[PAIR][0] ? pattern_sum[t] : NO_METRIC;
        key[t]    = {1'b0, NUM_LRP'(t)};
      end
    end
  end

  // Each node keeps its best candidate and the lowest metric outside the best one's canonical
  // pattern. Equal keys mean equal patterns, and equal patterns have equal metrics.
  for (genvar level = 0; level <= NUM_LRP; level++) begin : g_round
    localparam int NODES = CANDIDATES >> level;

    logic [METRIC_WIDTH-1:0] best [NODES];
    logic [METRIC_WIDTH-1:0] second [NODES];
    logic [KEY_WIDTH-1:0]    best_key [NODES];

    if (level == 0) begin : g_leaf
      for (genvar node = 0; node < NODES; node++) begin : g_node
        assign best[node]     = metric[node];
        assign second[node]   = NO_METRIC;
        assign best_key[node] = key[node];
      end
    end else begin : g_match
      logic [level-1:0]        best_pattern [NODES];
      logic [METRIC_WIDTH-1:0] best_merged [NODES];
      logic [METRIC_WIDTH-1:0] second_merged [NODES];
      logic [KEY_WIDTH-1:0]    key_merged [NODES];
      logic [level-1:0]        pattern_merged [NODES];

      for (genvar node = 0; node < NODES; node++) begin : g_node
        logic [METRIC_WIDTH-1:0] left_best;
        logic [METRIC_WIDTH-1:0] right_best;
        logic [METRIC_WIDTH-1:0] left_second;
        logic [METRIC_WIDTH-1:0] right_second;
        logic                    left_wins;
        logic                    same;
        logic                    left_second_first;
        logic                    left_second_below;
        logic                    right_second_below;

        assign left_best    = g_round[level-1].best[2*node];
        assign right_best   = g_round[level-1].best[2*node+1];
        assign left_second  = g_round[level-1].second[2*node];
        assign right_second = g_round[level-1].second[2*node+1];
        assign left_wins    = left_best <= right_best;
        assign same         = g_round[level-1].best_key[2*node] == g_round[level-1].best_key[2*node+1];

        // second: the lowest of both seconds and, for different patterns, the losing best
        assign left_second_first  = left_second <= right_second;
        assign left_second_below  = same || (left_wins ? left_second <= right_best : left_second <= left_best);
        assign right_second_below = same || (left_wins ? right_second <= right_best : right_second <= left_best);

        always_comb begin
          if (left_second_first && left_second_below) begin
            second_merged[node] = left_second;
          end else if (!left_second_first && right_second_below) begin
            second_merged[node] = right_second;
          end else begin
            second_merged[node] = left_wins ? right_best : left_best;
          end
        end

        assign best_merged[node] = left_wins ? left_best : right_best;
        assign key_merged[node]  = left_wins ? g_round[level-1].best_key[2*node] : g_round[level-1].best_key[2*node+1];

        if (level == 1) begin : g_pair
          assign pattern_merged[node] = ~left_wins;
        end else begin : g_subtree
          assign pattern_merged[node] = left_wins ? {1'b0, g_round[level-1].g_match.best_pattern[2*node]}
                                                  : {1'b1, g_round[level-1].g_match.best_pattern[2*node+1]};
        end
      end

      if (level == ROUND_SPLIT) begin : g_register
        always_ff @(posedge stage_clk[3]) begin
          best         <= best_merged;
          second       <= second_merged;
          best_key     <= key_merged;
          best_pattern <= pattern_merged;
        end
      end else begin : g_pass
        assign best         = best_merged;
        assign second       = second_merged;
        assign best_key     = key_merged;
        assign best_pattern = pattern_merged;
      end
    end
  end

  logic [6:0]   stage3_syndrome;
  logic         stage3_parity;
  logic [119:0] stage3_info;
  logic         stage3_marker;
  logic [6:0]   stage3_position [NUM_LRP];

  always_ff @(posedge stage_clk[3]) begin
    stage3_syndrome <= stage2_syndrome;
    stage3_parity   <= stage2_parity;
    stage3_info     <= stage2_info;
    stage3_marker   <= stage2_marker;
    stage3_position <= stage2_position;
  end

  // STAGE 4: LAST SELECTION ROUNDS, ERASURE AND CORRECTION

  logic [NUM_LRP-1:0]      best_pattern;
  logic [METRIC_WIDTH-1:0] best;
  logic [METRIC_WIDTH-1:0] second;
  logic [METRIC_WIDTH-1:0] difference;
  logic                    erased;
  logic                    corrected;
  logic [6:0]              error_position;
  logic                    error_odd;
  logic [127:0]            error_pattern;
  logic [119:0]            corrected_info;

  assign best_pattern = g_round[NUM_LRP].g_match.best_pattern[0];
  assign best         = g_round[NUM_LRP].best[0];
  assign second       = g_round[NUM_LRP].second[0];
  assign corrected    = g_round[NUM_LRP].best_key[0] != '0;
  assign difference   = second - best;
  assign erased       = second != NO_METRIC && difference <= METRIC_WIDTH'(margin);

  always_comb begin
    error_position = stage3_syndrome;
    for (int j = 0; j < NUM_LRP; j++) begin
      error_position ^= {7{best_pattern[j]}} & stage3_position[j];
    end
  end

  assign error_odd = stage3_parity ^ (^best_pattern);

  always_comb begin
    for (int i = 0; i < 128; i++) begin
      error_pattern[i] = error_odd && error_position == 7'(i);
      for (int j = 0; j < NUM_LRP; j++) begin
        error_pattern[i] ^= best_pattern[j] && stage3_position[j] == 7'(i);
      end
    end
  end

  for (genvar k = 0; k < 120; k++) begin : g_correct
    assign corrected_info[k] = stage3_info[k] ^ error_pattern[info_position(k)];
  end

  always_ff @(posedge stage_clk[4]) begin
    out_marker    <= stage3_marker;
    out_erased    <= erased;
    out_corrected <= corrected;
    out_info      <= corrected_info;
  end

endmodule
