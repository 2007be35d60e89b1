// Receive FEC decoder of one 100G flow: Chase inner decoding per lane, deskew, deinterleaver and RS(544,514) with erasures.
module cfec #(
  parameter int NUM_LRP = 2
) (
  input  logic         lane0_clk,
  input  logic         lane0_rst_n,
  input  logic [127:0] lane0_hard,
  input  logic [383:0] lane0_rel,
  input  logic         lane0_valid,
  input  logic         lane0_marker,

  input  logic         lane1_clk,
  input  logic         lane1_rst_n,
  input  logic [127:0] lane1_hard,
  input  logic [383:0] lane1_rel,
  input  logic         lane1_valid,
  input  logic         lane1_marker,

  input  logic         core_clk,
  input  logic         core_rst_n,
  output logic [119:0] out_data,
  output logic         out_valid,
  input  logic         out_ready,
  output logic         out_first,
  output logic         out_last,
  output logic [11:0]  out_status,

  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic [7:0]   ring_in_data,
  input  logic         ring_in_start,
  output logic [7:0]   ring_out_data,
  output logic         ring_out_start,

  input  logic         scan_clk,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // CLOCKS AND RESETS

  logic lane0_clock;
  logic lane1_clock;
  logic core_clock;
  logic ring_clock;
  logic lane0_reset;
  logic lane1_reset;
  logic core_reset;
  logic ring_reset;

  cfec_clock_mux u_lane0_clock_mux (.clk(lane0_clk), .scan_clk(scan_clk), .test_mode(test_mode), .clk_out(lane0_clock));
  cfec_clock_mux u_lane1_clock_mux (.clk(lane1_clk), .scan_clk(scan_clk), .test_mode(test_mode), .clk_out(lane1_clock));
  cfec_clock_mux u_core_clock_mux  (.clk(core_clk),  .scan_clk(scan_clk), .test_mode(test_mode), .clk_out(core_clock));
  cfec_clock_mux u_ring_clock_mux  (.clk(ring_clk),  .scan_clk(scan_clk), .test_mode(test_mode), .clk_out(ring_clock));

  cfec_reset_sync u_lane0_reset_sync (.clk(lane0_clock), .rst_n(lane0_rst_n), .reset(lane0_reset));
  cfec_reset_sync u_lane1_reset_sync (.clk(lane1_clock), .rst_n(lane1_rst_n), .reset(lane1_reset));
  cfec_reset_sync u_core_reset_sync  (.clk(core_clock),  .rst_n(core_rst_n),  .reset(core_reset));
  cfec_reset_sync u_ring_reset_sync  (.clk(ring_clock),  .rst_n(ring_rst_n),  .reset(ring_reset));

  // CONFIGURATION AND COUNTER CROSSINGS

  logic       lane0_config_request;
  logic       lane0_config_ack;
  logic [4:0] lane0_config_bus;
  logic       lane1_config_request;
  logic       lane1_config_ack;
  logic [4:0] lane1_config_bus;
  logic       core_config_request;
  logic       core_config_ack;
  logic [1:0] core_config_bus;

  logic        lane0_snapshot_request;
  logic        lane0_snapshot_ack;
  logic [63:0] lane0_bank;
  logic        lane0_bank_in_reset;
  logic        lane1_snapshot_request;
  logic        lane1_snapshot_ack;
  logic [63:0] lane1_bank;
  logic        lane1_bank_in_reset;
  logic        core_snapshot_request;
  logic        core_snapshot_ack;
  logic [113:0] core_bank;
  logic        core_bank_in_reset;

  // LANES

  logic         lane0_pop;
  logic         lane0_flush;
  logic         lane0_head_valid;
  logic [127:0] lane0_head_data;
  logic         lane0_in_reset;
  logic         lane1_pop;
  logic         lane1_flush;
  logic         lane1_head_valid;
  logic [127:0] lane1_head_data;
  logic         lane1_in_reset;


  cfec_lane #(.NUM_LRP(NUM_LRP)) u_lane0 (
    .clk              (lane0_clock),
    .reset            (lane0_reset),
    .scan_en          (scan_en),
    .hard             (lane0_hard),
    .rel              (lane0_rel),
    .valid            (lane0_valid),
    .marker           (lane0_marker),
    .config_request   (lane0_config_request),
    .config_ack       (lane0_config_ack),
    .config_bus       (lane0_config_bus),
    .snapshot_request (lane0_snapshot_request),
    .snapshot_ack     (lane0_snapshot_ack),
    .bank             (lane0_bank),
    .bank_in_reset    (lane0_bank_in_reset),
    .read_clk         (core_clock),
    .read_reset       (core_reset),
    .read_pop         (lane0_pop),
    .read_flush       (lane0_flush),
    .read_valid       (lane0_head_valid),
    .read_data        (lane0_head_data),
    .read_lane_in_reset (lane0_in_reset)
  );

  cfec_lane #(.NUM_LRP(NUM_LRP)) u_lane1 (
    .clk              (lane1_clock),
    .reset            (lane1_reset),
    .scan_en          (scan_en),
    .hard             (lane1_hard),
    .rel              (lane1_rel),
    .valid            (lane1_valid),
    .marker           (lane1_marker),
    .config_request   (lane1_config_request),
    .config_ack       (lane1_config_ack),
    .config_bus       (lane1_config_bus),
    .snapshot_request (lane1_snapshot_request),
    .snapshot_ack     (lane1_snapshot_ack),
    .bank             (lane1_bank),
    .bank_in_reset    (lane1_bank_in_reset),
    .read_clk         (core_clock),
    .read_reset       (core_reset),
    .read_pop         (lane1_pop),
    .read_flush       (lane1_flush),
    .read_valid       (lane1_head_valid),
    .read_data        (lane1_head_data),
    .read_lane_in_reset (lane1_in_reset)
  );

  // CORE

  cfec_core u_core (
    .clk              (core_clock),
    .reset            (core_reset),
    .scan_en          (scan_en),
    .lane0_valid      (lane0_head_valid),
    .lane0_data       (lane0_head_data),
    .lane0_pop        (lane0_pop),
    .lane0_flush      (lane0_flush),
    .lane0_in_reset   (lane0_in_reset),
    .lane1_valid      (lane1_head_valid),
    .lane1_data       (lane1_head_data),
    .lane1_pop        (lane1_pop),
    .lane1_flush      (lane1_flush),
    .lane1_in_reset   (lane1_in_reset),
    .out_data         (out_data),
    .out_valid        (out_valid),
    .out_ready        (out_ready),
    .out_first        (out_first),
    .out_last         (out_last),
    .out_status       (out_status),
    .config_request   (core_config_request),
    .config_ack       (core_config_ack),
    .config_bus       (core_config_bus),
    .snapshot_request (core_snapshot_request),
    .snapshot_ack     (core_snapshot_ack),
    .bank             (core_bank),
    .bank_in_reset    (core_bank_in_reset)
  );

  // REGISTER RING

  cfec_ring u_ring (
    .clk                    (ring_clock),
    .reset                  (ring_reset),
    .scan_en                (scan_en),
    .in_data                (ring_in_data),
    .in_start               (ring_in_start),
    .out_data               (ring_out_data),
    .out_start              (ring_out_start),
    .lane0_config_request   (lane0_config_request),
    .lane0_config_ack       (lane0_config_ack),
    .lane0_config_bus       (lane0_config_bus),
    .lane1_config_request   (lane1_config_request),
    .lane1_config_ack       (lane1_config_ack),
    .lane1_config_bus       (lane1_config_bus),
    .core_config_request    (core_config_request),
    .core_config_ack        (core_config_ack),
    .core_config_bus        (core_config_bus),
    .lane0_snapshot_request (lane0_snapshot_request),
    .lane0_snapshot_ack     (lane0_snapshot_ack),
    .lane0_bank             (lane0_bank),
    .lane0_bank_in_reset    (lane0_bank_in_reset),
    .lane1_snapshot_request (lane1_snapshot_request),
    .lane1_snapshot_ack     (lane1_snapshot_ack),
    .lane1_bank             (lane1_bank),
    .lane1_bank_in_reset    (lane1_bank_in_reset),
    .core_snapshot_request  (core_snapshot_request),
    .core_snapshot_ack      (core_snapshot_ack),
    .core_bank              (core_bank),
    .core_bank_in_reset     (core_bank_in_reset)
  );

  // SCAN

  // Chains are stitched after placement, so the outputs stay low in the RTL.
  assign scan_out = 16'b0;

endmodule
