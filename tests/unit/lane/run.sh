#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../../.."

out=${1:-build/lane/unit}
export PYTHONDONTWRITEBYTECODE=1
mkdir -p "$out"
status=0

# ELASTIC BUFFER
verilator --binary --timing --assert --timescale 1ns/1ps -j 4 --Mdir "$out/buffer" --top-module elastic_buffer_tb \
  -Wno-fatal -Wno-lint -Wno-style \
  rtl/cfec_sync.sv rtl/cfec_regfile_64x64.sv rtl/macros/fakeregfile_64x64.v rtl/elastic_buffer.sv \
  tests/unit/lane/elastic_buffer_tb.sv > "$out/buffer_build.log" 2>&1

for test in stream fill slowread flush resets mixed; do
  for seed in 1 2 3; do
    log="$out/buffer_${test}_$seed.log"
    "$out/buffer/Velastic_buffer_tb" +test=$test +seed=$seed > "$log" 2>&1 || true
    if grep -q "^BUFFER UNIT PASS" "$log" && ! grep -q -e "FAIL" -e "%Error" "$log"; then
      echo "buffer unit: $test seed $seed passed"
    else
      echo "buffer unit: $test seed $seed FAILED, see $log"
      status=1
    fi
  done
done

# CHASE DECODER
for lrp in 2 3 4; do
  python3 tests/unit/lane/chase_vectors.py $lrp "$out/vectors$lrp" --seed $lrp > "$out/vectors$lrp.log"
  count=$(tail -1 "$out/vectors$lrp.log")
  verilator --binary --timing --assert --timescale 1ns/1ps -j 4 --Mdir "$out/chase$lrp" --top-module chase_tb \
    -GNUM_LRP=$lrp -Wno-fatal -Wno-lint -Wno-style \
    rtl/cfec_clock_gate.sv tests/unit/icg_model.sv rtl/lane_frontend.sv rtl/chase_decoder.sv \
    tests/unit/lane/chase_tb.sv > "$out/chase${lrp}_build.log" 2>&1
  for run in "+gap=0" "+gap=30 +reset=3"; do
    log="$out/chase${lrp}_${run//[ +=]/_}.log"
    "$out/chase$lrp/Vchase_tb" +vectors="$out/vectors$lrp" +count=$count $run > "$log" 2>&1 || true
    if grep -q "^CHASE UNIT PASS" "$log" && ! grep -q -e "FAIL" -e "%Error" "$log"; then
      echo "chase unit: NUM_LRP $lrp $run passed"
    else
      echo "chase unit: NUM_LRP $lrp $run FAILED, see $log"
      status=1
    fi
  done
done

exit $status
