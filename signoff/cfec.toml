include = "signoff/cfec.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/cfec/synth.v"
odb = "build/cfec/final.odb"
gds = "build/cfec/final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.v"]

# Ports that the specification gives no budget: the clocks and asynchronous
# resets in functional mode, and every port in shift mode, where the tester
# drives and strobes on scan_clk with 2.0 ns in and out.
[[timing.port]]
name = "*_clk"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "*_rst_n"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"

# The scan ports in functional mode, where they are idle: the output
# stream's budget, on core_clk.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[mode]]
name = "func"
sdc = ["flow/cfec_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/cfec_shift.sdc"]

# CROSSINGS

[[crossing]]
scheme = "reset"
from = ["lane0_rst_n", "lane1_rst_n", "core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous reset ports, each into its own domain's two-stage reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_lane0.u_buffer.write_gray", "u_lane0.u_buffer.write_binary[6]", "u_lane0.u_buffer.read_gray", "u_lane0.u_buffer.read_binary[6]",
        "u_lane1.u_buffer.write_gray", "u_lane1.u_buffer.write_binary[6]", "u_lane1.u_buffer.read_gray", "u_lane1.u_buffer.read_binary[6]"]
modes = ["func"]
reason = "elastic buffer Gray pointers, one step a clock; synthesis shares each pointer's top bit with its binary count, which is the same bit"

[[crossing]]
scheme = "synchroniser"
from = ["u_lane0_reset_sync.u_sync.q", "u_lane1_reset_sync.u_sync.q", "u_lane0.u_buffer.u_write_reset_sync.q", "u_lane1.u_buffer.u_write_reset_sync.q"]
modes = ["func"]
reason = "the read side of an elastic buffer sees the lane reset through a synchronizer, and the write side sees that back through one of its own before it clears the write pointer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_registers.lane0_config_request", "u_ring.u_registers.lane1_config_request", "u_ring.u_registers.core_config_request",
        "u_lane0.u_config.ack", "u_lane1.u_config.ack", "u_core.u_config.ack"]
modes = ["func"]
reason = "four-phase configuration request and acknowledge"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_registers.lane0_snapshot_request", "u_lane0.u_counters.snapshot_ack", "u_lane1.u_counters.snapshot_ack", "u_core.u_counters.snapshot_ack"]
modes = ["func"]
reason = "four-phase counter snapshot request and acknowledge; the three destinations share one request register"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_registers.lane0_config_bus", "u_ring.u_registers.lane1_config_bus", "u_ring.u_registers.core_config_bus"]
modes = ["func"]
reason = "the holding register stays still while the request is high, and the destination captures it on its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_lane0.u_counters.bank", "u_lane0.u_counters.bank_in_reset", "u_lane1.u_counters.bank", "u_lane1.u_counters.bank_in_reset",
        "u_core.u_counters.bank", "u_core.u_counters.bank_in_reset"]
modes = ["func"]
reason = "a bank changes only on a snapshot request and is read by the ring after the synchronized acknowledge"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL ties scan_out low"
