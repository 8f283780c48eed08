#!/usr/bin/env bash
# Scan shift simulation of a stitched netlist, with the chain lengths of its scan description
# usage: scan_shift_sim.sh NETLIST SCAN_CHAINS WORK_DIR MODEL_FILE...
# The simulator command, up to the top module option, comes from SCAN_SIM.
set -euo pipefail

netlist=$1
description=$2
work_dir=$3
shift 3
repo_dir=$(cd "$(dirname "$0")/.." && pwd)

if [ -z "${SCAN_SIM:-}" ]; then
  echo "scan-sim: SCAN_SIM names no simulator"
  exit 1
fi
for file in "$netlist" "$description" "$@"; do
  if [ ! -s "$file" ]; then
    echo "scan-sim: missing $file"
    exit 1
  fi
done

mkdir -p "$work_dir"
rm -f "$work_dir/passed"

# chain lengths
plusargs=()
count=0
while read -r chain length; do
  plusargs+=("+chain_length_$chain=$length")
  count=$((count + 1))
done < <(awk '$1 == "chain" && $(NF - 1) == "length" { print $2, $NF }' "$description")
if [ "$count" -ne 8 ]; then
  echo "scan-sim: $description describes $count chains, not 8"
  exit 1
fi

printf '%s\n' "$@" "$netlist" "$repo_dir/tests/scan/scan_shift_tb.sv" > "$work_dir/files.f"

# A timeout or a crash fails like a mismatch
status=0
timeout 1200 $SCAN_SIM scan_shift_tb -f "$work_dir/files.f" "${plusargs[@]}" +seed=1 \
  > "$work_dir/sim.log" 2>&1 < /dev/null || status=$?
grep -E "^chain [0-9]|SCAN|Error|error" "$work_dir/sim.log" | head -40
if [ "$status" -ne 0 ] || ! grep -q "^SCAN PASS" "$work_dir/sim.log"; then
  echo "scan-sim: failed (exit $status), see $work_dir/sim.log"
  echo "0 passed, 1 failed"
  exit 1
fi
echo "1 passed, 0 failed"
touch "$work_dir/passed"
