#!/usr/bin/env bash
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
netlist=${NETLIST:-$root/build/rcal/synth.v}
out=${XSIM_DIR:-$root/build/own-checks/reset_xsim}/faults
runner=$root/tests/reset_xsim/run.sh
failures=0

[ -s "$netlist" ] || { echo "XSIM FAULTS FAIL: netlist $netlist is missing or empty"; exit 1; }
mkdir -p "$out"

# a copy of the netlist whose register INSTANCE has its clear tied inactive
tie_clear() {
  awk -v name="$1" '
    index($0, "\\" name " ") { inside = 1 }
    inside && /\.RESET_B\(/ { sub(/\.RESET_B\([^)]*\)/, ".RESET_B(1'"'"'b1)"); edited++ }
    inside && /\);/ { inside = 0 }
    { print }
    END { if (edited != 1) exit 1 }
  ' "$netlist" > "$2"
}

# expect NAME NETLIST MESSAGE: the runner must fail and print MESSAGE
expect() {
  local output status
  output=$(NETLIST=$2 XSIM_DIR=$out/$1 "$runner" 2>&1)
  status=$?
  if [ $status -ne 0 ] && grep -q -- "$3" <<< "$output"; then
    echo "PASS  $1: exit $status, $(grep -m1 -- "$3" <<< "$output")"
  else
    echo "FAIL  $1: exit $status without '$3'"
    failures=$((failures + 1))
  fi
}

for fault in "u_ingress.pt_ready_reg pt_ready" "u_bridge.reg_ack_reg reg_ack" "u_credit.count[0]_reg rec_valid"; do
  set -- $fault
  case_name=no_clear_${1//[^a-z0-9_]/_}
  if tie_clear "$1" "$out/$case_name.v"; then
    expect "$case_name" "$out/$case_name.v" "XSIM ERROR.*$2 is unknown"
  else
    echo "FAIL  $case_name: $1 was not found in $netlist"
    failures=$((failures + 1))
  fi
done

: > "$out/empty.v"
expect empty_netlist "$out/empty.v" "XSIM FAIL: netlist .* is missing or empty"
expect missing_netlist "$out/missing.v" "XSIM FAIL: netlist .* is missing or empty"

if [ $failures -ne 0 ]; then
  echo "XSIM FAULTS FAIL: $failures cases not caught, copies kept in $out"
  exit 1
fi
rm -rf "$out"
echo "XSIM FAULTS PASS"
