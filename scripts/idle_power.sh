#!/usr/bin/env bash
# Horsforth-ERB idle ratio

set -euo pipefail

if [ $# -ne 7 ]; then
  echo "usage: $0 NETLIST SPEF IDLE_VCD WORKLOAD_VCD LIMIT_PCT MIN_ANNOTATED_PCT FOLDER" >&2
  exit 2
fi
netlist=$1
parasitics=$2
idle_activity=$3
workload_activity=$4
limit=$5
min_annotated=$6
folder=$7
root=$(cd "$(dirname "$0")/.." && pwd)
openroad_command=${OPENROAD:-openroad -no_init -no_splash -exit -threads 2}
mkdir -p "$folder"
start=$SECONDS

# Stop on a missing input before any timer session
for file in "$netlist" "$parasitics" "$idle_activity" "$workload_activity"; do
  if [ ! -s "$file" ]; then
    echo "IDLE RATIO FAIL: missing input $file"
    exit 1
  fi
done

# Measure each run's standard-cell power in its own timer session, at the sign-off corner (SS) and at TT
# for comparison; each session must give one figure
declare -A power_of
declare -A block_trace
for run in idle workload; do
  activity=$idle_activity
  [ "$run" = workload ] && activity=$workload_activity
  block_trace[$run]=$folder/${run}_block.vcd
  if ! python3 "$root/scripts/vcd_scope.py" "$activity" "${block_trace[$run]}" erb_tb/dut; then
    echo "IDLE RATIO FAIL: no block scope in the $run trace $activity"
    exit 1
  fi
done
for corner in SS TT; do
  for run in idle workload; do
    activity=$idle_activity
    [ "$run" = workload ] && activity=$workload_activity
    echo "idle ratio: $run power at $corner from $activity"
    if [ -s "${activity%.vcd}.window" ]; then
      read -r _ from to < "${activity%.vcd}.window"
      echo "idle ratio: $run traced from $from to $to ns, $(awk -v from="$from" -v to="$to" 'BEGIN { printf "%.0f", to - from }') ns"
    fi
    log=$folder/power_${run}_$corner.log
    ERB_POWER_NETLIST=$(realpath "$netlist") ERB_POWER_SPEF=$(realpath "$parasitics") \
      ERB_POWER_ACTIVITY=$(realpath "${block_trace[$run]}") ERB_POWER_RUN=$run ERB_POWER_MIN_ANNOTATED=$min_annotated \
      ERB_POWER_CORNER=$corner $openroad_command "$root/scripts/idle_power.tcl" > "$log" 2>&1 || true
    grep -E "^$run: activity from the trace" "$log" || true
    power=$(awk -v run="$run" -v corner="$corner" '$1 == "POWER" && $2 == run && $3 == corner { print $5 }' "$log")
    if [ -z "$power" ]; then
      reason=$(grep -m1 -E "^(Error|\[ERROR)" "$log" | sed -E 's/^Error: [^,]*, [0-9]+ //' || true)
      echo "IDLE RATIO FAIL: no power for the $run run at $corner: ${reason:-the timer session ended early}, see $log"
      exit 1
    fi
    power_of[$run,$corner]=$power
  done
  if ! awk -v power="${power_of[workload,$corner]}" 'BEGIN { exit !(power > 0) }'; then
    echo "IDLE RATIO FAIL: the workload run draws no standard-cell power at $corner (${power_of[workload,$corner]} mW)"
    exit 1
  fi
done
grep -h "^POWER" "$folder"/power_{idle,workload}_{SS,TT}.log | tee "$folder/powers.txt"

# Report the typical figure, then check the SS figure against the limit
for corner in TT SS; do
  ratio=$(awk -v idle="${power_of[idle,$corner]}" -v workload="${power_of[workload,$corner]}" 'BEGIN { printf "%.2f", 100 * idle / workload }')
  echo "idle ratio: $corner: idle ${power_of[idle,$corner]} mW, workload ${power_of[workload,$corner]} mW (standard cells), $ratio%"
done
echo "idle ratio: measured in $((SECONDS - start)) s"
if awk -v ratio="$ratio" -v limit="$limit" 'BEGIN { exit !(ratio <= limit) }'; then
  echo "IDLE RATIO PASS: $ratio% of the workload's standard-cell power at SS, within the limit of $limit%"
else
  echo "IDLE RATIO FAIL: $ratio% of the workload's standard-cell power at SS, above the limit of $limit%"
  exit 1
fi
