#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "FAIL scan_shift: $1"
  exit 1
}

# SETTINGS

netlist="${NETLIST:-build/cfec/final.v}"
chains="${CHAINS:-build/cfec/reports/scan_chains.txt}"
work="${WORK_DIR:-build/pnr/scan_shift}"
flow_home="${FLOW_HOME:-/opt/orfs/flow}"
threads="${THREADS:-8}"
nldm="$flow_home/platforms/asap7/lib/NLDM"

for tool in yosys verilator; do
  command -v "$tool" >/dev/null || fail "missing tool: $tool"
done
for path in "$netlist" "$chains" scripts/scan_shift_tb.sv; do
  [ -r "$path" ] || fail "cannot read $path"
done
mkdir -p "$work"
rm -rf "$work/obj" "$work/cells.v" "$work/chains.svh"

# CHAINS

# Lengths come from the stitching's own record, so a flop that the netlist
# drops or skips changes the delay at scan_out and fails the run.
lengths=$(awk '$1 ~ /^[0-9]+$/ { print $1, $3 }' "$chains" | sort -n | awk '{ print $2 }' | paste -sd, -)
count=$(echo "$lengths" | tr , '\n' | grep -c .)
[ "$count" -eq 16 ] || fail "$chains lists $count chains, not 16"
echo "localparam int LENGTH [16] = '{$lengths};" > "$work/chains.svh"

flops=$(grep -cE '^\s*SDFH\S+ ' "$netlist" || true)
stitched=$(echo "$lengths" | tr , '\n' | paste -sd+ - | bc)
[ "$flops" -eq "$stitched" ] || fail "the netlist has $flops scan flops and the chains hold $stitched"

# CELL MODELS

# Logic comes from the Liberty functions at SS. The clock gate's statetable has
# no function that Yosys reads, so its latch is written out here.
flavours=$(grep -oE '_ASAP7_75t_(L|R|SL)\b' "$netlist" | sort -u | sed 's/.*_//')
libraries=()
for flavour in $flavours; do
  vt=${flavour}VT
  libraries+=("$nldm/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz" "$nldm/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz"
    "$nldm/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz" "$nldm/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz"
    "$nldm/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib")
done
used=$(grep -oE '^\s*[A-Za-z0-9_]+_ASAP7_75t_(L|R|SL) ' "$netlist" | tr -d ' ' | sort -u | grep -v '^ICG' | paste -sd' ' -)
export TMPDIR=/tmp
yosys -q -l "$work/cells.log" -p "
  $(for library in "${libraries[@]}"; do echo "read_liberty -ignore_miss_func $library;"; done)
  select -none
  $(for cell in $used; do echo "select -add $cell;"; done)
  write_verilog -noattr -selected $work/cells.v
" > /dev/null 2>&1 || fail "Yosys cannot build the cell models, see $work/cells.log"

for gate in $(grep -oE '^\s*ICG[A-Za-z0-9_]+ ' "$netlist" | tr -d ' ' | sort -u); do
  cat >> "$work/cells.v" <<MODEL
module $gate (input CLK, input ENA, input SE, output GCLK);
  reg open_gate;
  always @(CLK or ENA or SE)
    if (!CLK)
      open_gate = ENA | SE;
  assign GCLK = CLK & open_gate;
endmodule
MODEL
done

# BUILD AND RUN

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --build-jobs "$threads" \
  --top-module scan_shift_tb -I"$work" -Mdir "$work/obj" \
  "$work/cells.v" rtl/macros/*.v "$netlist" scripts/scan_shift_tb.sv > "$work/build.log" 2>&1 \
  || fail "Verilator cannot build the bench, see $work/build.log"
"$work/obj/Vscan_shift_tb" > "$work/run.log" 2>&1 || true
cat "$work/run.log"
grep -q '^SHIFT PASS$' "$work/run.log" || fail "a chain does not shift, see $work/run.log"
echo "PASS scan_shift: 16 chains, $stitched flops, each pattern arrives at scan_out"
