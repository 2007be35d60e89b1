// Static clock mux that selects the scan clock in test mode.
module cfec_clock_mux (
  input  logic clk,
  input  logic scan_clk,
  input  logic test_mode,
  output logic clk_out
);

  logic functional;

  // Kit cells keep the mux structure through synthesis, so the timer sees both clocks at one known pin.
  INVx2_ASAP7_75t_L u_select (.A(test_mode), .Y(functional));
  AO22x2_ASAP7_75t_L u_mux (.A1(clk), .A2(functional), .B1(scan_clk), .B2(test_mode), .Y(clk_out));

endmodule
