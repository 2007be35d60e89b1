// Synchronizes an asynchronous active-low reset port into an active-high synchronous reset.
module cfec_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic reset
);

  logic released;

  cfec_sync u_sync (.clk(clk), .d(rst_n), .q(released));

  assign reset = ~released;

endmodule
