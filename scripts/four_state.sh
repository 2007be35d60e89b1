#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "FAIL four_state: $1"
  exit 1
}

# SETTINGS

# RTL_ROOT holds the rtl/ folder that design.json names, so a scratch copy can stand in.
rtl_root="${RTL_ROOT:-.}"
work="${WORK_DIR:-build/scripts/four_state}"
cases="${CASE_DIR:-tests/cases/traffic}"

for tool in yosys iverilog vvp python3; do
  command -v "$tool" >/dev/null || fail "missing tool: $tool"
done
[ -f "$cases/params.hex" ] || fail "no case in $cases"

mapfile -t design_files < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
mapfile -t include_folders < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["inc"] or []))')
[ "${#design_files[@]}" -gt 0 ] || fail "design.json lists no files"

sources=()
for file in "${design_files[@]}"; do
  [ -f "$rtl_root/$file" ] || fail "missing $rtl_root/$file"
  sources+=("$rtl_root/$file")
done
includes=()
for folder in "${include_folders[@]}"; do
  [ -n "$folder" ] && includes+=("-I" "$rtl_root/$folder")
done
macro_models=("$rtl_root"/rtl/macros/*.v)
[ -f "${macro_models[0]}" ] || fail "no macro models in $rtl_root/rtl/macros"

mkdir -p "$work"
rm -f "$work/cfec_elaborated.v" "$work/four_state.vvp"

# ELABORATION

# Icarus 13 cannot read whole unpacked-array assignments and slices, and gives wrong
# values for some of what it does read ($countones, the Chase merge network), so Yosys
# reads the RTL and writes it out as plain Verilog. Every if and case becomes a mux and
# every register a plain flip-flop, so an unknown select or enable spreads its X.
export TMPDIR=/tmp
yosys -q -l "$work/elaborate.log" -p "
  read_verilog -lib tests/four_state/kit_cells.v ${macro_models[*]}
  read_slang ${includes[*]} ${sources[*]} --top cfec
  hierarchy -top cfec
  proc
  pmuxtree
  dffunmap
  chformal -remove
  opt_clean
  write_verilog -noattr $work/cfec_elaborated.v
" > /dev/null 2>&1 || fail "Yosys cannot read the RTL, see $work/elaborate.log"

# BUILD AND RUN

iverilog -g2012 -o "$work/four_state.vvp" -s four_state_tb \
  "$work/cfec_elaborated.v" "${macro_models[@]}" tests/four_state/kit_cells.v tests/four_state/four_state_tb.sv \
  > "$work/build.log" 2>&1 || fail "Icarus cannot build the bench, see $work/build.log"

timeout 1800 vvp -n "$work/four_state.vvp" "+cases=$cases/" > "$work/run.log" 2>&1 \
  || fail "the simulation stopped with status $?, see $work/run.log"

grep -E "^(error|PASS|FAIL|codeword)|codewords delivered|words per lane" "$work/run.log" | head -30 || true
verdict="$(grep -E "^(PASS|FAIL)" "$work/run.log" | tail -1)"
case "$verdict" in
  PASS*) echo "PASS four_state: ${verdict#PASS: }" ;;
  FAIL*) fail "${verdict#FAIL: }" ;;
  *) fail "the bench gave no verdict, see $work/run.log" ;;
esac
