#!/usr/bin/env bash
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
database=${SCAN_DB:-$root/build/rcal/place.odb}
report=${SCAN_REPORT-$root/build/rcal/reports/scan_chains.txt}
out=${SCAN_DIR:-$root/build/own-checks/scan_shift}

fail() {
  echo "SCAN FAIL: $*"
  exit 1
}

command -v iverilog > /dev/null || fail "iverilog is not installed"
command -v openroad > /dev/null || fail "openroad is not installed"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
source "$root/tests/kit_models.sh"
[ -s "$database" ] || fail "database $database is missing or empty"

# The flow can rewrite its database and report during the run, so both are copied first.
mkdir -p "$out"
kit_models "$out" || fail "the cell models cannot be used"
cp "$database" "$out/place.odb"
if [ -n "$report" ]; then
  [ -s "$report" ] || fail "chain report $report is missing or empty"
  cp "$report" "$out/scan_chains.txt"
fi

# netlist and chain lengths from the database
SCAN_DB=$out/place.odb SCAN_NETLIST=$out/netlist.v SCAN_LENGTHS=$out/lengths.txt \
  openroad -no_splash -exit "$root/tests/scan_shift/chains.tcl" > "$out/chains.log" 2>&1
grep -E '^(chains|SCAN FAIL)' "$out/chains.log"
grep -q '^SCAN FAIL' "$out/chains.log" && exit 1
[ -s "$out/netlist.v" ] && [ -s "$out/lengths.txt" ] || { tail -20 "$out/chains.log"; fail "no netlist or chain lengths written"; }

# the flow's report must describe the same chains
if [ -n "$report" ]; then
  awk '$1 == "chain" { print $2, $4 }' "$out/scan_chains.txt" > "$out/reported.txt"
  awk '{ print $1, $2 }' "$out/lengths.txt" > "$out/traced.txt"
  [ -s "$out/reported.txt" ] || fail "no chain lines in $report"
  cmp -s "$out/reported.txt" "$out/traced.txt" \
    || { diff "$out/reported.txt" "$out/traced.txt"; fail "$report does not match the chains of $database"; }
fi

plusargs=()
while read -r chain length first last; do
  plusargs+=("+length$chain=$length")
done < "$out/lengths.txt"

# Icarus parses the kit's specify blocks and apologises for each ifnone edge path; they carry no delay.
iverilog -g2012 -DFUNCTIONAL -s rcal_scan_tb -o "$out/scan.vvp" \
  "$root/tests/scan_shift/rcal_scan_tb.sv" "$out/netlist.v" "${models[@]}" > "$out/compile.log" 2>&1 \
  || { grep -v 'ifnone with an edge-sensitive path' "$out/compile.log" | tail -20; fail "compilation failed"; }

vvp -n "$out/scan.vvp" "${plusargs[@]}" > "$out/scan.log" 2>&1
grep -E '^SCAN ' "$out/scan.log"
result=$(grep -E '^SCAN (PASS|FAIL)' "$out/scan.log" | tail -1)
[ -n "$result" ] || { tail -20 "$out/scan.log"; fail "the simulation printed no verdict"; }
[ "$result" = "SCAN PASS" ]
