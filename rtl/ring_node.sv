// Register ring node: forwards every byte one cycle later and serves the frames that target this block.
module ring_node (
  input  logic       clk,
  input  logic       reset,
  input  logic [7:0] in_data,
  input  logic       in_start,
  output logic [7:0] out_data,
  output logic       out_start,

  output logic [7:0] address,
  output logic       write,
  output logic [7:0] write_data,
  input  logic [7:0] read_data,
  input  logic       readable,
  input  logic       writable
);

  localparam logic [1:0] READ  = 2'b01;
  localparam logic [1:0] WRITE = 2'b10;

  logic       at_address;    // byte 1 is due
  logic       at_data;       // byte 2 is due
  logic       at_status;     // byte 3 is due
  logic       target_read;
  logic       target_write;
  logic       substitute;
  logic       report;
  logic       error;
  logic [5:0] hops;

  // FRAME POSITION

  // A start in any position begins a new frame, which abandons the old one.
  always_ff @(posedge clk) begin
    if (reset) begin
      at_address <= 1'b0;
      at_data    <= 1'b0;
      at_status  <= 1'b0;
    end else begin
      at_address <= in_start;
      at_data    <= at_address & ~in_start;
      at_status  <= at_data & ~in_start;
    end
  end

  // TARGET AND ADDRESS

  always_ff @(posedge clk) begin
    if (in_start) begin
      target_read  <= in_data[5:0] == 6'd0 && in_data[7:6] == READ;
      target_write <= in_data[5:0] == 6'd0 && in_data[7:6] == WRITE;
    end
  end

  always_ff @(posedge clk) begin
    if (at_address)
      address <= in_data;
  end

  // REGISTER ACCESS

  assign write      = at_data & ~in_start & target_write;
  assign write_data = in_data;
  assign substitute = at_data & ~in_start & target_read;
  assign report     = at_status & ~in_start & (target_read | target_write);
  assign error      = target_write ? ~writable : ~readable;

  // OUTPUT

  assign hops = in_data[5:0] - 6'd1;

  always_ff @(posedge clk) begin
    if (reset) begin
      out_start <= 1'b0;
      out_data  <= 8'd0;
    end else begin
      out_start <= in_start;
      if (in_start)
        out_data <= {in_data[7:6], hops};
      else if (substitute)
        out_data <= read_data;
      else if (report)
        out_data <= {in_data[7:2], in_data[1] | error, 1'b1};
      else
        out_data <= in_data;
    end
  end

endmodule
