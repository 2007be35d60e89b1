// Ring register block: configuration masters with their delivery handshakes, snapshot control and the counter map.
module cfec_registers (
  input  logic         clk,
  input  logic         reset,

  input  logic [7:0]   address,
  input  logic         write,
  input  logic [7:0]   write_data,
  output logic [7:0]   read_data,
  output logic         readable,
  output logic         writable,

  output logic         lane0_config_request,
  input  logic         lane0_config_ack,
  output logic [4:0]   lane0_config_bus,
  output logic         lane1_config_request,
  input  logic         lane1_config_ack,
  output logic [4:0]   lane1_config_bus,
  output logic         core_config_request,
  input  logic         core_config_ack,
  output logic [1:0]   core_config_bus,

  output logic         lane0_snapshot_request,
  input  logic         lane0_snapshot_ack,
  input  logic [63:0]  lane0_bank,
  input  logic         lane0_bank_in_reset,
  output logic         lane1_snapshot_request,
  input  logic         lane1_snapshot_ack,
  input  logic [63:0]  lane1_bank,
  input  logic         lane1_bank_in_reset,
  output logic         core_snapshot_request,
  input  logic         core_snapshot_ack,
  input  logic [113:0] core_bank,
  input  logic         core_bank_in_reset
);

  localparam logic [7:0] ID            = 8'h00;
  localparam logic [7:0] VERSION       = 8'h01;
  localparam logic [7:0] CONTROL       = 8'h02;
  localparam logic [7:0] CHASE_MARGIN  = 8'h03;
  localparam logic [7:0] SNAPSHOT      = 8'h04;
  localparam logic [7:0] CONFIG_STATUS = 8'h05;
  localparam logic [7:0] CORE_STATE    = 8'h2E;

  // MASTER COPIES

  logic [1:0] control;         // CORRECT_EN, ERASE_EN
  logic [4:0] chase_margin;
  logic       config_write;

  assign config_write = write && (address == CONTROL || address == CHASE_MARGIN);

  always_ff @(posedge clk) begin
    if (reset) begin
      control      <= 2'b11;
      chase_margin <= 5'd2;
    end else if (write && address == CONTROL) begin
      control <= write_data[1:0];
    end else if (write && address == CHASE_MARGIN) begin
      chase_margin <= write_data[4:0];
    end
  end

  // CONFIGURATION HANDSHAKES

  // Destinations in bit order: lane 0, lane 1, core.
  logic [2:0] config_request;
  logic [2:0] config_ack_synced;
  logic [2:0] config_load;
  logic [2:0] config_fresh;    // holding register has the current master values
  logic [2:0] config_status;

  cfec_sync #(.WIDTH(3)) u_config_ack_sync (
    .clk (clk),
    .d   ({core_config_ack, lane1_config_ack, lane0_config_ack}),
    .q   (config_ack_synced)
  );

  // The request runs freely: it rises once the acknowledge is low and falls once it is high.
  always_ff @(posedge clk) begin
    if (reset)
      config_request <= 3'b000;
    else
      config_request <= ~config_ack_synced;
  end

  assign lane0_config_request = config_request[0];
  assign lane1_config_request = config_request[1];
  assign core_config_request  = config_request[2];

  // The holding registers load only while the handshake is idle and never in reset. A ring reset may cut a
  // request short, and a destination that saw it still captures. The minimum reset length lets that capture
  // finish before the bus can move again.
  assign config_load = {3{~reset}} & ~config_request & ~config_ack_synced;

  always_ff @(posedge clk) begin
    if (config_load[0])
      lane0_config_bus <= chase_margin;
  end

  always_ff @(posedge clk) begin
    if (config_load[1])
      lane1_config_bus <= chase_margin;
  end

  always_ff @(posedge clk) begin
    if (config_load[2])
      core_config_bus <= control;
  end

  // A write clears the status, and the first acknowledge of a round that carries the new values sets it.
  always_ff @(posedge clk) begin
    if (reset || config_write) begin
      config_fresh  <= 3'b000;
      config_status <= 3'b000;
    end else begin
      config_fresh  <= config_fresh | config_load;
      config_status <= config_status | (config_fresh & config_request & config_ack_synced);
    end
  end

  // SNAPSHOT

  logic       snapshot_request;
  logic [2:0] snapshot_ack_synced;
  logic       snapshot_busy;
  logic [2:0] bank_stable;

  cfec_sync #(.WIDTH(3)) u_snapshot_ack_sync (
    .clk (clk),
    .d   ({core_snapshot_ack, lane1_snapshot_ack, lane0_snapshot_ack}),
    .q   (snapshot_ack_synced)
  );

  // Busy lasts until every acknowledge has fallen again, so a new request never meets an old acknowledge.
  assign snapshot_busy = snapshot_request | (|snapshot_ack_synced);

  always_ff @(posedge clk) begin
    if (reset)
      snapshot_request <= 1'b0;
    else if (snapshot_request)
      snapshot_request <= ~&snapshot_ack_synced;
    else
      snapshot_request <= write && address == SNAPSHOT && write_data[0] && !snapshot_busy;
  end

  assign lane0_snapshot_request = snapshot_request;
  assign lane1_snapshot_request = snapshot_request;
  assign core_snapshot_request  = snapshot_request;

  assign bank_stable = ~{3{snapshot_request}} | snapshot_ack_synced;

  // The banks have no reset, so their in-reset flags mean nothing until a snapshot has completed since the ring reset.
  logic snapshot_taken;

  always_ff @(posedge clk) begin
    if (reset)
      snapshot_taken <= 1'b0;
    else if (snapshot_request && &snapshot_ack_synced)
      snapshot_taken <= 1'b1;
  end

  // COUNTER MAP

  // Bytes from 0x10 up: lane 0 and lane 1 counters, core counters, CORE_STATE, and a zero byte for 0x2F.
  logic [255:0] banks;
  logic [4:0]   bank_byte;
  logic         in_banks;
  logic         bank_readable;
  logic [7:0]   bank_data;

  assign banks = {8'd0, 6'd0, core_bank, lane1_bank, lane0_bank};

  assign in_banks  = address[7:6] == 2'b00 && address[5] != address[4];
  assign bank_byte = {address[5], address[3:0]};

  // A bank may change between the request and its acknowledge, so it reads as zero in that window.
  always_comb begin
    case (address[5:3])
      3'b010:  bank_readable = bank_stable[0];
      3'b011:  bank_readable = bank_stable[1];
      default: bank_readable = bank_stable[2];
    endcase
  end

  assign bank_data = in_banks && bank_readable ? banks[8*bank_byte +: 8] : 8'd0;

  // READ

  always_comb begin
    case (address)
      ID:            read_data = 8'hCF;
      VERSION:       read_data = 8'h01;
      CONTROL:       read_data = {6'd0, control};
      CHASE_MARGIN:  read_data = {3'd0, chase_margin};
      SNAPSHOT:      read_data = {4'd0, {3{snapshot_taken}} & bank_stable & {core_bank_in_reset, lane1_bank_in_reset, lane0_bank_in_reset}, snapshot_busy};
      CONFIG_STATUS: read_data = {5'd0, config_status};
      default:       read_data = bank_data;
    endcase
  end

  assign readable = address <= CONFIG_STATUS || (in_banks && address <= CORE_STATE);
  assign writable = address == CONTROL || address == CHASE_MARGIN || address == SNAPSHOT;

endmodule
