// One line lane: input registers, Chase decoder, elastic buffer write side, configuration copy and counters.
module cfec_lane #(
  parameter int NUM_LRP = 2
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic [127:0] hard,
  input  logic [383:0] rel,
  input  logic         valid,
  input  logic         marker,

  input  logic         config_request,
  output logic         config_ack,
  input  logic [4:0]   config_bus,
  input  logic         snapshot_request,
  output logic         snapshot_ack,
  output logic [63:0]  bank,
  output logic         bank_in_reset,

  input  logic         read_clk,
  input  logic         read_reset,
  input  logic         read_pop,
  input  logic         read_flush,
  output logic         read_valid,
  output logic [127:0] read_data,
  output logic         read_lane_in_reset
);

  logic         front_valid;
  logic         front_marker;
  logic [127:0] front_hard;
  logic [383:0] front_rel;
  logic [4:0]   margin;
  logic         chase_valid;
  logic         chase_marker;
  logic [119:0] chase_info;
  logic         chase_erased;
  logic         chase_corrected;
  logic         overflow;
  logic         status_unused;

  lane_frontend u_frontend (
    .clk       (clk),
    .reset     (reset),
    .hard_in   (hard),
    .rel_in    (rel),
    .valid_in  (valid),
    .marker_in (marker),
    .hard      (front_hard),
    .rel       (front_rel),
    .valid     (front_valid),
    .marker    (front_marker)
  );

  cfec_config_capture #(.WIDTH(5), .RESET_VALUE(5'd2)) u_config (
    .clk     (clk),
    .reset   (reset),
    .scan_en (scan_en),
    .request (config_request),
    .ack     (config_ack),
    .bus     (config_bus),
    .value   (margin)
  );

  chase_decoder #(.NUM_LRP(NUM_LRP)) u_chase (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .margin        (margin),
    .in_valid      (front_valid),
    .in_marker     (front_marker),
    .in_hard       (front_hard),
    .in_rel        (front_rel),
    .out_valid     (chase_valid),
    .out_marker    (chase_marker),
    .out_info      (chase_info),
    .out_erased    (chase_erased),
    .out_corrected (chase_corrected)
  );

  // buffer word: spare, corrected, marker, erased, info
  elastic_buffer u_buffer (
    .write_clk          (clk),
    .write_reset        (reset),
    .write_valid        (chase_valid),
    .write_data         ({5'b0, chase_corrected, chase_marker, chase_erased, chase_info}),
    .write_overflow     (overflow),
    .read_clk           (read_clk),
    .read_reset         (read_reset),
    .read_pop           (read_pop),
    .read_flush         (read_flush),
    .read_valid         (read_valid),
    .read_data          (read_data),
    .read_lane_in_reset (read_lane_in_reset)
  );

  // counters: codewords, erased, corrected, overflow
  cfec_counter_bank #(.COUNT(4), .STATUS_WIDTH(1)) u_counters (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .amount           ({4'b0, overflow,
                        4'b0, chase_valid & chase_corrected,
                        4'b0, chase_valid & chase_erased,
                        4'b0, chase_valid}),
    .status           (1'b0),
    .snapshot_request (snapshot_request),
    .snapshot_ack     (snapshot_ack),
    .bank             ({status_unused, bank}),
    .bank_in_reset    (bank_in_reset)
  );

endmodule
