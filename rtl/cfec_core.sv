// Core clock domain: deskew, deinterleaver, RS decoder pipeline, codeword buffer, configuration copy and counters.
module cfec_core (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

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

  output logic [119:0] out_data,
  output logic         out_valid,
  input  logic         out_ready,
  output logic         out_first,
  output logic         out_last,
  output logic [11:0]  out_status,

  input  logic         config_request,
  output logic         config_ack,
  input  logic [1:0]   config_bus,
  input  logic         snapshot_request,
  output logic         snapshot_ack,
  output logic [113:0] bank,
  output logic         bank_in_reset
);

  // CONFIGURATION

  logic erase_enable;
  logic correct_enable;

  cfec_config_capture #(.WIDTH(2), .RESET_VALUE(2'b11)) u_config (
    .clk     (clk),
    .reset   (reset),
    .scan_en (scan_en),
    .request (config_request),
    .ack     (config_ack),
    .bus     (config_bus),
    .value   ({correct_enable, erase_enable})
  );

  // DESKEW

  logic         group_valid;
  logic         group_ready;
  logic [119:0] group_data;
  logic         group_erased;
  logic         group_marker;
  logic         aligned;
  logic         alignment_loss;

  lane_deskew u_deskew (
    .clk            (clk),
    .reset          (reset),
    .lane0_valid    (lane0_valid),
    .lane0_data     (lane0_data),
    .lane0_pop      (lane0_pop),
    .lane0_flush    (lane0_flush),
    .lane0_in_reset (lane0_in_reset),
    .lane1_valid    (lane1_valid),
    .lane1_data     (lane1_data),
    .lane1_pop      (lane1_pop),
    .lane1_flush    (lane1_flush),
    .lane1_in_reset (lane1_in_reset),
    .group_valid    (group_valid),
    .group_ready    (group_ready),
    .group_data     (group_data),
    .group_erased   (group_erased),
    .group_marker   (group_marker),
    .aligned        (aligned),
    .alignment_loss (alignment_loss)
  );

  // DEINTERLEAVER

  logic         symbols_valid;
  logic         symbols_ready;
  logic [119:0] symbols_data;
  logic [11:0]  symbols_erased;
  logic         symbols_marker;

  deinterleaver u_deinterleaver (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .in_valid   (group_valid),
    .in_ready   (group_ready),
    .in_data    (group_data),
    .in_erased  (group_erased),
    .in_marker  (group_marker),
    .out_valid  (symbols_valid),
    .out_ready  (symbols_ready),
    .out_data   (symbols_data),
    .out_erased (symbols_erased),
    .out_marker (symbols_marker)
  );

  // GEARBOX

  logic         beat_valid;
  logic         beat_first;
  logic         beat_last;
  logic [119:0] beat_data;
  logic [11:0]  beat_erased;
  logic         beat_abort;
  logic         framed;

  rs_gearbox u_gearbox (
    .clk         (clk),
    .reset       (reset),
    .aligned     (aligned),
    .in_valid    (symbols_valid),
    .in_ready    (symbols_ready),
    .in_data     (symbols_data),
    .in_erased   (symbols_erased),
    .in_marker   (symbols_marker),
    .beat_valid  (beat_valid),
    .beat_first  (beat_first),
    .beat_last   (beat_last),
    .beat_data   (beat_data),
    .beat_erased (beat_erased),
    .beat_abort  (beat_abort),
    .framed      (framed)
  );

  // RS DECODER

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
    .scan_en              (scan_en),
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
    .clk                (clk),
    .reset              (reset),
    .scan_en            (scan_en),
    .in_valid           (syndrome_valid),
    .in_ready           (syndrome_ready),
    .in_syndromes       (syndromes),
    .in_erasures        (erasures),
    .in_erasure_count   (erasure_count),
    .in_slot            (syndrome_slot),
    .out_valid          (key_valid),
    .out_ready          (key_ready),
    .out_locator        (locator),
    .out_evaluator      (evaluator),
    .out_length         (length),
    .out_fail           (key_fail),
    .out_erasure_count  (key_erasure_count),
    .out_slot           (key_slot)
  );

  rs_chien u_chien (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (scan_en),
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

  // CODEWORD BUFFER AND OUTPUT

  logic       delivered;
  logic       delivered_corrected;
  logic       delivered_failed;
  logic [4:0] delivered_symbols;
  logic       drop_full;

  rs_codeword_buffer u_buffer (
    .clk                 (clk),
    .reset               (reset),
    .scan_en             (scan_en),
    .correct_enable      (correct_enable),
    .beat_valid          (beat_valid),
    .beat_first          (beat_first),
    .beat_last           (beat_last),
    .beat_data           (beat_data),
    .beat_abort          (beat_abort),
    .admit               (admit),
    .admit_slot          (admit_slot),
    .correction_valid    (correction_valid),
    .correction_ready    (correction_ready),
    .correction_end      (correction_end),
    .correction_beat     (correction_beat),
    .correction_lane     (correction_lane),
    .correction_value    (correction_value),
    .correction_fail     (correction_fail),
    .correction_count    (correction_count),
    .correction_erasures (correction_erasures),
    .correction_slot     (correction_slot),
    .out_data            (out_data),
    .out_valid           (out_valid),
    .out_ready           (out_ready),
    .out_first           (out_first),
    .out_last            (out_last),
    .out_status          (out_status),
    .delivered           (delivered),
    .delivered_corrected (delivered_corrected),
    .delivered_failed    (delivered_failed),
    .delivered_symbols   (delivered_symbols),
    .drop_full           (drop_full)
  );

  // COUNTERS

  // counters: delivered, corrected, uncorrectable, symbols, drop full, drop align, alignment loss
  cfec_counter_bank #(.COUNT(7), .STATUS_WIDTH(2)) u_counters (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .amount           ({4'b0, alignment_loss,
                        4'b0, beat_abort,
                        4'b0, drop_full,
                        delivered_symbols,
                        4'b0, delivered_failed,
                        4'b0, delivered_corrected,
                        4'b0, delivered}),
    .status           ({framed, aligned}),
    .snapshot_request (snapshot_request),
    .snapshot_ack     (snapshot_ack),
    .bank             (bank),
    .bank_in_reset    (bank_in_reset)
  );

endmodule
