// Two-clock 64-word buffer on two register files, with Gray pointers and a first-word fall-through read side.
module elastic_buffer (
  input  logic         write_clk,
  input  logic         write_reset,
  input  logic         write_valid,
  input  logic [127:0] write_data,
  output logic         write_overflow,

  input  logic         read_clk,
  input  logic         read_reset,
  input  logic         read_pop,
  input  logic         read_flush,
  output logic         read_valid,
  output logic [127:0] read_data,
  output logic         read_lane_in_reset
);

  logic [6:0] write_gray;
  logic [6:0] read_gray;
  logic       write_in_reset;    // lane reset seen by the core

  // WRITE SIDE

  logic       read_cleared;      // the core has seen the lane reset and holds the read pointer at 0
  logic [6:0] read_gray_synced;
  logic       write_clear;
  logic       full;
  logic       push;
  logic [6:0] write_binary;
  logic [6:0] write_binary_next;
  logic [6:0] write_gray_next;

  cfec_sync u_read_cleared_sync (.clk(write_clk), .d(write_in_reset), .q(read_cleared));
  cfec_sync #(.WIDTH(7)) u_read_pointer_sync (.clk(write_clk), .d(read_gray), .q(read_gray_synced));

  // Every lane reset clears both pointers. The core clears the read pointer when it sees the lane reset, and the
  // write pointer follows once that is seen back here, so each jump happens while the other side ignores it.
  assign write_clear       = write_reset & read_cleared;
  assign full              = write_gray == {~read_gray_synced[6:5], read_gray_synced[4:0]};
  assign push              = write_valid & ~full;
  assign write_overflow    = write_valid & full;
  assign write_binary_next = write_binary + 7'd1;
  assign write_gray_next   = write_binary_next ^ (write_binary_next >> 1);

  always_ff @(posedge write_clk) begin
    if (write_clear) begin
      write_binary <= '0;
      write_gray   <= '0;
    end else if (push) begin
      write_binary <= write_binary_next;
      write_gray   <= write_gray_next;
      // Before the first clear after power-up the two pointer copies may disagree, so only a consistent pair is checked.
      assert ($countones(write_gray_next ^ write_gray) == 1 || write_gray != (write_binary ^ (write_binary >> 1)))
        else $error("write pointer moved by more than one Gray step");
    end
  end

  // STORAGE

  logic       fetch;
  logic [5:0] fetch_address;

  cfec_regfile_64x64 u_low (
    .write_clk     (write_clk),
    .write_enable  (push),
    .write_address (write_binary[5:0]),
    .write_data    (write_data[63:0]),
    .read_clk      (read_clk),
    .read_enable   (fetch),
    .read_address  (fetch_address),
    .read_data     (read_data[63:0])
  );

  cfec_regfile_64x64 u_high (
    .write_clk     (write_clk),
    .write_enable  (push),
    .write_address (write_binary[5:0]),
    .write_data    (write_data[127:64]),
    .read_clk      (read_clk),
    .read_enable   (fetch),
    .read_address  (fetch_address),
    .read_data     (read_data[127:64])
  );

  // READ SIDE

  logic [6:0] write_gray_synced;
  logic       read_clear;
  logic [6:0] read_binary;
  logic [6:0] read_binary_next;
  logic [6:0] read_gray_next;
  logic       head_present;
  logic       next_present;
  logic       head_valid;
  logic       take;
  logic       step;

  cfec_sync u_write_reset_sync (.clk(read_clk), .d(write_reset), .q(write_in_reset));
  cfec_sync #(.WIDTH(7)) u_write_pointer_sync (.clk(read_clk), .d(write_gray), .q(write_gray_synced));

  assign read_lane_in_reset = write_in_reset;
  assign read_clear         = write_in_reset;
  assign read_binary_next   = read_binary + 7'd1;
  assign read_gray_next     = read_binary_next ^ (read_binary_next >> 1);
  assign head_present       = read_gray != write_gray_synced;
  assign next_present       = read_gray_next != write_gray_synced;

  // The register file output holds the head word. The read pointer stays on the head until it is
  // popped, so the prefetched word still counts against the 64 entries.
  assign read_valid    = head_valid & ~read_flush & ~read_reset;
  assign take          = read_pop & read_valid;
  assign step          = read_flush ? head_present & ~read_reset : take;
  assign fetch         = ~read_reset & ~read_flush & (head_valid ? take & next_present : head_present);
  assign fetch_address = head_valid ? read_binary_next[5:0] : read_binary[5:0];

  always_ff @(posedge read_clk) begin
    if (read_reset || read_flush || write_in_reset) begin
      head_valid <= 1'b0;
    end else if (!head_valid || take) begin
      head_valid <= fetch;
    end
  end

  always_ff @(posedge read_clk) begin
    if (read_clear) begin
      read_binary <= '0;
      read_gray   <= '0;
    end else if (step) begin
      read_binary <= read_binary_next;
      read_gray   <= read_gray_next;
      assert ($countones(read_gray_next ^ read_gray) == 1 || read_gray != (read_binary ^ (read_binary >> 1)))
        else $error("read pointer moved by more than one Gray step");
    end
  end

endmodule
