{
  "top": "cfec",
  "files": [
    "rtl/cfec_sync.sv",
    "rtl/cfec_reset_sync.sv",
    "rtl/cfec_clock_mux.sv",
    "rtl/cfec_clock_gate.sv",
    "rtl/cfec_ram_256x64.sv",
    "rtl/cfec_ram_64x256.sv",
    "rtl/cfec_regfile_64x64.sv",
    "rtl/cfec_gf_pkg.sv",
    "rtl/cfec_config_capture.sv",
    "rtl/cfec_counter_bank.sv",
    "rtl/lane_frontend.sv",
    "rtl/chase_decoder.sv",
    "rtl/elastic_buffer.sv",
    "rtl/cfec_lane.sv",
    "rtl/lane_deskew.sv",
    "rtl/deinterleaver.sv",
    "rtl/rs_gearbox.sv",
    "rtl/rs_syndrome.sv",
    "rtl/rs_key_equation.sv",
    "rtl/rs_chien.sv",
    "rtl/rs_forney.sv",
    "rtl/rs_codeword_buffer.sv",
    "rtl/cfec_core.sv",
    "rtl/ring_node.sv",
    "rtl/cfec_registers.sv",
    "rtl/cfec_ring.sv",
    "rtl/cfec.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "lane0_clk", "period_ns": 2.258, "target_ns": 2.258},
    {"port": "lane1_clk", "period_ns": 2.258, "target_ns": 2.258},
    {"port": "ring_clk", "period_ns": 5.0, "target_ns": 5.0},
    {"port": "scan_clk", "period_ns": null, "target_ns": 10.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "lane0_rst_n", "active": "low", "sync": false},
    {"port": "lane1_rst_n", "active": "low", "sync": false},
    {"port": "ring_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "cfec_tb",
    "files": ["tb/cfec_tb_pkg.sv", "tb/cfec_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "timescale": "1ns/1fs",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=limits",
      "+test=lane0_reset",
      "+test=lane1_reset",
      "+test=core_reset",
      "+test=reset_flush",
      "+test=ring_reset",
      "+test=all_resets +verilator+rand+reset+2 +verilator+seed+7",
      "+test=search_stall",
      "+test=marker_loss",
      "+test=margin",
      "+test=ring"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/cfec_model.py",
  "macros": ["fakeram_256x64", "fakeram7_64x256", "fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "flow/cfec.mk", "sdc": ["flow/cfec_func.sdc", "flow/cfec_shift.sdc"]},
  "goal": {"figure": "bench_out_gbps", "claimed": null},
  "lineage": {"kind": "own", "documents": [
    "FPGA multichannel HDLC transceiver with Hamming coding, section on Hamming code",
    "IEEE 802.3 Clause 91, RS-FEC"
  ]}
}
