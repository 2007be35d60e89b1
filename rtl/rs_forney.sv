// Forney error values, one root per cycle, with the inversion of Lambda_odd by Itoh-Tsujii.
module rs_forney
  import cfec_gf_pkg::*;
(
  input  logic       clk,
  input  logic       reset,
  input  logic       item_valid,
  output logic       item_ready,
  input  logic       item_end,
  input  logic [5:0] item_beat,
  input  logic [3:0] item_lane,
  input  logic [9:0] item_locator_odd,
  input  logic [9:0] item_evaluator,
  input  logic       item_fail,
  input  logic [5:0] item_erasure_count,
  input  logic [2:0] item_slot,
  output logic       correction_valid,
  input  logic       correction_ready,
  output logic       correction_end,
  output logic [5:0] correction_beat,
  output logic [3:0] correction_lane,
  output logic [9:0] correction_value,
  output logic       correction_fail,
  output logic [4:0] correction_count,
  output logic [5:0] correction_erasures,
  output logic [2:0] correction_slot
);

  // Fields that ride along the pipeline: end, beat, lane, fail, f, slot.
  typedef struct packed {
    logic       last;
    logic [5:0] beat;
    logic [3:0] lane;
    logic       fail;
    logic [5:0] erasures;
    logic [2:0] slot;
  } tag_t;

  logic advance;                        // every stage moves together

  assign advance = ~correction_valid | correction_ready;

  // INPUT

  // A one-entry skid buffer keeps item_ready a register output.
  logic skid_valid;
  tag_t skid_tag;
  gf_t  skid_odd;
  gf_t  skid_evaluator;
  tag_t item_tag;
  logic item_taken;

  assign item_ready = ~skid_valid;
  assign item_taken = item_valid & ~skid_valid;
  assign item_tag   = {item_end, item_beat, item_lane, item_fail, item_erasure_count, item_slot};

  always_ff @(posedge clk) begin
    if (reset)
      skid_valid <= 1'b0;
    else if (advance)
      skid_valid <= 1'b0;
    else if (item_taken)
      skid_valid <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (item_taken && !advance) begin
      skid_tag       <= item_tag;
      skid_odd       <= item_locator_odd;
      skid_evaluator <= item_evaluator;
    end
  end

  // STAGE 1: INPUT REGISTER

  logic       input_valid;
  tag_t       input_tag;
  gf_t        input_odd;
  gf_t        input_evaluator;

  always_ff @(posedge clk) begin
    if (reset)
      input_valid <= 1'b0;
    else if (advance)
      input_valid <= skid_valid | item_taken;
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      input_tag       <= skid_valid ? skid_tag : item_tag;
      input_odd       <= skid_valid ? skid_odd : item_locator_odd;
      input_evaluator <= skid_valid ? skid_evaluator : item_evaluator;
    end
  end

  // NON-ZERO COUNT

  // e is non-zero exactly when both operands are, so the count needs no multiplier.
  logic [4:0] count;
  logic [4:0] end_count;

  always_ff @(posedge clk) begin
    if (reset)
      count <= '0;
    else if (advance && input_valid) begin
      if (input_tag.last)
        count <= '0;
      else if (input_odd != '0 && input_evaluator != '0)
        count <= count + 5'd1;
    end
  end

  assign end_count = input_tag.fail ? '0 : count;

  // INVERSION

  // a^-1 = (a^511)^2 by Itoh-Tsujii. One multiplier per stage: a^3, a^15, a^255, a^511.
  localparam int STEPS = 4;

  logic       step_valid [STEPS];
  tag_t       step_tag [STEPS];
  logic [4:0] step_count [STEPS];
  gf_t        step_odd [STEPS-1];     // a, until the last step has used it
  gf_t        step_evaluator [STEPS];
  gf_t        step_power [STEPS];     // a^(2^k - 1) for k = 2, 4, 8, 9
  gf_t        step_result [STEPS];

  assign step_result[0] = gf_mul(gf_square(input_odd), input_odd);

  always_comb begin
    gf_t shifted;
    shifted = step_power[0];
    for (int j = 0; j < 2; j++)
      shifted = gf_square(shifted);
    step_result[1] = gf_mul(shifted, step_power[0]);
    shifted = step_power[1];
    for (int j = 0; j < 4; j++)
      shifted = gf_square(shifted);
    step_result[2] = gf_mul(shifted, step_power[1]);
  end

  assign step_result[3] = gf_mul(gf_square(step_power[2]), step_odd[2]);

  for (genvar k = 0; k < STEPS; k++) begin : g_step
    always_ff @(posedge clk) begin
      if (reset)
        step_valid[k] <= 1'b0;
      else if (advance)
        step_valid[k] <= (k == 0) ? input_valid : step_valid[k-1];
    end

    always_ff @(posedge clk) begin
      if (advance) begin
        step_power[k] <= step_result[k];
        if (k == 0) begin
          step_tag[k]       <= input_tag;
          step_count[k]     <= end_count;
          step_evaluator[k] <= input_evaluator;
        end else begin
          step_tag[k]       <= step_tag[k-1];
          step_count[k]     <= step_count[k-1];
          step_evaluator[k] <= step_evaluator[k-1];
        end
      end
    end

    if (k < STEPS - 1) begin : g_odd
      always_ff @(posedge clk) begin
        if (advance)
          step_odd[k] <= (k == 0) ? input_odd : step_odd[k-1];
      end
    end
  end

  // ERROR VALUE

  tag_t correction_tag;

  always_ff @(posedge clk) begin
    if (reset)
      correction_valid <= 1'b0;
    else if (advance)
      correction_valid <= step_valid[STEPS-1];
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      correction_tag   <= step_tag[STEPS-1];
      correction_count <= step_count[STEPS-1];
      correction_value <= gf_mul(step_evaluator[STEPS-1], gf_square(step_power[STEPS-1]));
    end
  end

  assign correction_end      = correction_tag.last;
  assign correction_beat     = correction_tag.beat;
  assign correction_lane     = correction_tag.lane;
  assign correction_fail     = correction_tag.fail;
  assign correction_erasures = correction_tag.erasures;
  assign correction_slot     = correction_tag.slot;

endmodule
