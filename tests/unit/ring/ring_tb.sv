`timescale 1ns/1fs

module ring_tb;

  localparam real RING_PERIOD  = 5.0;
  localparam real LANE0_PERIOD = 2.258;
  localparam real LANE1_PERIOD = 2.2571;
  localparam real CORE_PERIOD  = 1.0;

  // Configuration delivery is specified as two handshake rounds, about 100 ns.
  localparam real CONFIG_BOUND  = 100.0;
  localparam int  SNAPSHOT_POLLS = 12;

  localparam logic [1:0] NONE  = 2'b00;
  localparam logic [1:0] READ  = 2'b01;
  localparam logic [1:0] WRITE = 2'b10;

  int failures;
  int checks;
  int seed;
  bit started;    // the first reset is over

  task automatic fail(input string message);
    failures++;
    $display("FAIL %0t: %s", $time, message);
  endtask

  task automatic pass();
    checks++;
  endtask

  // CLOCKS AND RESETS

  logic ring_clk  = 1'b0;
  logic lane0_clk = 1'b0;
  logic lane1_clk = 1'b0;
  logic core_clk  = 1'b0;

  // The seed also sets the phases of the other clocks against the ring clock.
  initial begin
    real lane0_phase;
    real lane1_phase;
    real core_phase;
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    lane0_phase = $urandom_range(0, 2257) / 1000.0;
    lane1_phase = $urandom_range(0, 2257) / 1000.0;
    core_phase  = $urandom_range(1, 999) / 1000.0;
    fork
      forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
      begin
        #(lane0_phase);
        forever #(LANE0_PERIOD / 2) lane0_clk = ~lane0_clk;
      end
      begin
        #(lane1_phase);
        forever #(LANE1_PERIOD / 2) lane1_clk = ~lane1_clk;
      end
      begin
        #(core_phase);
        forever #(CORE_PERIOD / 2) core_clk = ~core_clk;
      end
    join
  end

  logic ring_rst_n  = 1'b0;
  logic lane0_rst_n = 1'b0;
  logic lane1_rst_n = 1'b0;
  logic core_rst_n  = 1'b0;
  logic ring_reset;
  logic lane0_reset;
  logic lane1_reset;
  logic core_reset;

  cfec_reset_sync u_ring_reset_sync  (.clk(ring_clk),  .rst_n(ring_rst_n),  .reset(ring_reset));
  cfec_reset_sync u_lane0_reset_sync (.clk(lane0_clk), .rst_n(lane0_rst_n), .reset(lane0_reset));
  cfec_reset_sync u_lane1_reset_sync (.clk(lane1_clk), .rst_n(lane1_rst_n), .reset(lane1_reset));
  cfec_reset_sync u_core_reset_sync  (.clk(core_clk),  .rst_n(core_rst_n),  .reset(core_reset));

  // UNITS UNDER TEST

  logic [7:0]   in_data  = 8'd0;
  logic         in_start = 1'b0;
  logic [7:0]   out_data;
  logic         out_start;

  logic         lane0_config_request;
  logic         lane0_config_ack;
  logic [4:0]   lane0_config_bus;
  logic [4:0]   lane0_margin;
  logic         lane1_config_request;
  logic         lane1_config_ack;
  logic [4:0]   lane1_config_bus;
  logic [4:0]   lane1_margin;
  logic         core_config_request;
  logic         core_config_ack;
  logic [1:0]   core_config_bus;
  logic [1:0]   core_control;

  logic         lane0_snapshot_request;
  logic         lane0_snapshot_ack;
  logic [63:0]  lane0_bank;
  logic         lane0_bank_status;
  logic         lane0_bank_in_reset;
  logic         lane1_snapshot_request;
  logic         lane1_snapshot_ack;
  logic [63:0]  lane1_bank;
  logic         lane1_bank_status;
  logic         lane1_bank_in_reset;
  logic         core_snapshot_request;
  logic         core_snapshot_ack;
  logic [113:0] core_bank;
  logic         core_bank_in_reset;

  logic [19:0]  lane0_amount = '0;
  logic [19:0]  lane1_amount = '0;
  logic [34:0]  core_amount  = '0;
  logic [1:0]   core_status  = '0;

  cfec_ring u_ring (
    .clk                    (ring_clk),
    .reset                  (ring_reset),
    .scan_en                (1'b0),
    .in_data                (in_data),
    .in_start               (in_start),
    .out_data               (out_data),
    .out_start              (out_start),
    .lane0_config_request   (lane0_config_request),
    .lane0_config_ack       (lane0_config_ack),
    .lane0_config_bus       (lane0_config_bus),
    .lane1_config_request   (lane1_config_request),
    .lane1_config_ack       (lane1_config_ack),
    .lane1_config_bus       (lane1_config_bus),
    .core_config_request    (core_config_request),
    .core_config_ack        (core_config_ack),
    .core_config_bus        (core_config_bus),
    .lane0_snapshot_request (lane0_snapshot_request),
    .lane0_snapshot_ack     (lane0_snapshot_ack),
    .lane0_bank             (lane0_bank),
    .lane0_bank_in_reset    (lane0_bank_in_reset),
    .lane1_snapshot_request (lane1_snapshot_request),
    .lane1_snapshot_ack     (lane1_snapshot_ack),
    .lane1_bank             (lane1_bank),
    .lane1_bank_in_reset    (lane1_bank_in_reset),
    .core_snapshot_request  (core_snapshot_request),
    .core_snapshot_ack      (core_snapshot_ack),
    .core_bank              (core_bank),
    .core_bank_in_reset     (core_bank_in_reset)
  );

  cfec_config_capture #(.WIDTH(5), .RESET_VALUE(5'd2)) u_lane0_config (
    .clk     (lane0_clk),
    .reset   (lane0_reset),
    .scan_en (1'b0),
    .request (lane0_config_request),
    .ack     (lane0_config_ack),
    .bus     (lane0_config_bus),
    .value   (lane0_margin)
  );

  cfec_config_capture #(.WIDTH(5), .RESET_VALUE(5'd2)) u_lane1_config (
    .clk     (lane1_clk),
    .reset   (lane1_reset),
    .scan_en (1'b0),
    .request (lane1_config_request),
    .ack     (lane1_config_ack),
    .bus     (lane1_config_bus),
    .value   (lane1_margin)
  );

  cfec_config_capture #(.WIDTH(2), .RESET_VALUE(2'b11)) u_core_config (
    .clk     (core_clk),
    .reset   (core_reset),
    .scan_en (1'b0),
    .request (core_config_request),
    .ack     (core_config_ack),
    .bus     (core_config_bus),
    .value   (core_control)
  );

  cfec_counter_bank #(.COUNT(4), .STATUS_WIDTH(1)) u_lane0_counters (
    .clk              (lane0_clk),
    .reset            (lane0_reset),
    .scan_en          (1'b0),
    .amount           (lane0_amount),
    .status           (1'b0),
    .snapshot_request (lane0_snapshot_request),
    .snapshot_ack     (lane0_snapshot_ack),
    .bank             ({lane0_bank_status, lane0_bank}),
    .bank_in_reset    (lane0_bank_in_reset)
  );

  cfec_counter_bank #(.COUNT(4), .STATUS_WIDTH(1)) u_lane1_counters (
    .clk              (lane1_clk),
    .reset            (lane1_reset),
    .scan_en          (1'b0),
    .amount           (lane1_amount),
    .status           (1'b0),
    .snapshot_request (lane1_snapshot_request),
    .snapshot_ack     (lane1_snapshot_ack),
    .bank             ({lane1_bank_status, lane1_bank}),
    .bank_in_reset    (lane1_bank_in_reset)
  );

  cfec_counter_bank #(.COUNT(7), .STATUS_WIDTH(2)) u_core_counters (
    .clk              (core_clk),
    .reset            (core_reset),
    .scan_en          (1'b0),
    .amount           (core_amount),
    .status           (core_status),
    .snapshot_request (core_snapshot_request),
    .snapshot_ack     (core_snapshot_ack),
    .bank             (core_bank),
    .bank_in_reset    (core_bank_in_reset)
  );

  // COUNTING STIMULUS

  // Modes: 0 idle, 1 small random amounts, 2 the largest amount every cycle.
  int          count_mode;
  longint      lane0_total[4];
  longint      lane1_total[4];
  longint      core_total[7];

  function automatic logic [4:0] next_amount();
    if (count_mode == 2)
      return 5'd31;
    if (count_mode == 1)
      return 5'($urandom_range(0, 3));
    return 5'd0;
  endfunction

  always @(negedge lane0_clk) begin
    for (int i = 0; i < 4; i++)
      lane0_amount[5*i +: 5] = next_amount();
  end

  always @(negedge lane1_clk) begin
    for (int i = 0; i < 4; i++)
      lane1_amount[5*i +: 5] = next_amount();
  end

  always @(negedge core_clk) begin
    for (int i = 0; i < 7; i++)
      core_amount[5*i +: 5] = next_amount();
  end

  // Amounts are registered on their way in. One taken in reset, or counted in a reset cycle, is lost.
  logic [19:0] lane0_pending;
  logic [19:0] lane1_pending;
  logic [34:0] core_pending;

  always @(posedge lane0_clk) begin
    if (!lane0_reset) begin
      for (int i = 0; i < 4; i++)
        lane0_total[i] += longint'(lane0_pending[5*i +: 5]);
    end
    lane0_pending = lane0_reset ? '0 : lane0_amount;
  end

  always @(posedge lane1_clk) begin
    if (!lane1_reset) begin
      for (int i = 0; i < 4; i++)
        lane1_total[i] += longint'(lane1_pending[5*i +: 5]);
    end
    lane1_pending = lane1_reset ? '0 : lane1_amount;
  end

  always @(posedge core_clk) begin
    if (!core_reset) begin
      for (int i = 0; i < 7; i++)
        core_total[i] += longint'(core_pending[5*i +: 5]);
    end
    core_pending = core_reset ? '0 : core_amount;
  end

  task automatic clear_totals();
    for (int i = 0; i < 4; i++) begin
      lane0_total[i] = 0;
      lane1_total[i] = 0;
    end
    for (int i = 0; i < 7; i++)
      core_total[i] = 0;
  endtask

  // RING DRIVER

  // Items are {start, data}. Each item is driven at a falling edge, and its output is sampled one cycle later.
  logic [8:0] stream[$];
  logic [8:0] response[$];

  task automatic add_frame(input logic [1:0] command, input logic [5:0] hops, input logic [7:0] address,
                           input logic [7:0] data, input logic [7:0] status);
    stream.push_back({1'b1, command, hops});
    stream.push_back({1'b0, address});
    stream.push_back({1'b0, data});
    stream.push_back({1'b0, status});
  endtask

  task automatic run_stream();
    response = {};
    for (int k = 0; k < stream.size(); k++) begin
      @(negedge ring_clk);
      if (k > 0)
        response.push_back({out_start, out_data});
      {in_start, in_data} = stream[k];
    end
    @(negedge ring_clk);
    response.push_back({out_start, out_data});
    {in_start, in_data} = 9'd0;
    stream = {};
  endtask

  function automatic logic [7:0] data_at(input int k);
    logic [8:0] item;
    item = response[k];
    return item[7:0];
  endfunction

  function automatic logic start_at(input int k);
    logic [8:0] item;
    item = response[k];
    return item[8];
  endfunction

  task automatic read_register(input logic [7:0] address, output logic [7:0] data, output logic [7:0] status);
    add_frame(READ, 6'd0, address, 8'd0, 8'd0);
    run_stream();
    data   = data_at(2);
    status = data_at(3);
  endtask

  task automatic write_register(input logic [7:0] address, input logic [7:0] data, output logic [7:0] status);
    add_frame(WRITE, 6'd0, address, data, 8'd0);
    run_stream();
    status = data_at(3);
  endtask

  task automatic expect_byte(input string what, input logic [7:0] seen, input logic [7:0] wanted);
    if (seen !== wanted)
      fail($sformatf("%s: 0x%02h, expected 0x%02h", what, seen, wanted));
    else
      pass();
  endtask

  // RING REFERENCE MODEL

  // The model follows the frame rules byte by byte and predicts every output cycle. Registers whose value
  // depends on the other domains are not predicted here; the directed tests check them.
  logic [1:0] master_control;
  logic [4:0] master_margin;
  bit [3:0]   control_history;
  bit [31:0]  margin_history;
  real        control_changed;
  real        margin_changed;
  real        ring_released;

  logic [8:0] model_output;
  logic [7:0] model_mask;
  bit         model_armed;
  int         model_position;
  logic [1:0] model_command;
  bit         model_target;
  logic [7:0] model_address;
  longint     model_cycles;

  function automatic bit map_readable(input logic [7:0] address);
    return address <= 8'h05 || (address >= 8'h10 && address <= 8'h2E);
  endfunction

  function automatic bit map_writable(input logic [7:0] address);
    return address == 8'h02 || address == 8'h03 || address == 8'h04;
  endfunction

  always @(posedge ring_clk) begin
    if (model_armed) begin
      if (out_start !== model_output[8] || (out_data & model_mask) !== (model_output[7:0] & model_mask))
        fail($sformatf("ring output %b/0x%02h, model %b/0x%02h mask 0x%02h", out_start, out_data, model_output[8], model_output[7:0], model_mask));
      else
        model_cycles++;
    end
    model_armed = 1'b1;
    model_mask  = 8'hFF;
    if (ring_reset) begin
      model_output   = 9'd0;
      model_position = 0;
      master_control = 2'b11;
      master_margin  = 5'd2;
      control_history[3] = 1'b1;
      margin_history[2]  = 1'b1;
    end else begin
      model_output = {in_start, in_data};
      if (in_start) begin
        model_output[5:0] = in_data[5:0] - 6'd1;
        model_command     = in_data[7:6];
        model_target      = in_data[5:0] == 6'd0 && (in_data[7:6] == READ || in_data[7:6] == WRITE);
        model_position    = 1;
      end else if (model_position == 1) begin
        model_address  = in_data;
        model_position = 2;
      end else if (model_position == 2) begin
        model_position = 3;
        if (model_target && model_command == READ) begin
          case (model_address)
            8'h00:   model_output[7:0] = 8'hCF;
            8'h01:   model_output[7:0] = 8'h01;
            8'h02:   model_output[7:0] = {6'd0, master_control};
            8'h03:   model_output[7:0] = {3'd0, master_margin};
            default: model_output[7:0] = 8'd0;
          endcase
          if (model_address == 8'h04 || model_address == 8'h05 || (model_address >= 8'h10 && model_address <= 8'h2E))
            model_mask = 8'h00;
        end
        if (model_target && model_command == WRITE && model_address == 8'h02) begin
          master_control = in_data[1:0];
          control_history[in_data[1:0]] = 1'b1;
          control_changed = $realtime;
        end
        if (model_target && model_command == WRITE && model_address == 8'h03) begin
          master_margin = in_data[4:0];
          margin_history[in_data[4:0]] = 1'b1;
          margin_changed = $realtime;
        end
      end else if (model_position == 3) begin
        model_position = 0;
        if (model_target) begin
          model_output[0] = 1'b1;
          if (model_command == WRITE ? !map_writable(model_address) : !map_readable(model_address))
            model_output[1] = 1'b1;
        end
      end
    end
  end

  always @(negedge ring_reset) ring_released = $realtime;

  // CONFIGURATION CHECKS

  real  lane0_released;
  real  lane1_released;
  real  core_released;
  real  lane0_bus_changed;
  real  lane1_bus_changed;
  real  core_bus_changed;
  real  config_latency_worst;
  real  release_latency_worst;

  always @(negedge lane0_reset) lane0_released = $realtime;
  always @(negedge lane1_reset) lane1_released = $realtime;
  always @(negedge core_reset)  core_released  = $realtime;

  // Processes with an event control in the body, because Verilator takes an always block on a level list
  // as combinational logic.
  initial forever begin
    @(lane0_config_bus);
    lane0_bus_changed = $realtime;
  end

  initial forever begin
    @(lane1_config_bus);
    lane1_bus_changed = $realtime;
  end

  initial forever begin
    @(core_config_bus);
    core_bus_changed = $realtime;
  end

  // A capture takes the bus at the edge where the acknowledge rises. The request rose with the bus, and
  // it took two synchronizer stages to get here, so the bus must have been still for two periods.
  always @(posedge lane0_config_ack) begin
    if ($realtime - lane0_bus_changed < 2 * LANE0_PERIOD - 0.001)
      fail($sformatf("lane 0 captured a bus that moved %0.3f ns before", $realtime - lane0_bus_changed));
    else
      pass();
  end

  always @(posedge lane1_config_ack) begin
    if ($realtime - lane1_bus_changed < 2 * LANE1_PERIOD - 0.001)
      fail($sformatf("lane 1 captured a bus that moved %0.3f ns before", $realtime - lane1_bus_changed));
    else
      pass();
  end

  always @(posedge core_config_ack) begin
    if ($realtime - core_bus_changed < 2 * CORE_PERIOD - 0.001)
      fail($sformatf("core captured a bus that moved %0.3f ns before", $realtime - core_bus_changed));
    else
      pass();
  end

  // Every destination value is a reset value or one that a master held, is the reset value in reset, and
  // reaches the master value within the bound after a write or a release. Destinations: lane 0, lane 1, core.
  logic [4:0] destination_seen[3];
  real        destination_since[3];

  task automatic check_destination(input int d, input string name, input logic [4:0] value, input logic [4:0] reset_value,
                                   input logic [4:0] master, input bit known, input bit in_reset,
                                   input real changed, input real released);
    real settle;
    if (value !== destination_seen[d]) begin
      destination_seen[d]  = value;
      destination_since[d] = $realtime;
    end
    if (!started)
      return;
    if (!known) begin
      fail($sformatf("%s holds 0x%02h, which no master ever held", name, value));
      return;
    end
    if (in_reset) begin
      if (value !== reset_value)
        fail($sformatf("%s holds 0x%02h in reset", name, value));
      return;
    end
    if (ring_reset)
      return;
    settle = changed > released ? changed : released;
    settle = settle > ring_released ? settle : ring_released;
    if (value === master && destination_since[d] >= settle) begin
      if (released > changed && released > ring_released) begin
        if (destination_since[d] - settle > release_latency_worst)
          release_latency_worst = destination_since[d] - settle;
      end else if (destination_since[d] - settle > config_latency_worst) begin
        config_latency_worst = destination_since[d] - settle;
      end
    end
    if (value !== master && $realtime - settle > CONFIG_BOUND)
      fail($sformatf("%s holds 0x%02h, master 0x%02h since %0.1f ns", name, value, master, settle));
  endtask

  logic lane0_reset_before;
  logic lane1_reset_before;
  logic core_reset_before;

  always @(posedge lane0_clk) begin
    check_destination(0, "lane 0 margin", lane0_margin, 5'd2, master_margin, margin_history[lane0_margin],
                      lane0_reset_before === 1'b1, margin_changed, lane0_released);
    lane0_reset_before = lane0_reset;
  end

  always @(posedge lane1_clk) begin
    check_destination(1, "lane 1 margin", lane1_margin, 5'd2, master_margin, margin_history[lane1_margin],
                      lane1_reset_before === 1'b1, margin_changed, lane1_released);
    lane1_reset_before = lane1_reset;
  end

  always @(posedge core_clk) begin
    check_destination(2, "core control", {3'd0, core_control}, 5'd3, {3'd0, master_control}, control_history[core_control],
                      core_reset_before === 1'b1, control_changed, core_released);
    core_reset_before = core_reset;
  end

  // HANDSHAKE PROTOCOL CHECKS

  // Sampled at ring edges: a request rises only on a low acknowledge and falls only on a high one (a ring
  // reset may drop it early), the holding register moves only while request and acknowledge are low, and a
  // bank moves only while its snapshot request is high.
  logic [2:0] config_request_before;
  logic [2:0] config_ack_before;
  logic [11:0] config_bus_before;
  logic       snapshot_request_before;
  logic [2:0] snapshot_ack_before;
  logic       ring_reset_before;
  int         snapshot_requests;

  always @(posedge ring_clk) begin
    logic [2:0] request;
    logic [2:0] ack;
    logic [11:0] bus;
    request = {core_config_request, lane1_config_request, lane0_config_request};
    ack     = {core_config_ack, lane1_config_ack, lane0_config_ack};
    bus     = {core_config_bus, lane1_config_bus, lane0_config_bus};
    if (started) begin
      for (int d = 0; d < 3; d++) begin
        if (request[d] && !config_request_before[d] && config_ack_before[d])
          fail($sformatf("configuration request %0d rose on a high acknowledge", d));
        if (!request[d] && config_request_before[d] && !config_ack_before[d] && !ring_reset_before)
          fail($sformatf("configuration request %0d fell on a low acknowledge", d));
      end
      if (bus[4:0] !== config_bus_before[4:0] && (config_request_before[0] || config_ack_before[0]))
        fail("lane 0 holding register moved during a handshake");
      if (bus[9:5] !== config_bus_before[9:5] && (config_request_before[1] || config_ack_before[1]))
        fail("lane 1 holding register moved during a handshake");
      if (bus[11:10] !== config_bus_before[11:10] && (config_request_before[2] || config_ack_before[2]))
        fail("core holding register moved during a handshake");
      if (lane0_snapshot_request && !snapshot_request_before && snapshot_ack_before != 3'b000)
        fail("snapshot request rose on a high acknowledge");
      if (!lane0_snapshot_request && snapshot_request_before && snapshot_ack_before != 3'b111 && !ring_reset_before)
        fail("snapshot request fell before every acknowledge");
    end
    if (lane0_snapshot_request && !snapshot_request_before)
      snapshot_requests++;
    if (lane0_snapshot_request !== lane1_snapshot_request || lane0_snapshot_request !== core_snapshot_request)
      fail("snapshot requests differ");
    config_request_before   = request;
    config_ack_before       = ack;
    config_bus_before       = bus;
    snapshot_request_before = lane0_snapshot_request;
    snapshot_ack_before     = {core_snapshot_ack, lane1_snapshot_ack, lane0_snapshot_ack};
    ring_reset_before       = ring_reset;
  end

  // A ring reset may drop a request that a domain has already seen.
  real ring_reset_asserted;

  always @(posedge ring_reset) ring_reset_asserted = $realtime;

  initial forever begin
    @(lane0_bank or lane0_bank_in_reset);
    if (started && $realtime - ring_reset_asserted > 50.0 && lane0_snapshot_request !== 1'b1)
      fail("lane 0 bank moved without a request");
  end

  initial forever begin
    @(lane1_bank or lane1_bank_in_reset);
    if (started && $realtime - ring_reset_asserted > 50.0 && lane1_snapshot_request !== 1'b1)
      fail("lane 1 bank moved without a request");
  end

  initial forever begin
    @(core_bank or core_bank_in_reset);
    if (started && $realtime - ring_reset_asserted > 50.0 && core_snapshot_request !== 1'b1)
      fail("core bank moved without a request");
  end

  // HANDSHAKE LATENCIES

  // Worst times seen at the ports: a configuration round per destination, and a snapshot from its request
  // to every bank loaded and to every acknowledge low again.
  real round_worst[3];
  real snapshot_loaded_worst;
  real snapshot_idle_worst;

  for (genvar d = 0; d < 3; d++) begin : g_round
    logic request;
    real  risen;

    assign request = d == 0 ? lane0_config_request : d == 1 ? lane1_config_request : core_config_request;

    always @(posedge request) begin
      if (started && risen > ring_released && $realtime - risen > round_worst[d])
        round_worst[d] = $realtime - risen;
      risen = $realtime;
    end
  end

  initial forever begin
    real requested;
    @(posedge lane0_snapshot_request);
    requested = $realtime;
    wait ({lane0_snapshot_ack, lane1_snapshot_ack, core_snapshot_ack} === 3'b111 || !lane0_snapshot_request);
    if (lane0_snapshot_request && $realtime - requested > snapshot_loaded_worst)
      snapshot_loaded_worst = $realtime - requested;
    wait ({lane0_snapshot_ack, lane1_snapshot_ack, core_snapshot_ack} === 3'b000 && !lane0_snapshot_request);
    if ($realtime - requested > snapshot_idle_worst && requested > ring_reset_asserted)
      snapshot_idle_worst = $realtime - requested;
  end

  // COMMON TASKS

  task automatic ring_cycles(input int count);
    repeat (count) @(negedge ring_clk);
  endtask

  task automatic wait_ns(input real delay);
    #(delay);
  endtask

  task automatic settle_configuration();
    logic [7:0] data;
    logic [7:0] status;
    int polls;
    polls = 0;
    do begin
      read_register(8'h05, data, status);
      polls++;
    end while (data != 8'h07 && polls < 40);
    expect_byte("CONFIG_STATUS after settling", data, 8'h07);
    expect_byte("lane 0 margin after settling", {3'd0, lane0_margin}, {3'd0, master_margin});
    expect_byte("lane 1 margin after settling", {3'd0, lane1_margin}, {3'd0, master_margin});
    expect_byte("core control after settling", {6'd0, core_control}, {6'd0, master_control});
  endtask

  // Counter values as read over the ring, in map order: lane 0, lane 1, core.
  logic [15:0] readout[15];
  logic [7:0]  core_state;
  logic [7:0]  snapshot_flags;
  real         snapshot_worst;

  task automatic take_snapshot(output logic [7:0] flags);
    logic [7:0] data;
    logic [7:0] status;
    real        started;
    int         polls;
    write_register(8'h04, 8'h01, status);
    expect_byte("SNAPSHOT write status", status, 8'h01);
    started = $realtime;
    polls = 0;
    do begin
      read_register(8'h04, data, status);
      polls++;
    end while (data[0] && polls < SNAPSHOT_POLLS);
    if (data[0])
      fail("snapshot still busy");
    else
      pass();
    if ($realtime - started > snapshot_worst)
      snapshot_worst = $realtime - started;
    flags = data;
  endtask

  task automatic read_counters();
    logic [7:0] low;
    logic [7:0] high;
    logic [7:0] status;
    for (int i = 0; i < 15; i++) begin
      read_register(8'h10 + 8'(2 * i), low, status);
      expect_byte("counter low byte status", status, 8'h01);
      read_register(8'h11 + 8'(2 * i), high, status);
      expect_byte("counter high byte status", status, 8'h01);
      readout[i] = {high, low};
    end
    read_register(8'h2E, core_state, status);
    expect_byte("CORE_STATE status", status, 8'h01);
  endtask

  function automatic longint total_of(input int i);
    if (i < 4)
      return lane0_total[i];
    if (i < 8)
      return lane1_total[i - 4];
    return core_total[i - 8];
  endfunction

  // TESTS

  task automatic test_frames();
    logic [7:0] data;
    logic [7:0] status;
    logic [7:0] unmapped[7] = '{8'h06, 8'h0F, 8'h2F, 8'h30, 8'h40, 8'h90, 8'hFF};

    // reads, writes and errors
    read_register(8'h00, data, status);
    expect_byte("ID", data, 8'hCF);
    expect_byte("ID status", status, 8'h01);
    read_register(8'h01, data, status);
    expect_byte("VERSION", data, 8'h01);
    read_register(8'h02, data, status);
    expect_byte("CONTROL reset", data, 8'h03);
    read_register(8'h03, data, status);
    expect_byte("CHASE_MARGIN reset", data, 8'h02);
    write_register(8'h02, 8'hFE, status);
    expect_byte("CONTROL write status", status, 8'h01);
    read_register(8'h02, data, status);
    expect_byte("CONTROL read back", data, 8'h02);
    write_register(8'h03, 8'hF3, status);
    read_register(8'h03, data, status);
    expect_byte("CHASE_MARGIN read back", data, 8'h13);
    write_register(8'h00, 8'h55, status);
    expect_byte("write to ID status", status, 8'h03);
    read_register(8'h00, data, status);
    expect_byte("ID after write", data, 8'hCF);
    write_register(8'h05, 8'h00, status);
    expect_byte("write to CONFIG_STATUS status", status, 8'h03);
    write_register(8'h10, 8'h00, status);
    expect_byte("write to a counter status", status, 8'h03);
    foreach (unmapped[k]) begin
      read_register(unmapped[k], data, status);
      expect_byte("unmapped read status", status, 8'h03);
      expect_byte("unmapped read data", data, 8'h00);
    end

    // hop counts and commands that are none
    add_frame(READ, 6'd5, 8'h00, 8'hA5, 8'h00);
    add_frame(WRITE, 6'd0, 8'h02, 8'h01, 8'hFC);
    add_frame(NONE, 6'd0, 8'h02, 8'h00, 8'h80);
    add_frame(2'b11, 6'd0, 8'h03, 8'h00, 8'h02);
    add_frame(READ, 6'd63, 8'h01, 8'h00, 8'h00);
    run_stream();
    expect_byte("hop 5 byte 0", data_at(0), 8'h44);
    expect_byte("hop 5 byte 2", data_at(2), 8'hA5);
    expect_byte("hop 5 status", data_at(3), 8'h00);
    expect_byte("hop 0 byte 0", data_at(4), 8'hBF);
    expect_byte("status bits pass", data_at(7), 8'hFD);
    expect_byte("command none byte 0", data_at(8), 8'h3F);
    expect_byte("command none status", data_at(11), 8'h80);
    expect_byte("command 11 status", data_at(15), 8'h02);
    expect_byte("hop 63 byte 0", data_at(16), 8'h7E);
    for (int k = 0; k < 20; k++)
      expect_byte("start flags", {7'd0, start_at(k)}, {7'd0, k % 4 == 0});
    read_register(8'h02, data, status);
    expect_byte("CONTROL after none frames", data, 8'h01);

    // abandoned frames: before byte 2 no access, at byte 3 the write stands without status
    stream.push_back({1'b1, WRITE, 6'd0});
    stream.push_back({1'b1, WRITE, 6'd0});
    stream.push_back({1'b0, 8'h03});
    stream.push_back({1'b1, WRITE, 6'd0});
    stream.push_back({1'b0, 8'h02});
    stream.push_back({1'b0, 8'h02});
    stream.push_back({1'b1, READ, 6'd0});
    stream.push_back({1'b0, 8'h03});
    stream.push_back({1'b0, 8'h00});
    stream.push_back({1'b0, 8'h00});
    run_stream();
    expect_byte("abandoned at byte 1", data_at(1), 8'hBF);
    expect_byte("abandoned at byte 2", data_at(3), 8'hBF);
    expect_byte("abandoned write data forwarded", data_at(5), 8'h02);
    expect_byte("abandoned at byte 3", data_at(6), 8'h7F);
    expect_byte("margin after a write abandoned at byte 2", data_at(8), 8'h13);
    expect_byte("last frame status", data_at(9), 8'h01);
    read_register(8'h02, data, status);
    expect_byte("CONTROL after a write abandoned at byte 3", data, 8'h02);

    // back to back
    add_frame(WRITE, 6'd0, 8'h03, 8'h11, 8'h00);
    add_frame(READ, 6'd0, 8'h03, 8'h00, 8'h00);
    add_frame(READ, 6'd0, 8'h00, 8'h00, 8'h00);
    run_stream();
    expect_byte("back to back write status", data_at(3), 8'h01);
    expect_byte("back to back read", data_at(6), 8'h11);
    expect_byte("back to back ID", data_at(10), 8'hCF);

    // idle bytes are forwarded as received
    stream.push_back({1'b0, 8'h5A});
    stream.push_back({1'b0, 8'hC3});
    run_stream();
    expect_byte("idle byte", data_at(0), 8'h5A);
  endtask

  // A frame presented at E2 after a ring reset release is ignored, one at E3 is served.
  task automatic test_reset_release();
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    ring_cycles(70);
    ring_rst_n = 1'b1;
    stream.push_back({1'b1, WRITE, 6'd0});
    add_frame(READ, 6'd0, 8'h00, 8'h00, 8'h00);
    run_stream();
    expect_byte("frame at E2 ignored", {7'd0, start_at(0)}, 8'h00);
    expect_byte("frame at E2 output", data_at(0), 8'h00);
    expect_byte("frame at E3 byte 0", data_at(1), 8'h7F);
    expect_byte("frame at E3 data", data_at(3), 8'hCF);
    expect_byte("frame at E3 status", data_at(4), 8'h01);
  endtask

  task automatic test_configuration();
    logic [7:0] data;
    logic [7:0] status;
    settle_configuration();
    write_register(8'h03, 8'h1D, status);
    read_register(8'h05, data, status);
    if (data[0] && lane0_margin !== 5'h1D || data[1] && lane1_margin !== 5'h1D)
      fail("CONFIG_STATUS set before the lanes hold the new margin");
    else
      pass();
    settle_configuration();
    write_register(8'h02, 8'h00, status);
    read_register(8'h05, data, status);
    if (data[2] && core_control !== 2'b00)
      fail("CONFIG_STATUS set before the core holds the new control");
    else
      pass();
    settle_configuration();

    // writes closer together than a round: the last one wins
    add_frame(WRITE, 6'd0, 8'h03, 8'h0B, 8'h00);
    add_frame(WRITE, 6'd0, 8'h02, 8'h01, 8'h00);
    add_frame(WRITE, 6'd0, 8'h03, 8'h14, 8'h00);
    add_frame(WRITE, 6'd0, 8'h02, 8'h02, 8'h00);
    run_stream();
    settle_configuration();
    for (int k = 0; k < 24; k++) begin
      wait_ns(k * 1.37);
      write_register(8'h03, 8'(k), status);
      if (k % 3 == 0)
        write_register(8'h02, 8'(k), status);
      read_register(8'h05, data, status);
      if (data[0] && lane0_margin !== master_margin || data[1] && lane1_margin !== master_margin ||
          data[2] && core_control !== master_control)
        fail($sformatf("CONFIG_STATUS 0x%02h set before the destinations hold the new values", data));
      else
        pass();
    end
    settle_configuration();
  endtask

  // Ring resets swept over the handshake phases, each held for the minimum length.
  task automatic test_ring_reset_during_capture();
    logic [7:0] status;
    for (int k = 0; k < 48; k++) begin
      write_register(8'h03, 8'h1D, status);
      write_register(8'h02, 8'h00, status);
      settle_configuration();
      write_register(8'h03, k % 2 ? 8'h0A : 8'h15, status);
      wait_ns(k * 1.31);
      ring_rst_n = 1'b0;
      ring_cycles(64 + k % 5);
      ring_rst_n = 1'b1;
      ring_cycles(4);
      settle_configuration();
      expect_byte("margin after ring reset", {3'd0, lane0_margin}, 8'h02);
      expect_byte("control after ring reset", {6'd0, core_control}, 8'h03);
    end
  endtask

  // Destination resets after two writes, swept over the handshake phases.
  task automatic test_destination_reset();
    logic [7:0] status;
    for (int k = 0; k < 24; k++) begin
      add_frame(WRITE, 6'd0, 8'h03, 8'h09 + 8'(k), 8'h00);
      add_frame(WRITE, 6'd0, 8'h02, 8'h01, 8'h00);
      add_frame(WRITE, 6'd0, 8'h03, 8'h16 - 8'(k % 7), 8'h00);
      add_frame(WRITE, 6'd0, 8'h02, 8'h02, 8'h00);
      run_stream();
      wait_ns(k * 2.13);
      case (k % 3)
        0: lane0_rst_n = 1'b0;
        1: lane1_rst_n = 1'b0;
        default: core_rst_n = 1'b0;
      endcase
      wait_ns(k % 3 == 2 ? 70.0 : 160.0);
      case (k % 3)
        0: expect_byte("lane 0 margin in reset", {3'd0, lane0_margin}, 8'h02);
        1: expect_byte("lane 1 margin in reset", {3'd0, lane1_margin}, 8'h02);
        default: expect_byte("core control in reset", {6'd0, core_control}, 8'h03);
      endcase
      lane0_rst_n = 1'b1;
      lane1_rst_n = 1'b1;
      core_rst_n  = 1'b1;
      wait_ns(60.0);
      expect_byte("lane 0 margin after its reset", {3'd0, lane0_margin}, {3'd0, master_margin});
      expect_byte("lane 1 margin after its reset", {3'd0, lane1_margin}, {3'd0, master_margin});
      expect_byte("core control after its reset", {6'd0, core_control}, {6'd0, master_control});
    end
    settle_configuration();
  endtask

  task automatic test_snapshots();
    logic [7:0]  flags;
    logic [7:0]  data;
    logic [7:0]  status;
    logic [15:0] previous[15];
    longint      sums[15];
    int          requests;
    logic [7:0]  lane_busy;
    logic [7:0]  core_busy;

    count_mode = 0;
    ring_cycles(10);
    take_snapshot(flags);
    clear_totals();
    for (int i = 0; i < 15; i++)
      sums[i] = 0;
    count_mode = 1;

    // no count is lost or taken twice over a run of snapshots
    for (int n = 0; n < 8; n++) begin
      ring_cycles(20 + 13 * n);
      core_status = 2'(n);
      ring_cycles(2);
      take_snapshot(flags);
      expect_byte("SNAPSHOT flags", flags, 8'h00);
      read_counters();
      expect_byte("CORE_STATE", core_state, {6'd0, 2'(n)});
      for (int i = 0; i < 15; i++)
        sums[i] += longint'(readout[i]);
    end

    // A frame right behind the SNAPSHOT write meets a busy snapshot. A write there is ignored, and a counter
    // read there gives the old, the new or a zero value.
    add_frame(WRITE, 6'd0, 8'h04, 8'h01, 8'h00);
    add_frame(READ, 6'd0, 8'h04, 8'h00, 8'h00);
    run_stream();
    expect_byte("SNAPSHOT right behind its write", data_at(6) & 8'h01, 8'h01);
    do
      read_register(8'h04, flags, status);
    while (flags[0]);
    read_counters();
    for (int i = 0; i < 15; i++)
      sums[i] += longint'(readout[i]);
    requests = snapshot_requests;
    add_frame(WRITE, 6'd0, 8'h04, 8'h01, 8'h00);
    add_frame(WRITE, 6'd0, 8'h04, 8'h01, 8'h00);
    run_stream();
    expect_byte("SNAPSHOT write while busy status", data_at(7), 8'h01);
    do
      read_register(8'h04, flags, status);
    while (flags[0]);
    expect_byte("snapshots started", 8'(snapshot_requests - requests), 8'd1);
    read_counters();
    for (int i = 0; i < 15; i++)
      sums[i] += longint'(readout[i]);
    foreach (readout[i])
      previous[i] = readout[i];
    add_frame(WRITE, 6'd0, 8'h04, 8'h01, 8'h00);
    add_frame(READ, 6'd0, 8'h10, 8'h00, 8'h00);
    add_frame(READ, 6'd0, 8'h21, 8'h00, 8'h00);
    run_stream();
    lane_busy = data_at(6);
    core_busy = data_at(10);
    do
      read_register(8'h04, flags, status);
    while (flags[0]);
    read_counters();
    if (lane_busy !== previous[0][7:0] && lane_busy !== readout[0][7:0] && lane_busy !== 8'd0)
      fail($sformatf("lane read while busy gave 0x%02h, old 0x%02h, new 0x%02h", lane_busy, previous[0][7:0], readout[0][7:0]));
    else
      pass();
    if (core_busy !== previous[8][15:8] && core_busy !== readout[8][15:8] && core_busy !== 8'd0)
      fail($sformatf("core read while busy gave 0x%02h, old 0x%02h, new 0x%02h", core_busy, previous[8][15:8], readout[8][15:8]));
    else
      pass();
    for (int i = 0; i < 15; i++)
      sums[i] += longint'(readout[i]);

    count_mode = 0;
    ring_cycles(4);
    take_snapshot(flags);
    read_counters();
    for (int i = 0; i < 15; i++) begin
      sums[i] += longint'(readout[i]);
      if (sums[i] != total_of(i))
        fail($sformatf("counter %0d read %0d in all, %0d were counted", i, sums[i], total_of(i)));
      else
        pass();
    end

    // second writes swept over the whole busy time, for the handshake checks
    for (int gap = 0; gap < 12; gap++) begin
      add_frame(WRITE, 6'd0, 8'h04, 8'h01, 8'h00);
      repeat (gap)
        stream.push_back(9'd0);
      add_frame(WRITE, 6'd0, 8'h04, 8'h01, 8'h00);
      run_stream();
      expect_byte("second SNAPSHOT write status", data_at(gap + 7), 8'h01);
      do
        read_register(8'h04, flags, status);
      while (flags[0]);
    end

    // saturation, then a clean start
    count_mode = 2;
    wait_ns(5000.0);
    count_mode = 0;
    ring_cycles(2);
    take_snapshot(flags);
    read_counters();
    for (int i = 0; i < 15; i++)
      expect_byte("saturated counter", readout[i][15:8] & readout[i][7:0], 8'hFF);
    take_snapshot(flags);
    read_counters();
    for (int i = 0; i < 15; i++)
      expect_byte("counter after a saturated snapshot", readout[i][15:8] | readout[i][7:0], 8'h00);
  endtask

  task automatic test_snapshot_in_reset();
    logic [7:0] flags;
    count_mode = 1;
    core_status = 2'b11;
    core_rst_n = 1'b0;
    ring_cycles(20);
    take_snapshot(flags);
    expect_byte("SNAPSHOT with the core in reset", flags, 8'h08);
    read_counters();
    for (int i = 8; i < 15; i++)
      expect_byte("core counter in reset", readout[i][15:8] | readout[i][7:0], 8'h00);
    expect_byte("CORE_STATE in reset", core_state, 8'h00);
    if (readout[0] == 16'd0 || readout[4] == 16'd0)
      fail("lane counters read zero beside a core in reset");
    else
      pass();
    lane0_rst_n = 1'b0;
    lane1_rst_n = 1'b0;
    ring_cycles(40);
    take_snapshot(flags);
    expect_byte("SNAPSHOT with every domain in reset", flags, 8'h0E);
    read_counters();
    for (int i = 0; i < 15; i++)
      expect_byte("counter in reset", readout[i][15:8] | readout[i][7:0], 8'h00);
    lane0_rst_n = 1'b1;
    lane1_rst_n = 1'b1;
    core_rst_n  = 1'b1;
    ring_cycles(20);
    take_snapshot(flags);
    expect_byte("SNAPSHOT after the resets", flags, 8'h00);
    read_counters();
    expect_byte("CORE_STATE after the reset", core_state, 8'h03);
    count_mode = 0;
  endtask

  // Random frames, abandoned frames, stray bytes and resets of every domain, against the model and the
  // configuration checks.
  task automatic test_random();
    logic [7:0] addresses[12] = '{8'h00, 8'h01, 8'h02, 8'h03, 8'h03, 8'h04, 8'h05, 8'h06, 8'h10, 8'h2E, 8'h2F, 8'hC4};
    for (int n = 0; n < 600; n++) begin
      int length;
      length = $urandom_range(0, 9) == 0 ? $urandom_range(1, 3) : 4;
      stream.push_back({1'b1, 2'($urandom_range(0, 3)), $urandom_range(0, 3) == 0 ? 6'($urandom) : 6'd0});
      if (length > 1)
        stream.push_back({1'b0, $urandom_range(0, 15) == 0 ? 8'($urandom) : addresses[$urandom_range(0, 11)]});
      if (length > 2)
        stream.push_back({1'b0, 8'($urandom)});
      if (length > 3)
        stream.push_back({1'b0, 8'($urandom)});
      if ($urandom_range(0, 3) == 0)
        stream.push_back({1'b0, $urandom_range(0, 1) ? 8'($urandom) : 8'd0});
      if (n % 8 == 7) begin
        run_stream();
        case ($urandom_range(0, 11))
          0: begin
            ring_rst_n = 1'b0;
            ring_cycles(64 + $urandom_range(0, 10));
            ring_rst_n = 1'b1;
          end
          1: begin
            lane0_rst_n = 1'b0;
            wait_ns(150.0 + $urandom_range(0, 50));
            lane0_rst_n = 1'b1;
          end
          2: begin
            core_rst_n = 1'b0;
            wait_ns(65.0 + $urandom_range(0, 50));
            core_rst_n = 1'b1;
          end
          default: ;
        endcase
      end
    end
    run_stream();
    ring_cycles(30);
    settle_configuration();
  endtask

  // SEQUENCE

  initial begin
    count_mode = 0;
    #400;
    ring_rst_n  = 1'b1;
    lane0_rst_n = 1'b1;
    lane1_rst_n = 1'b1;
    core_rst_n  = 1'b1;
    ring_cycles(4);
    started = 1'b1;

    test_frames();
    test_reset_release();
    test_configuration();
    test_ring_reset_during_capture();
    test_destination_reset();
    test_snapshots();
    test_snapshot_in_reset();
    test_random();

    $display("ring model: %0d cycles compared", model_cycles);
    $display("configuration: worst write to capture %0.1f ns, worst release to capture %0.1f ns",
             config_latency_worst, release_latency_worst);
    $display("configuration: worst round %0.1f, %0.1f, %0.1f ns", round_worst[0], round_worst[1], round_worst[2]);
    $display("snapshot: worst request to banks acknowledged %0.1f ns, to acknowledges low %0.1f ns, write to idle as polled %0.1f ns",
             snapshot_loaded_worst, snapshot_idle_worst, snapshot_worst);
    $display("ring_unit: %0d passed, %0d failed", checks, failures);
    if (failures > 0)
      $fatal(1, "RING UNIT FAIL");
    $display("RING UNIT PASS");
    $finish;
  end

  initial begin
    #2ms;
    $fatal(1, "RING UNIT FAIL: watchdog");
  end

endmodule
