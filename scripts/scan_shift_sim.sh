#!/usr/bin/env bash
# Horsforth-ERB scan shift simulation

set -euo pipefail

if [ $# -ne 3 ]; then
  echo "usage: $0 DATABASE CHAIN_REPORT FOLDER" >&2
  exit 2
fi
database=$(realpath "$1")
report=$(realpath "$2")
folder=$3
root=$(cd "$(dirname "$0")/.." && pwd)
kit_lib=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/lib/NLDM
mkdir -p "$folder"
folder=$(realpath "$folder")
start=$SECONDS

# Write the stitched netlist, without taps and fill
echo "scan shift: writing the netlist of $database"
cat > "$folder/write_netlist.tcl" <<EOF
read_db $database
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $folder/netlist.v
EOF
openroad -no_init -no_splash -exit "$folder/write_netlist.tcl" > "$folder/write_netlist.log" 2>&1 \
  || { tail -5 "$folder/write_netlist.log"; exit 1; }

# Model the cells from the slow corner's Liberty, which holds every cell the netlist uses
echo "scan shift: modelling the cells from the kit's Liberty"
python3 "$root/scripts/liberty_models.py" "$folder/netlist.v" "$folder/cells.v" --skip fakeregfile_128x64 \
  "$kit_lib"/asap7sc7p5t_{SIMPLE,INVBUF,AO,OA}_{LVT,SLVT,RVT}_SS_nldm_*.lib.gz \
  "$kit_lib"/asap7sc7p5t_SEQ_{LVT,SLVT,RVT}_SS_nldm_220123.lib

# Take each chain's length from the chain report, in chain order
awk '$1 ~ /^[0-9]+$/ && $3 ~ /^[0-9]+$/ { printf "%x\n", $3 }' "$report" > "$folder/lengths.hex"
echo "scan shift: $(wc -l < "$folder/lengths.hex") chain lengths from $report"

# Build and run
sources=("$root/tb/scan/scan_shift_tb.sv" "$folder/netlist.v" "$folder/cells.v" "$root/model/fakeregfile_128x64.sv")
echo "scan shift: building with Icarus"
iverilog -g2012 -o "$folder/scan_shift.vvp" -s scan_shift_tb "${sources[@]}" > "$folder/build.log" 2>&1 \
  || { tail -20 "$folder/build.log"; exit 1; }
echo "scan shift: built in $((SECONDS - start)) s, simulating"
timeout 1800 vvp -n "$folder/scan_shift.vvp" "+lengths=$folder/lengths.hex" 2>&1 | tee "$folder/simulation.log"

# Fail unless the bench gave its pass verdict
echo "scan shift: finished in $((SECONDS - start)) s"
grep -q "^SCAN SHIFT PASS" "$folder/simulation.log"
