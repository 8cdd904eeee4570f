#!/usr/bin/env bash
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
netlist=${NETLIST:-$root/build/rcal/synth.v}
out=${XSIM_DIR:-$root/build/own-checks/reset_xsim}

fail() {
  echo "XSIM FAIL: $*"
  exit 1
}

command -v iverilog > /dev/null || fail "iverilog is not installed"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
source "$root/tests/kit_models.sh"
[ -s "$netlist" ] || fail "netlist $netlist is missing or empty"
grep -q '^module rcal *(' "$netlist" || fail "$netlist holds no module rcal"

# The flow can rewrite the netlist during the run, so the simulation reads its own copy.
mkdir -p "$out"
kit_models "$out" || fail "the cell models cannot be used"
cp "$netlist" "$out/netlist.v"

# Icarus parses the kit's specify blocks and apologises for each ifnone edge path; they carry no delay.
iverilog -g2012 -DFUNCTIONAL -s rcal_xsim_tb -o "$out/xsim.vvp" \
  "$root/tests/reset_xsim/rcal_xsim_tb.sv" "$out/netlist.v" "${models[@]}" > "$out/compile.log" 2>&1 \
  || { grep -v 'ifnone with an edge-sensitive path' "$out/compile.log" | tail -20; fail "compilation failed"; }

vvp -n "$out/xsim.vvp" > "$out/xsim.log" 2>&1
grep -E '^XSIM ' "$out/xsim.log"
result=$(grep -E '^XSIM (PASS|FAIL)$' "$out/xsim.log" | tail -1)
[ -n "$result" ] || { tail -20 "$out/xsim.log"; fail "the simulation printed no verdict"; }
[ "$result" = "XSIM PASS" ]
