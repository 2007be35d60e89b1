// Errors-and-erasures key equation by the reformulated inversionless Berlekamp-Massey algorithm, one iteration per cycle.
module rs_key_equation
  import cfec_gf_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [299:0] in_syndromes,
  input  logic [299:0] in_erasures,
  input  logic [5:0]   in_erasure_count,
  input  logic [2:0]   in_slot,
  output logic         out_valid,
  input  logic         out_ready,
  output logic [309:0] out_locator,
  output logic [299:0] out_evaluator,
  output logic [5:0]   out_length,
  output logic         out_fail,
  output logic [5:0]   out_erasure_count,
  output logic [2:0]   out_slot
);

  localparam int ROUNDS     = 30;
  localparam int CELLS      = 2 * ROUNDS + 1;
  localparam int GROUP_SIZE = 8;
  localparam int GROUPS     = (CELLS + GROUP_SIZE - 1) / GROUP_SIZE;

  // CONTROL

  logic       load;
  logic       iterating;
  logic       checking;
  logic [4:0] round;
  logic       last_round;

  assign load       = in_valid & in_ready;
  assign last_round = round == 5'(ROUNDS - 1);

  always_ff @(posedge clk) begin
    if (reset) begin
      in_ready  <= 1'b1;
      iterating <= 1'b0;
      checking  <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      if (load) begin
        in_ready  <= 1'b0;
        iterating <= 1'b1;
      end
      if (iterating && last_round) begin
        iterating <= 1'b0;
        checking  <= 1'b1;
      end
      if (checking) begin
        checking  <= 1'b0;
        out_valid <= 1'b1;
      end
      if (out_valid && out_ready) begin
        out_valid <= 1'b0;
        in_ready  <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load)
      round <= '0;
    else if (iterating)
      round <= round + 5'd1;
  end

  always_ff @(posedge clk) begin
    if (load) begin
      out_erasure_count <= in_erasure_count;
      out_slot          <= in_slot;
    end
  end

  // ERASURE LOCATORS

  gf_t  locators [1:ROUNDS-1];        // X_0 goes straight into the first coefficient
  gf_t  next_locator;
  logic next_erasure;
  logic locator_clock;

  cfec_clock_gate u_locator_gate (
    .clk       (clk),
    .enable    (load),
    .scan_en   (scan_en),
    .gated_clk (locator_clock)
  );

  always_ff @(posedge locator_clock) begin
    for (int r = 1; r < ROUNDS; r++)
      locators[r] <= in_erasures[10*r +: 10];
  end

  always_comb begin
    next_locator = '0;
    for (int r = 1; r < ROUNDS; r++)
      if (round == 5'(r - 1))
        next_locator = locators[r];
  end

  assign next_erasure = {1'b0, round} + 6'd1 < out_erasure_count;

  // LENGTH REGISTER

  // k counts error steps only. Erasure steps leave it alone, so L = (30 + min(f, 30) - k) / 2.
  logic signed [6:0] k;
  logic signed [6:0] next_k;
  logic              erase_step;
  logic              swap_step;

  always_comb begin
    if (erase_step)
      next_k = k;
    else if (swap_step)
      next_k = ~k;
    else
      next_k = k + 7'sd1;
  end

  always_ff @(posedge clk) begin
    if (load)
      k <= '0;
    else if (iterating)
      k <= next_k;
  end

  // ARRAY

  gf_t delta [CELLS];
  gf_t update [CELLS];
  gf_t upper [CELLS];

  for (genvar i = 0; i < CELLS; i++) begin : g_upper
    if (i < CELLS - 1) begin : g_inner
      assign upper[i] = delta[i+1];
    end else begin : g_end
      assign upper[i] = '0;
    end
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    localparam int FIRST_CELL = g * GROUP_SIZE;
    localparam int LAST_CELL  = (FIRST_CELL + GROUP_SIZE < CELLS) ? FIRST_CELL + GROUP_SIZE - 1 : CELLS - 1;

    // Each group keeps its own copy of the broadcast values, computed one cycle ahead, to limit fan-out.
    gf_t  gamma;
    gf_t  coefficient;                // X_r in an erasure step, d in an error step
    logic erase;
    logic swap;
    logic group_clock;

    if (g == 0) begin : g_central
      assign erase_step = erase;
      assign swap_step  = swap;
    end

    cfec_clock_gate u_group_gate (
      .clk       (clk),
      .enable    (load | iterating),
      .scan_en   (scan_en),
      .gated_clk (group_clock)
    );

    always_ff @(posedge group_clock) begin
      if (load) begin
        gamma       <= GF_ONE;
        coefficient <= (in_erasure_count != '0) ? in_erasures[9:0] : in_syndromes[9:0];
        erase       <= in_erasure_count != '0;
        swap        <= (in_erasure_count == '0) & (in_syndromes[9:0] != '0);
      end else begin
        if (swap)
          gamma <= coefficient;
        coefficient <= next_erasure ? next_locator : update[0];
        erase       <= next_erasure;
        swap        <= ~next_erasure & (update[0] != '0) & ~next_k[6];
      end
    end

    for (genvar i = FIRST_CELL; i <= LAST_CELL; i++) begin : g_cell
      gf_t start;
      gf_t cell_delta;
      gf_t cell_theta;

      if (i < ROUNDS) begin : g_syndrome
        assign start = in_syndromes[10*i +: 10];
      end else begin : g_constant
        assign start = (i == CELLS - 1) ? GF_ONE : '0;
      end

      assign update[i] = gf_mul(gamma, upper[i]) ^ gf_mul(coefficient, cell_theta);

      always_ff @(posedge group_clock) begin
        if (load) begin
          cell_delta <= start;
          cell_theta <= start;
        end else begin
          cell_delta <= update[i];
          if (erase)
            cell_theta <= update[i];
          else if (swap)
            cell_theta <= upper[i];
        end
      end

      assign delta[i] = cell_delta;
    end
  end

  // CHECKS

  logic [5:0]  steps;                 // erasure steps, min(f, 30)
  logic [5:0]  length;
  logic [30:0] nonzero;
  logic        degree_ok;

  assign steps        = (out_erasure_count > 6'(ROUNDS)) ? 6'(ROUNDS) : out_erasure_count;
  assign length       = 6'((7'(ROUNDS) + {1'b0, steps} - k) >> 1);

  always_comb begin
    logic higher;
    higher    = 1'b0;
    degree_ok = 1'b0;
    for (int j = ROUNDS; j >= 0; j--) begin
      nonzero[j] = delta[ROUNDS+j] != '0;
      if (length == 6'(j))
        degree_ok = nonzero[j] & ~higher;
      higher = higher | nonzero[j];
    end
  end

  // With f <= 30, check 3 (2L - f <= 30) is k >= 0.
  always_ff @(posedge clk) begin
    if (checking) begin
      out_length <= length;
      out_fail   <= (out_erasure_count > 6'(ROUNDS)) | ~degree_ok | k[6];
    end
  end

  // RESULT

  for (genvar j = 0; j < ROUNDS; j++) begin : g_evaluator
    assign out_evaluator[10*j +: 10] = delta[j];
  end

  for (genvar j = 0; j <= ROUNDS; j++) begin : g_locator
    assign out_locator[10*j +: 10] = delta[ROUNDS+j];
  end

endmodule
