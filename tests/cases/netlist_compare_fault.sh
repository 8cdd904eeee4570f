#!/usr/bin/env bash
# A netlist whose lane 2 reflectivity bit 4 is stuck at 0 must fail the netlist comparison.
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
netlist=${COMPARE_NETLIST:-$root/build/rcal/synth.v}
out=${COMPARE_DIR:-$root/build/own-checks/netlist_compare_fault}
mkdir -p "$out"
[ -s "$netlist" ] || { echo "FAULT CASE FAIL: netlist $netlist is missing or empty"; exit 1; }

awk '
  index($0, "\\g_lane_2_.u_output.record[20]_reg ") { inside = 1 }
  inside && /\.D\(/ { sub(/\.D\([^)]*\)/, ".D(1'"'"'b0)"); edited++ }
  inside && /\);/ { inside = 0 }
  { print }
  END { if (edited != 1) exit 1 }
' "$netlist" > "$out/stuck.v" || { echo "FAULT CASE FAIL: g_lane_2_.u_output.record[20]_reg not found in $netlist"; exit 1; }

if COMPARE_NETLIST=$out/stuck.v COMPARE_DIR=$out COMPARE_CYCLES=${COMPARE_CYCLES:-3000} "$root/tests/netlist_compare/run.sh"; then
  echo "FAULT MISSED: the comparison passed with a reflectivity bit stuck at 0"
  exit 1
fi
echo "FAULT FOUND: the comparison failed with a reflectivity bit stuck at 0"
