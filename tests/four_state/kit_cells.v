// Four-state models of the kit cells that the RTL instantiates, from their Liberty functions.
module INVx2_ASAP7_75t_L (
  input  wire A,
  output wire Y
);

  assign Y = ~A;

endmodule

module AO22x2_ASAP7_75t_L (
  input  wire A1,
  input  wire A2,
  input  wire B1,
  input  wire B2,
  output wire Y
);

  assign Y = (A1 & A2) | (B1 & B2);

endmodule

module ICGx2_ASAP7_75t_L (
  input  wire CLK,
  input  wire ENA,
  input  wire SE,
  output wire GCLK
);

  reg open_gate;

  // The latch is transparent while CLK is low. An unknown CLK leaves it unknown unless
  // the enable would load the value it already holds.
  always @(CLK or ENA or SE) begin
    if (CLK === 1'b0)
      open_gate = ENA | SE;
    else if (CLK !== 1'b1 && open_gate !== (ENA | SE))
      open_gate = 1'bx;
  end

  assign GCLK = CLK & open_gate;

endmodule
