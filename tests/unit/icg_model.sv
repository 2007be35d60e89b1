// Behavioural model of the kit's integrated clock gate for the unit benches.

// With --timing, Verilator 5.046 can run the registers of a gated clock after the other registers of the same
// edge have been updated, so that a gated register takes the new value of its input. It was seen when an
// initial block that waits on @(posedge clk) drives the design. Drivers in always blocks were not affected.
// Without --timing the order is right.
module ICGx2_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic open_gate;

  always_latch begin
    if (!CLK)
      open_gate = ENA | SE;
  end

  assign GCLK = CLK & open_gate;

endmodule
