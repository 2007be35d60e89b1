// Saturating event counters of one domain and the holding bank that the ring snapshots over a four-phase handshake.
module cfec_counter_bank #(
  parameter int COUNT        = 1,
  parameter int STATUS_WIDTH = 1
) (
  input  logic                             clk,
  input  logic                             reset,
  input  logic                             scan_en,
  input  logic [5*COUNT-1:0]               amount,
  input  logic [STATUS_WIDTH-1:0]          status,
  input  logic                             snapshot_request,
  output logic                             snapshot_ack,
  output logic [16*COUNT+STATUS_WIDTH-1:0] bank,
  output logic                             bank_in_reset
);

  logic                request_synced;
  logic                snapshot;
  logic [5*COUNT-1:0]  increments;
  logic [16*COUNT-1:0] counters;
  logic [16*COUNT-1:0] totals;    // counters with this cycle's increments
  logic                bank_clock;

  // HANDSHAKE

  cfec_sync u_request_sync (.clk(clk), .d(snapshot_request), .q(request_synced));

  // The acknowledge is also the edge detector. It has no reset, so a domain in reset still answers.
  always_ff @(posedge clk) begin
    snapshot_ack <= request_synced;
  end

  assign snapshot = request_synced & ~snapshot_ack;

  // COUNTERS

  // The amounts are registered first, so the adders start from a flip-flop whatever logic drives them.
  always_ff @(posedge clk) begin
    if (reset)
      increments <= '0;
    else
      increments <= amount;
  end

  for (genvar i = 0; i < COUNT; i++) begin : g_counter
    logic [16:0] sum;

    assign sum = {1'b0, counters[16*i +: 16]} + {12'd0, increments[5*i +: 5]};
    assign totals[16*i +: 16] = sum[16] ? 16'hFFFF : sum[15:0];
  end

  // The increments of the snapshot cycle go into the bank, so the cleared counters start from zero.
  always_ff @(posedge clk) begin
    if (reset || snapshot)
      counters <= '0;
    else
      counters <= totals;
  end

  // BANK

  cfec_clock_gate u_bank_gate (
    .clk       (clk),
    .enable    (snapshot),
    .scan_en   (scan_en),
    .gated_clk (bank_clock)
  );

  always_ff @(posedge bank_clock) begin
    if (reset) begin
      bank          <= '0;
      bank_in_reset <= 1'b1;
    end else begin
      bank          <= {status, totals};
      bank_in_reset <= 1'b0;
    end
  end

endmodule
