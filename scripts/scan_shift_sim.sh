#!/usr/bin/env bash
# Scan shift simulation of a netlist, in two steps around the simulator run:
#   scan_shift_sim.sh prepare NETLIST SCAN_CHAINS WORK_DIR MODEL_FILE...
#   scan_shift_sim.sh judge WORK_DIR SIMULATOR_EXIT_STATUS
# and the bad input of the check, a copy with one chain hop cut:
#   scan_shift_sim.sh break NETLIST SCAN_CHAINS > COPY
# and of the timed check, copies of the SDF with a fast scan enable tree or
# late group clocks:
#   scan_shift_sim.sh early-enable SDF ENABLE_PINS > COPY
#   scan_shift_sim.sh late-group-clocks SDF > COPY
set -euo pipefail

step=$1
shift

if [ "$step" = prepare ]; then
  netlist=$1
  description=$2
  work_dir=$3
  shift 3
  repo_dir=$(cd "$(dirname "$0")/.." && pwd)
  for file in "$netlist" "$description" "$@"; do
    if [ ! -s "$file" ]; then
      echo "scan-sim: missing $file"
      exit 1
    fi
  done
  mkdir -p "$work_dir"
  rm -f "$work_dir/passed" "$work_dir/sim.log" "$work_dir/shift.vcd"

  # one length plusarg per chain of the description
  awk '$1 == "chain" && $(NF - 1) == "length" { print "+chain_length_" $2 "=" $NF }' "$description" \
    > "$work_dir/plusargs"
  count=$(wc -l < "$work_dir/plusargs")
  if [ "$count" -ne 8 ]; then
    echo "scan-sim: $description describes $count chains, not 8"
    exit 1
  fi
  echo "+seed=1" >> "$work_dir/plusargs"
  echo "+shift_vcd=$work_dir/shift.vcd" >> "$work_dir/plusargs"

  printf '%s\n' "$@" "$netlist" "$repo_dir/tests/scan/scan_shift_tb.sv" > "$work_dir/files.f"
  exit 0
fi

if [ "$step" = judge ]; then
  work_dir=$1
  status=$2
  log="$work_dir/sim.log"

  # A timeout or a crash fails like a mismatch
  if [ -f "$log" ]; then
    grep -E "^chain [0-9]|SCAN|Error|ERROR|error" "$log" | head -40 || true
  fi
  if [ "$status" -ne 0 ] || [ ! -f "$log" ] || ! grep -q "^SCAN PASS" "$log"; then
    echo "scan-sim: failed (exit $status), see $log"
    echo "0 passed, 1 failed"
    exit 1
  fi
  if [ ! -s "$work_dir/shift.vcd" ] || ! grep -q "^shift power window" "$log"; then
    echo "scan-sim: no shift power window dumped, see $log"
    echo "0 passed, 1 failed"
    exit 1
  fi
  echo "1 passed, 0 failed"
  touch "$work_dir/passed"
  exit 0
fi

# The hundredth flop of chain 3 takes a constant on its scan input, so
# chain 3 loses every bit that passes it.
if [ "$step" = break ]; then
  netlist=$1
  description=$2
  flop=$(awk '$1 == "chain" { chain = $2; position = 0; next } chain == 3 && ++position == 100 { print; exit }' "$description")
  if [ -z "$flop" ]; then
    echo "scan-sim: chain 3 of $description is too short to cut" >&2
    exit 1
  fi
  FLOP=$flop perl -0pe 's/(\\\Q$ENV{FLOP}\E\s+\([^;]*?\.SCD\()[^)]*\)/${1}1\x27b0)/ or die "no SCD pin on $ENV{FLOP}\n"' "$netlist"
  echo "scan-sim: scan input of $flop tied low" >&2
  exit 0
fi

# Every cell and wire delay between the scan_en sampler's clock pin and the
# SCE pins, as listed by the SDF script, is set to 1 ps. The new scan enable
# then reaches the scan flops ahead of their own group clock on the edge that
# changes it.
if [ "$step" = early-enable ]; then
  sdf=$1
  pins=$2
  awk '
    function pin_name(token) {
      gsub(/[()]/, "", token)
      sub(/^(posedge|negedge) /, "", token)
      gsub(/\\/, "", token)
      return token
    }
    function wire_pin(token,    name, divider) {
      name = pin_name(token)
      divider = match(name, /\.[^.]*$/)
      return substr(name, 1, divider - 1) "/" substr(name, divider + 1)
    }
    function near_zero(line) {
      gsub(/\(-?[0-9][0-9.]*(:-?[0-9.]*)*\)/, "(0.001::0.001)", line)
      return line
    }
    FNR == NR { tree[$1] = 1; next }
    /^ *\(INSTANCE/ { instance = $2; sub(/\)$/, "", instance); gsub(/\\/, "", instance) }
    /\(IOPATH / {
      line = $0
      sub(/.*\(IOPATH /, "", line)
      split(line, field, " ")
      if (field[1] ~ /^\((posedge|negedge)$/) { from = field[2]; to = field[3] } else { from = field[1]; to = field[2] }
      if ((instance "/" pin_name(from)) in tree && (instance "/" pin_name(to)) in tree) { $0 = near_zero($0); cells++ }
    }
    /\(INTERCONNECT / {
      if (wire_pin($2) in tree && wire_pin($3) in tree) { $0 = near_zero($0); wires++ }
    }
    { print }
    END {
      printf "scan-sim-timed: %d cell and %d wire delays of the scan enable tree set to 1 ps\n", cells, wires > "/dev/stderr"
      if (cells == 0 || wires == 0) exit 1
    }
  ' "$pins" "$sdf"
  exit 0
fi

# The four tck phase gates pass their pulses 1 ns later. On the edge that
# changes the scan enable, its hold margin at the SCE pins (about 0.4 ns at
# the fast corner) turns into a loss of about 0.6 ns.
if [ "$step" = late-group-clocks ]; then
  sdf=$1
  awk '
    function later(line,    head, value) {
      head = ""
      while (match(line, /[0-9]+\.[0-9]+/)) {
        value = substr(line, RSTART, RLENGTH) + 1.0
        head = head substr(line, 1, RSTART - 1) sprintf("%.4f", value)
        line = substr(line, RSTART + RLENGTH)
      }
      return head line
    }
    /^ *\(INSTANCE/ { gate = ($2 ~ /u_clock_ctrl\\\.u_tck_gate_[0-3]\\\.u_cell\)$/) }
    gate && /\(IOPATH CLK GCLK / { $0 = later($0); gates++ }
    { print }
    END {
      printf "scan-sim-timed: %d tck phase gates 1 ns later\n", gates > "/dev/stderr"
      if (gates != 4) exit 1
    }
  ' "$sdf"
  exit 0
fi

echo "scan-sim: unknown step $step"
exit 1
