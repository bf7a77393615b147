#!/usr/bin/env bash
# Testbench runs at a chosen capture depth

set -euo pipefail

usage="usage: $0 [--cap-depth N] TEST..."
depth=""
while [ $# -gt 0 ]; do
  case $1 in
    --cap-depth) depth=${2:?$usage}; shift 2 ;;
    -h|--help) echo "$usage"; exit 0 ;;
    -*) echo "$usage" >&2; exit 2 ;;
    *) break ;;
  esac
done
[ $# -gt 0 ] || { echo "$usage" >&2; exit 2; }

root=$(cd "$(dirname "$0")/.." && pwd)
folder=$root/build/verification/bench${depth:+_c$depth}
mkdir -p "$folder"
cd "$root"
start=$SECONDS

# Model the kit's clock gate cells that the RTL uses
: > "$folder/cells.sv"
for cell in $(grep -oh "ICGx[0-9p]*_ASAP7_75t_[A-Z]*" rtl/*.sv | sort -u); do
  cat >> "$folder/cells.sv" <<CELL
module $cell(input wire CLK, input wire ENA, input wire SE, output wire GCLK);
  logic state;
  always_latch if (!CLK & !ENA & !SE) state = 1'b0; else if (!CLK) state = 1'b1;
  assign GCLK = CLK & state;
endmodule
CELL
done

# Take the design's and the bench's files, and the core clock's period, from design.json
read -r -a sources <<< "$(python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(d["files"] + d["bench"]["files"]))')"
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

# Build
echo "bench: building with Verilator${depth:+ at CAP_DEPTH $depth} in $folder"
rm -rf "$folder/obj"
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL --x-initial unique --x-assign unique ${depth:+-DERB_TB_CAP_DEPTH=$depth} \
  --top-module erb_tb -Itb -Imodel -Irtl --Mdir "$folder/obj" -j 4 -o bench \
  model/fakeregfile_128x64.sv "$folder/cells.sv" "${sources[@]}" > "$folder/build.log" 2>&1 || {
  grep -m 20 "%Error" "$folder/build.log"; exit 1; }
echo "bench: built in $((SECONDS - start)) s"

# Run each test; a mismatch or a missing pass line fails it
failed=0
for test in "$@"; do
  log=$folder/run.$test.log
  run_start=$SECONDS
  "$folder/obj/bench" +test="$test" +period_ns="$period" > "$log" 2>&1 || true
  grep -E "^MISMATCH" "$log" | head -20 || true
  if grep -q "^MISMATCH\|^BENCH FAIL" "$log" || ! grep -q "^BENCH PASS" "$log"; then
    echo "bench: $test FAIL${depth:+ at CAP_DEPTH $depth} in $((SECONDS - run_start)) s, log $log"
    failed=1
  else
    echo "bench: $test PASS${depth:+ at CAP_DEPTH $depth} in $((SECONDS - run_start)) s"
  fi
done
exit $failed
