// Destination copy of a configuration group, captured from the ring domain over a four-phase handshake.
module cfec_config_capture #(
  parameter int               WIDTH       = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             request,
  output logic             ack,
  input  logic [WIDTH-1:0] bus,
  output logic [WIDTH-1:0] value
);

  logic request_synced;
  logic capture;
  logic value_clock;

  // HANDSHAKE

  cfec_sync u_request_sync (.clk(clk), .d(request), .q(request_synced));

  // The acknowledge is also the edge detector. It has no reset, so a destination in reset still answers.
  always_ff @(posedge clk) begin
    ack <= request_synced;
  end

  assign capture = request_synced & ~ack;

  // VALUE

  cfec_clock_gate u_value_gate (
    .clk       (clk),
    .enable    (capture | reset),
    .scan_en   (scan_en),
    .gated_clk (value_clock)
  );

  always_ff @(posedge value_clock) begin
    if (reset)
      value <= RESET_VALUE;
    else
      value <= bus;
  end

endmodule
