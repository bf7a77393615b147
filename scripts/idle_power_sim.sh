#!/usr/bin/env bash
# Gate-level activity for the idle ratio

set -euo pipefail

usage="usage: $0 build NETLIST FOLDER | $0 run FOLDER TEST"
if [ $# -lt 1 ]; then
  echo "$usage" >&2
  exit 2
fi
root=$(cd "$(dirname "$0")/.." && pwd)
kit_lib=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/lib/NLDM
python=${PYTHON_EXE:-python3}
start=$SECONDS

# Build the bench on the netlist, with a window that traces the block between two times
build() {
  local netlist=$1
  local folder=$2
  if [ ! -s "$netlist" ]; then
    echo "power sim: no netlist at $netlist"
    exit 1
  fi
  mkdir -p "$folder"
  folder=$(realpath "$folder")
  rm -rf "$folder/obj"

  # Leave out the cells without signal pins (taps, fill and decap)
  echo "power sim: netlist $netlist"
  grep -v -E '^\s*[A-Za-z_][A-Za-z0-9_]*\s+\S+\s*\(\s*\)\s*;\s*$' "$netlist" > "$folder/netlist.v"

  # Model the cells from the typical corner's Liberty
  "$python" "$root/scripts/liberty_models.py" "$folder/netlist.v" "$folder/cells.v" --skip fakeregfile_128x64 \
    "$kit_lib"/asap7sc7p5t_{SIMPLE,INVBUF,AO,OA}_{LVT,SLVT,RVT}_TT_nldm_*.lib.gz \
    "$kit_lib"/asap7sc7p5t_SEQ_{LVT,SLVT,RVT}_TT_nldm_220123.lib

  # Trace the block from power_from_ns and stop the run at power_to_ns
  # The marker changes at the window's end, so that the trace ends exactly there.
  cat > "$folder/power_window.sv" <<'EOF'
`timescale 1ns/1ps
module power_window;
  real from_ns;
  real to_ns;
  string file;
  bit window_end = 0;
  initial begin
    if ($value$plusargs("power_vcd=%s", file) && $value$plusargs("power_from_ns=%f", from_ns)
        && $value$plusargs("power_to_ns=%f", to_ns)) begin
      #(from_ns);
      $dumpfile(file);
      $dumpvars(0, dut);
      #(to_ns - from_ns);
      window_end = 1;
      #0.001;
      $display("POWER WINDOW %0.3f %0.3f", from_ns, to_ns);
      $finish;
    end
  end
endmodule

bind erb_tb power_window power_window_probe ();
EOF

  # Bench files as the design lists them
  mapfile -t bench_files < <(cd "$root" && "$python" -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["files"]))')
  local sources=("$folder/cells.v" "$root/model/fakeregfile_128x64.sv" "$folder/netlist.v")
  for file in "${bench_files[@]}"; do
    sources+=("$root/$file")
  done
  sources+=("$folder/power_window.sv")

  echo "power sim: building with Verilator at -O1 on 2 jobs"
  (cd "$root" && verilator --binary --timing --timescale 1ns/1ps --trace-vcd --trace-underscore --trace-depth 3 \
     -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-MULTIDRIVEN \
     --top-module erb_tb -Itb -Imodel --Mdir "$folder/obj" -o bench \
     --output-split-cfuncs 1000 --build-jobs 2 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
     "${sources[@]}") > "$folder/build.log" 2>&1 || { tail -20 "$folder/build.log"; exit 1; }
  echo "power sim: built in $((SECONDS - start)) s"
}

# Run one test twice: first to find its window from the figures it prints, then to trace that window
run() {
  local folder
  folder=$(realpath "$1")
  local test=$2
  local bench=$folder/obj/bench
  if [ ! -x "$bench" ]; then
    echo "power sim: no bench at $bench"
    exit 1
  fi

  # Take the run's plusargs and the first clock's period from the design
  local plusargs
  plusargs=$(cd "$root" && "$python" - "$test" <<'EOF'
import json, sys
design = json.load(open("design.json"))
runs = [run for run in design["bench"]["plusargs"] if f"+test={sys.argv[1]}" in run.split()]
if len(runs) != 1:
    sys.exit(f"design.json lists {len(runs)} runs of +test={sys.argv[1]}")
print(runs[0], f"+period_ns={design['clocks'][0]['period_ns']}")
EOF
)
  read -r -a arguments <<< "$plusargs"

  # Run the whole test on the netlist, which must pass
  echo "power sim: $test on the netlist with ${arguments[*]}"
  (cd "$root" && timeout 3600 "$bench" "${arguments[@]}") > "$folder/$test.log" 2>&1 || true
  if [ "$(tail -n 20 "$folder/$test.log" | grep -c '^BENCH PASS')" -ne 1 ] || grep -q "BENCH FAIL\|MISMATCH" "$folder/$test.log"; then
    grep -m5 "MISMATCH\|BENCH FAIL\|Error" "$folder/$test.log" || tail -5 "$folder/$test.log"
    echo "power sim: $test fails on the netlist"
    exit 1
  fi
  local from to
  from=$(awk -v key="${test}_from_ns" '$1 == "FIGURE" && $2 == key { print $3 }' "$folder/$test.log")
  to=$(awk -v key="${test}_to_ns" '$1 == "FIGURE" && $2 == key { print $3 }' "$folder/$test.log")
  if [ -z "$from" ] || [ -z "$to" ]; then
    echo "power sim: $test prints no ${test}_from_ns and ${test}_to_ns"
    exit 1
  fi
  echo "power sim: $test passed in $((SECONDS - start)) s, window $from to $to ns"

  # Run it again up to the window's end, tracing the window
  local trace=$folder/$test.vcd
  rm -f "$trace"
  (cd "$root" && timeout 3600 "$bench" "${arguments[@]}" "+power_vcd=$trace" "+power_from_ns=$from" "+power_to_ns=$to") \
    > "$folder/${test}_trace.log" 2>&1 || true
  if ! grep -q "^POWER WINDOW" "$folder/${test}_trace.log" || [ ! -s "$trace" ]; then
    tail -5 "$folder/${test}_trace.log"
    echo "power sim: the traced run of $test did not reach its window's end"
    exit 1
  fi

  # Mark the start of the values for the timer's reader, which reads them only after a dumpvars
  sed -i '0,/^#[0-9]*$/s//&\n$dumpvars/' "$trace"
  echo "$test $from $to" > "$folder/$test.window"
  echo "power sim: $test traced from $from to $to ns in $((SECONDS - start)) s, $(du -h "$trace" | cut -f1)"
}

case $1 in
  build) [ $# -eq 3 ] || { echo "$usage" >&2; exit 2; }; build "$2" "$3" ;;
  run) [ $# -eq 3 ] || { echo "$usage" >&2; exit 2; }; run "$2" "$3" ;;
  *) echo "$usage" >&2; exit 2 ;;
esac
