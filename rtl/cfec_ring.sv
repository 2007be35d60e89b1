// Ring clock domain: the ring node and the register block behind it.
module cfec_ring (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic [7:0]   in_data,
  input  logic         in_start,
  output logic [7:0]   out_data,
  output logic         out_start,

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

  logic [7:0] address;
  logic       write;
  logic [7:0] write_data;
  logic [7:0] read_data;
  logic       readable;
  logic       writable;

  // The ring has no register group large enough to gate, so scan_en is not used here.

  ring_node u_node (
    .clk        (clk),
    .reset      (reset),
    .in_data    (in_data),
    .in_start   (in_start),
    .out_data   (out_data),
    .out_start  (out_start),
    .address    (address),
    .write      (write),
    .write_data (write_data),
    .read_data  (read_data),
    .readable   (readable),
    .writable   (writable)
  );

  cfec_registers u_registers (
    .clk                    (clk),
    .reset                  (reset),
    .address                (address),
    .write                  (write),
    .write_data             (write_data),
    .read_data              (read_data),
    .readable               (readable),
    .writable               (writable),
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

endmodule
