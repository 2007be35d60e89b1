#!/usr/bin/env bash
# RS decoder unit bench: syndromes, key equation, Chien search and Forney against model/rs.py.
# Usage: tests/unit/rs/run.sh [codewords] [output folder]
# Verilator runs without --timing, clocked from rs_decoder_main.cpp, because with --timing a register on a
# gated clock can take the value that another register loads at the same edge (see tests/unit/icg_model.sv).
set -euo pipefail
cd "$(dirname "$0")/../../.."

count=${1:-5000}
out=${2:-build/rs/unit}
mkdir -p "$out"

rm -rf "$out/obj"
python3 tests/unit/rs/rs_vectors.py --count "$count" --seed 1 --out "$out/vectors"

verilator --cc --exe --build -j 4 --build-jobs 4 -O2 -Wno-fatal -Wno-lint -Wno-style \
  --top-module rs_decoder_tb -Mdir "$out/obj" \
  rtl/cfec_gf_pkg.sv rtl/cfec_clock_gate.sv rtl/rs_syndrome.sv rtl/rs_key_equation.sv rtl/rs_chien.sv \
  rtl/rs_forney.sv tests/unit/icg_model.sv tests/unit/rs/rs_decoder_tb.sv tests/unit/rs/rs_decoder_main.cpp \
  > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; exit 1; }

status=0
for mode in 0 1 2 3 4; do
  for seed in 1 2; do
    log="$out/mode${mode}_seed$seed.log"
    "$out/obj/Vrs_decoder_tb" +vectors="$out/vectors" +mode=$mode +seed=$seed > "$log" 2>&1 || true
    if grep -q "^BENCH PASS$" "$log" && ! grep -q -e "ERROR" -e "%Error" -e "%Fatal" -e "BENCH FAIL" "$log"; then
      echo "rs unit: mode $mode seed $seed passed, $(grep 'codewords checked' "$log" | sed 's/^bench: //')"
    else
      echo "rs unit: mode $mode seed $seed FAILED, see $log"
      status=1
    fi
  done
done
exit $status
