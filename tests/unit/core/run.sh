#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../../.."

out=build/core/unit
mkdir -p "$out"

flags="--binary --timing --assert -j 4 -Wno-fatal -Wno-LATCH --x-assign unique --x-initial unique"
ram64="rtl/cfec_clock_gate.sv rtl/cfec_ram_256x64.sv rtl/macros/fakeram_256x64.v tests/unit/icg_model.sv"
ram256="rtl/cfec_clock_gate.sv rtl/cfec_ram_64x256.sv rtl/macros/fakeram7_64x256.v tests/unit/icg_model.sv"
front="rtl/lane_deskew.sv rtl/deinterleaver.sv rtl/rs_gearbox.sv $ram64"

verilator $flags --top-module deinterleaver_tb -Mdir $out/deinterleaver -o sim \
  tests/unit/core/deinterleaver_tb.sv rtl/deinterleaver.sv $ram64 > $out/deinterleaver.build.log 2>&1
verilator $flags --top-module rs_gearbox_tb -Mdir $out/rs_gearbox -o sim \
  tests/unit/core/rs_gearbox_tb.sv rtl/rs_gearbox.sv > $out/rs_gearbox.build.log 2>&1
verilator $flags --top-module lane_deskew_tb -Mdir $out/lane_deskew -o sim \
  tests/unit/core/lane_deskew_tb.sv rtl/lane_deskew.sv > $out/lane_deskew.build.log 2>&1
verilator $flags --top-module rs_codeword_buffer_tb -Mdir $out/rs_codeword_buffer -o sim \
  tests/unit/core/rs_codeword_buffer_tb.sv rtl/rs_codeword_buffer.sv $ram256 > $out/rs_codeword_buffer.build.log 2>&1
verilator $flags --top-module core_chain_tb -Mdir $out/core_chain -o sim \
  tests/unit/core/core_chain_tb.sv $front > $out/core_chain.build.log 2>&1
iverilog -g2012 -s core_chain_tb -o $out/core_chain.vvp tests/unit/core/core_chain_tb.sv $front > $out/core_chain.iverilog.log 2>&1
iverilog -g2012 -s rs_codeword_buffer_tb -o $out/rs_codeword_buffer.vvp \
  tests/unit/core/rs_codeword_buffer_tb.sv rtl/rs_codeword_buffer.sv $ram256 > $out/rs_codeword_buffer.iverilog.log 2>&1

status=0
for bench in deinterleaver rs_gearbox lane_deskew rs_codeword_buffer core_chain; do
  $out/$bench/sim +verilator+rand+reset+2 > $out/$bench.log 2>&1 || true
  grep -q "^BENCH PASS" $out/$bench.log || status=1
  echo "$bench: $(grep -E '^BENCH (PASS|FAIL)' $out/$bench.log || echo 'no verdict')"
done
for bench in rs_codeword_buffer core_chain; do
  vvp -n $out/$bench.vvp > $out/$bench.icarus.log 2>&1 || true
  grep -q "^BENCH PASS" $out/$bench.icarus.log || status=1
  echo "$bench in Icarus: $(grep -E '^BENCH (PASS|FAIL)' $out/$bench.icarus.log || echo 'no verdict')"
done
exit $status
