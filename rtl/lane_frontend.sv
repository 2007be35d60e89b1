// Lane input registers, with valid and marker held low in reset.
module lane_frontend (
  input  logic         clk,
  input  logic         reset,
  input  logic [127:0] hard_in,
  input  logic [383:0] rel_in,
  input  logic         valid_in,
  input  logic         marker_in,
  output logic [127:0] hard,
  output logic [383:0] rel,
  output logic         valid,
  output logic         marker
);

  // The data registers load every cycle and carry no enable, so the ports see only flip-flop D pins.
  always_ff @(posedge clk) begin
    hard <= hard_in;
    rel  <= rel_in;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      valid  <= 1'b0;
      marker <= 1'b0;
    end else begin
      valid  <= valid_in;
      marker <= marker_in;
    end
  end

endmodule
