// RS frame search and regrouping of deinterleaved groups into codeword beats.
module rs_gearbox (
  input  logic         clk,
  input  logic         reset,
  input  logic         aligned,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [119:0] in_data,
  input  logic [11:0]  in_erased,
  input  logic         in_marker,
  output logic         beat_valid,
  output logic         beat_first,
  output logic         beat_last,
  output logic [119:0] beat_data,
  output logic [11:0]  beat_erased,
  output logic         beat_abort,
  output logic         framed
);

  localparam int IGNORE_GROUPS = 1232;

  logic         take;
  logic         start;
  logic         emit;
  logic         send;
  logic [10:0]  ignored;
  logic         ignore_done;
  logic [7:0]   position;        // frame group of the next group
  logic [7:0]   group;           // frame group of the group taken now
  logic         closing;         // beat 45 of codeword B or C is owed
  logic         open;            // a codeword has started and not ended
  logic [79:0]  held_data;       // lanes 4 to 11 of the previous group
  logic [7:0]   held_erased;
  logic [119:0] next_data;
  logic [11:0]  next_erased;
  logic         next_first;
  logic         next_last;

  assign in_ready    = !closing;
  assign take        = in_valid & !closing;
  assign ignore_done = ignored == 11'(IGNORE_GROUPS);
  assign start       = aligned & take & !framed & ignore_done & in_marker;
  assign emit        = aligned & take & (framed | start);
  assign send        = emit | closing;
  assign group       = framed ? position : 8'd0;

  // BEAT LANES

  always_comb begin
    next_data   = in_data;
    next_erased = in_erased;
    if (closing) begin
      next_data   = {80'b0, (position == 8'd91) ? held_data[39:0] : held_data[79:40]};
      next_erased = {8'b0, (position == 8'd91) ? held_erased[3:0] : held_erased[7:4]};
    end else if (group >= 8'd91) begin
      next_data   = {in_data[79:0], held_data[79:40]};
      next_erased = {in_erased[7:0], held_erased[7:4]};
    end else if (group >= 8'd46) begin
      next_data   = {in_data[39:0], held_data};
      next_erased = {in_erased[3:0], held_erased};
    end else if (group == 8'd45) begin
      next_data   = {80'b0, in_data[39:0]};
      next_erased = {8'b0, in_erased[3:0]};
    end
  end

  assign next_first = !closing & (group == 8'd0 | group == 8'd46 | group == 8'd91);
  assign next_last  = closing | group == 8'd45;

  always_ff @(posedge clk) begin
    if (take) begin
      held_data   <= in_data[119:40];
      held_erased <= in_erased[11:4];
    end
  end

  // Load on every group, not only on beats, so that the marker search stays off the enable of these registers.
  always_ff @(posedge clk) begin
    if (take | closing) begin
      beat_data   <= next_data;
      beat_erased <= next_erased;
    end
  end

  // FRAMING

  always_ff @(posedge clk) begin
    if (reset) begin
      ignored    <= '0;
      framed     <= 1'b0;
      position   <= '0;
      closing    <= 1'b0;
      open       <= 1'b0;
      beat_valid <= 1'b0;
      beat_first <= 1'b0;
      beat_last  <= 1'b0;
      beat_abort <= 1'b0;
    end else if (!aligned) begin
      ignored    <= '0;
      framed     <= 1'b0;
      closing    <= 1'b0;
      open       <= 1'b0;
      beat_valid <= 1'b0;
      beat_first <= 1'b0;
      beat_last  <= 1'b0;
      beat_abort <= open;
    end else begin
      if (take & !ignore_done)
        ignored <= ignored + 11'd1;
      if (start)
        framed <= 1'b1;
      if (emit)
        position <= (group == 8'd135) ? 8'd0 : group + 8'd1;
      closing <= emit & (group == 8'd90 | group == 8'd135);
      if (send)
        open <= !next_last;
      beat_valid <= send;
      beat_first <= send & next_first;
      beat_last  <= send & next_last;
      beat_abort <= 1'b0;
    end
  end

endmodule
