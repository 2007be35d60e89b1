#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../../.."

out=${1:-build/ring/unit}
mkdir -p "$out"

verilator --binary --timing -j 4 --Mdir "$out" --top-module ring_tb -Wno-fatal -Wno-lint -Wno-style \
  rtl/cfec_sync.sv rtl/cfec_reset_sync.sv rtl/cfec_clock_gate.sv \
  rtl/cfec_config_capture.sv rtl/cfec_counter_bank.sv \
  rtl/ring_node.sv rtl/cfec_registers.sv rtl/cfec_ring.sv \
  tests/unit/icg_model.sv tests/unit/ring/ring_tb.sv > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; exit 1; }

for seed in 1 2 3 4; do
  "$out/Vring_tb" +seed=$seed > "$out/seed$seed.log" 2>&1 || true
  grep "ring_unit:" "$out/seed$seed.log" || echo "ring_unit: seed $seed did not finish"
  grep -q "^RING UNIT PASS" "$out/seed$seed.log"
done
