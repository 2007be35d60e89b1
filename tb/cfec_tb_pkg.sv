// Constants and the reference Chase decision for the top-level testbench.
package cfec_tb_pkg;

  // DESIGN CONSTANTS

  localparam int NUM_LRP = 2;             // matches the design's default
  localparam int BEATS = 43;              // output beats per codeword
  localparam int PAYLOAD_BITS = 5140;     // 514 info symbols of 10 bits
  localparam int FRAME_WORDS = 68;        // lane codewords between markers
  localparam int NO_SECOND = 255;         // metric gap when no second candidate exists

  // REGISTER MAP

  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_VERSION = 8'h01;
  localparam logic [7:0] REG_CONTROL = 8'h02;
  localparam logic [7:0] REG_CHASE_MARGIN = 8'h03;
  localparam logic [7:0] REG_SNAPSHOT = 8'h04;
  localparam logic [7:0] REG_CONFIG_STATUS = 8'h05;
  localparam logic [7:0] REG_COUNTERS = 8'h10;
  localparam logic [7:0] REG_CORE_STATE = 8'h2E;

  // counter order in the map, two addresses each from REG_COUNTERS
  localparam int LANE0_CODEWORDS = 0;
  localparam int LANE0_ERASED = 1;
  localparam int LANE0_CORRECTED = 2;
  localparam int LANE0_OVERFLOW = 3;
  localparam int LANE1_CODEWORDS = 4;
  localparam int LANE1_ERASED = 5;
  localparam int LANE1_CORRECTED = 6;
  localparam int LANE1_OVERFLOW = 7;
  localparam int RS_CODEWORDS = 8;
  localparam int RS_CORRECTED = 9;
  localparam int RS_UNCORRECTABLE = 10;
  localparam int RS_SYMBOLS = 11;
  localparam int DROP_FULL = 12;
  localparam int DROP_ALIGN = 13;
  localparam int ALIGN_LOSS = 14;
  localparam int COUNTERS = 15;

  localparam logic [1:0] CMD_NONE = 2'b00;
  localparam logic [1:0] CMD_READ = 2'b01;
  localparam logic [1:0] CMD_WRITE = 2'b10;
  localparam logic [1:0] CMD_NONE_ALT = 2'b11;

  function automatic string counter_name(int index);
    case (index)
      LANE0_CODEWORDS:  return "LANE0_CODEWORDS";
      LANE0_ERASED:     return "LANE0_ERASED";
      LANE0_CORRECTED:  return "LANE0_CORRECTED";
      LANE0_OVERFLOW:   return "LANE0_OVERFLOW";
      LANE1_CODEWORDS:  return "LANE1_CODEWORDS";
      LANE1_ERASED:     return "LANE1_ERASED";
      LANE1_CORRECTED:  return "LANE1_CORRECTED";
      LANE1_OVERFLOW:   return "LANE1_OVERFLOW";
      RS_CODEWORDS:     return "RS_CODEWORDS";
      RS_CORRECTED:     return "RS_CORRECTED";
      RS_UNCORRECTABLE: return "RS_UNCORRECTABLE";
      RS_SYMBOLS:       return "RS_SYMBOLS";
      DROP_FULL:        return "DROP_FULL";
      DROP_ALIGN:       return "DROP_ALIGN";
      ALIGN_LOSS:       return "ALIGN_LOSS";
      default:          return "?";
    endcase
  endfunction

  // REFERENCE CHASE DECISION

  // Returns the metric gap between the best and the second candidate and whether the best
  // candidate changes the hard decision. The erasure flag for a margin m is gap <= m.
  function automatic void chase_reference(input logic [127:0] hard, input logic [383:0] rel,
                                          output int gap, output bit corrected);
    /* verilator no_inline_task */
    int positions [NUM_LRP];
    logic [127:0] chosen;
    int syndrome;
    bit parity;
    bit decoded [1 << NUM_LRP];
    int metric [1 << NUM_LRP];
    logic [127:0] pattern [1 << NUM_LRP];
    int best;
    int second;

    // least reliable positions
    chosen = '0;
    for (int j = 0; j < NUM_LRP; j++) begin
      int pick;
      pick = -1;
      for (int i = 0; i < 128; i++)
        if (!chosen[i] && (pick < 0 || rel[3*i +: 3] < rel[3*pick +: 3]))
          pick = i;
      positions[j] = pick;
      chosen[pick] = 1'b1;
    end

    syndrome = 0;
    parity = 1'b0;
    for (int i = 0; i < 128; i++)
      if (hard[i]) begin
        syndrome = syndrome ^ i;
        parity = ~parity;
      end

    // candidates and their canonical error patterns
    for (int t = 0; t < (1 << NUM_LRP); t++) begin
      int candidate_syndrome;
      bit candidate_parity;
      candidate_syndrome = syndrome;
      candidate_parity = parity;
      pattern[t] = '0;
      for (int j = 0; j < NUM_LRP; j++)
        if (t[j]) begin
          pattern[t][positions[j]] = 1'b1;
          candidate_syndrome = candidate_syndrome ^ positions[j];
          candidate_parity = ~candidate_parity;
        end
      decoded[t] = candidate_parity || candidate_syndrome == 0;
      if (candidate_parity)
        pattern[t][candidate_syndrome] = ~pattern[t][candidate_syndrome];
      metric[t] = 0;
      for (int i = 0; i < 128; i++)
        if (pattern[t][i])
          metric[t] += int'(rel[3*i +: 3]);
    end

    // best, then second with a different pattern, ties to the lower pattern number
    best = -1;
    for (int t = 0; t < (1 << NUM_LRP); t++)
      if (decoded[t] && (best < 0 || metric[t] < metric[best]))
        best = t;
    second = -1;
    for (int t = 0; t < (1 << NUM_LRP); t++)
      if (decoded[t] && pattern[t] != pattern[best] && (second < 0 || metric[t] < metric[second]))
        second = t;

    gap = second < 0 ? NO_SECOND : metric[second] - metric[best];
    corrected = pattern[best] != '0;
  endfunction

endpackage
