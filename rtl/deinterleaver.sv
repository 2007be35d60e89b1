// Deinterleaver with one delay line of (11 - k) x 112 groups for each branch k, on eight single-port RAMs.
module deinterleaver (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [119:0] in_data,
  input  logic         in_erased,
  input  logic         in_marker,
  output logic         out_valid,
  input  logic         out_ready,
  output logic [119:0] out_data,
  output logic [11:0]  out_erased,
  output logic         out_marker
);

  // SCHEDULE

  // Write tick of each delayed branch, modulo 5.
  function automatic int write_phase(input int branch);
    case (branch)
      8:       return 1;
      9:       return 2;
      10:      return 1;
      default: return 0;
    endcase
  endfunction

  // Branches whose delay is a multiple of 5 groups write one tick late, so that their read and write ticks differ.
  function automatic int late(input int branch);
    return (branch == 1 || branch == 6) ? 1 : 0;
  endfunction

  function automatic int delay(input int branch);
    return (11 - branch) * 112;
  endfunction

  function automatic int read_phase(input int branch);
    return (write_phase(branch) + delay(branch) - late(branch)) % 5;
  endfunction

  function automatic int depth(input int branch);
    return 1 + (delay(branch) - 5 - late(branch)) / 5;
  endfunction

  // branches 8, 9 and 10 share the RAMs of 7, 6 and 5
  function automatic int macro_of(input int branch);
    return (branch < 8) ? branch : 15 - branch;
  endfunction

  function automatic int base(input int branch);
    return (branch < 8) ? 0 : depth(15 - branch);
  endfunction

  // TICKS

  logic       tick;
  logic [4:0] phase;        // one-hot, group count modulo 5
  logic       gather_clk;

  assign tick      = in_valid & out_ready;
  assign in_ready  = out_ready;
  assign out_valid = in_valid;

  always_ff @(posedge clk) begin
    if (reset)
      phase <= 5'b00001;
    else if (tick)
      phase <= {phase[3:0], phase[4]};
  end

  cfec_clock_gate u_gather_gate (.clk(clk), .enable(tick), .scan_en(scan_en), .gated_clk(gather_clk));

  // BRANCHES

  logic [10:0]        write_tick;
  logic [10:0]        read_tick;
  logic [10:0][7:0]   address;
  logic [10:0][59:0]  write_word;
  logic [7:0][63:0]   ram_read_data;

  for (genvar k = 0; k < 11; k++) begin : g_branch
    localparam int WRITE  = write_phase(k);
    localparam int READ   = read_phase(k);
    localparam int GATHER = 4 + late(k);
    localparam int FIRST  = base(k);
    localparam int LAST   = base(k) + depth(k) - 1;
    localparam int MACRO  = macro_of(k);

    logic [10:0]              symbol;
    logic [GATHER-1:0][10:0]  gather;     // oldest in entry 0
    logic                     fresh;      // RAM output holds this branch's word
    logic                     held_clk;
    logic [54:0]              held;
    logic [54:0]              word;
    logic [10:0]              selected;

    assign symbol = {in_erased, in_data[10*k +: 10]};

    always_ff @(posedge gather_clk)
      gather <= {symbol, gather[GATHER-1:1]};

    if (late(k) == 1) begin : g_late
      assign write_word[k][54:0] = gather;
    end else begin : g_direct
      assign write_word[k][54:0] = {symbol, gather};
    end

    assign write_tick[k] = tick & phase[WRITE];
    assign read_tick[k]  = tick & phase[READ];

    always_ff @(posedge clk) begin
      if (reset)
        address[k] <= 8'(FIRST);
      else if (write_tick[k])
        address[k] <= (address[k] == 8'(LAST)) ? 8'(FIRST) : address[k] + 8'd1;
    end

    always_ff @(posedge clk) begin
      if (reset)
        fresh <= 1'b0;
      else
        fresh <= read_tick[k];
    end

    // Capture the word in the clock after its read, because the next access to the RAM may come in the next clock.
    cfec_clock_gate u_held_gate (.clk(clk), .enable(fresh), .scan_en(scan_en), .gated_clk(held_clk));

    always_ff @(posedge held_clk)
      held <= ram_read_data[MACRO][54:0];

    assign word = fresh ? ram_read_data[MACRO][54:0] : held;

    // symbol j of the word belongs to the j-th group after the read
    always_comb begin
      selected = '0;
      for (int j = 0; j < 5; j++)
        if (phase[(READ + 1 + j) % 5])
          selected = word[11*j +: 11];
    end

    assign out_data[10*k +: 10] = selected[9:0];
    assign out_erased[k]        = selected[10];

    // MARKER
    if (k == 0) begin : g_marker
      logic [3:0] marker_gather;
      logic [4:0] marker_held;
      logic [4:0] marker_word;

      always_ff @(posedge gather_clk)
        marker_gather <= {in_marker, marker_gather[3:1]};

      assign write_word[0][59:55] = {in_marker, marker_gather};

      always_ff @(posedge held_clk)
        marker_held <= ram_read_data[0][59:55];

      assign marker_word = fresh ? ram_read_data[0][59:55] : marker_held;

      always_comb begin
        out_marker = 1'b0;
        for (int j = 0; j < 5; j++)
          if (phase[(READ + 1 + j) % 5])
            out_marker = marker_word[j];
      end
    end else begin : g_no_marker
      assign write_word[k][59:55] = 5'b0;
    end
  end

  assign out_data[119:110] = in_data[119:110];
  assign out_erased[11]    = in_erased;

  // RAMS

  for (genvar m = 0; m < 8; m++) begin : g_macro
    localparam int FIRST  = m;
    localparam int SECOND = (m < 5) ? m : 15 - m;

    logic [3:0]  accesses;
    logic        enable;
    logic        write;
    logic [7:0]  ram_address;
    logic [63:0] ram_write_data;

    if (m < 5) begin : g_single
      assign accesses       = {2'b0, write_tick[FIRST], read_tick[FIRST]};
      assign enable         = write_tick[FIRST] | read_tick[FIRST];
      assign write          = write_tick[FIRST];
      assign ram_address    = address[FIRST];
      assign ram_write_data = {4'b0, write_word[FIRST]};
    end else begin : g_shared
      assign accesses       = {write_tick[SECOND], read_tick[SECOND], write_tick[FIRST], read_tick[FIRST]};
      assign enable         = write_tick[FIRST] | read_tick[FIRST] | write_tick[SECOND] | read_tick[SECOND];
      assign write          = write_tick[FIRST] | write_tick[SECOND];
      assign ram_address    = (phase[write_phase(FIRST)] | phase[read_phase(FIRST)]) ? address[FIRST] : address[SECOND];
      assign ram_write_data = {4'b0, phase[write_phase(FIRST)] ? write_word[FIRST] : write_word[SECOND]};
    end

    cfec_ram_256x64 u_ram (
      .clk        (clk),
      .enable     (enable),
      .write      (write),
      .address    (ram_address),
      .write_data (ram_write_data),
      .read_data  (ram_read_data[m])
    );

    always_ff @(posedge clk) begin
      if (!reset)
        assert ($countones(accesses) <= 1)
          else $error("deinterleaver: two accesses to RAM %0d in one tick", m);
    end
  end

endmodule
