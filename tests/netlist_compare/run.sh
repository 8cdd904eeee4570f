#!/usr/bin/env bash
set -uo pipefail

# The RTL in Verilator and a netlist in Icarus, on the same bursts, gaps, bank conflicts, late credits
# and temperature loads; their traces of every port at every cycle must be equal.
root=$(cd "$(dirname "$0")/../.." && pwd)
netlist=${COMPARE_NETLIST:-$root/build/rcal/synth.v}
out=${COMPARE_DIR:-$root/build/own-checks/netlist_compare}
cycles=${COMPARE_CYCLES:-3000}

fail() {
  echo "COMPARE FAIL: $*"
  exit 1
}

command -v iverilog > /dev/null || fail "iverilog is not installed"
command -v verilator > /dev/null || fail "verilator is not installed"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
source "$root/tests/kit_models.sh"
[ -s "$netlist" ] || fail "netlist $netlist is missing or empty"
mkdir -p "$out"
kit_models "$out" || fail "the cell models cannot be used"
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
design=${COMPARE_DESIGN:-design.json}

# against a baseline, the traffic is shaped so that rounding changes records
traffic=""
[ -n "${COMPARE_BASELINE:-}" ] && traffic=+rounding
rtl=$(cd "$root" && python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" "$design") \
  || fail "$design cannot be read"

# a database's netlist is written without fill; a Verilog netlist is taken as it is
case "$netlist" in
  *.odb)
    cat > "$out/netlist.tcl" <<TCL
read_lef $TECH_LEF
read_lef $CELL_LEF
read_lef $MACRO_LEFS
read_db $netlist
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $out/netlist.v
TCL
    openroad -no_splash -exit "$out/netlist.tcl" > "$out/netlist.log" 2>&1 \
      || { tail -5 "$out/netlist.log"; fail "no netlist written from $netlist"; }
    netlist_file=$out/netlist.v
    ;;
  *)
    netlist_file=$netlist
    ;;
esac

# RTL in Verilator, with the kit's models of the macro and the clock gate cell
(cd "$root" && verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module rcal_trace_tb \
  +define+FUNCTIONAL "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v" "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" $rtl tests/netlist_compare/rcal_trace_tb.sv \
  --Mdir "$out/rtl" -o rtl_trace) > "$out/rtl_build.log" 2>&1 || { tail -20 "$out/rtl_build.log"; fail "the RTL did not build"; }
"$out/rtl/rtl_trace" +cycles=$cycles +trace="$out/rtl.trace" $traffic > "$out/rtl.log" 2>&1
grep -q '^TRACE DONE' "$out/rtl.log" || { tail -10 "$out/rtl.log"; fail "the RTL run did not complete"; }

# the netlist in Icarus, whose kit flop models get a clock-to-output delay (tests/kit_models.sh)
iverilog -g2012 -DFUNCTIONAL -DNETLIST -s rcal_trace_tb -o "$out/netlist.vvp" \
  "$root/tests/netlist_compare/rcal_trace_tb.sv" "$netlist_file" "${models[@]}" > "$out/netlist_build.log" 2>&1 \
  || { grep -v 'ifnone with an edge-sensitive path' "$out/netlist_build.log" | tail -20; fail "the netlist did not compile"; }
vvp -n "$out/netlist.vvp" +cycles=$cycles +trace="$out/netlist.trace" $traffic > "$out/netlist_run.log" 2>&1
grep -q '^TRACE DONE' "$out/netlist_run.log" || { tail -10 "$out/netlist_run.log"; fail "the netlist run did not complete"; }

grep '^TRACE DONE' "$out/rtl.log"
lines=$(wc -l < "$out/rtl.trace")
[ "$lines" -eq "$cycles" ] || fail "the RTL trace has $lines lines, not $cycles"
records=$(sed -n 's/^TRACE DONE [0-9]* cycles, \([0-9]*\) records.*/\1/p' "$out/rtl.log")
[ "${records:-0}" -ge $((cycles / 4)) ] || fail "only ${records:-0} records in $cycles cycles"
if ! cmp -s "$out/rtl.trace" "$out/netlist.trace"; then
  first=$(diff "$out/rtl.trace" "$out/netlist.trace" | head -3)
  fail "the netlist differs from the RTL, first at: $first"
fi

# Where a baseline design is named, its RTL runs the same traffic, and the records that differ from it
# must include reflectivities changed by rounding and records clipped only by rounding.
baseline=${COMPARE_BASELINE:-}
if [ -n "$baseline" ]; then
  baseline_rtl=$(cd "$root" && python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" "$baseline") \
    || fail "$baseline cannot be read"
  (cd "$root" && verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module rcal_trace_tb \
    +define+FUNCTIONAL "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v" "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
    "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" $baseline_rtl tests/netlist_compare/rcal_trace_tb.sv \
    --Mdir "$out/baseline" -o baseline_trace) > "$out/baseline_build.log" 2>&1 \
    || { tail -20 "$out/baseline_build.log"; fail "the baseline RTL did not build"; }
  "$out/baseline/baseline_trace" +cycles=$cycles +trace="$out/baseline.trace" $traffic > "$out/baseline.log" 2>&1
  grep -q '^TRACE DONE' "$out/baseline.log" || { tail -10 "$out/baseline.log"; fail "the baseline run did not complete"; }
  counts=$(python3 "$root/tests/netlist_compare/record_changes.py" "$out/baseline.trace" "$out/rtl.trace") \
    || fail "the traces cannot be compared with the baseline: $counts"
  read -r changed clipped other <<< "$counts"
  echo "against $baseline: $changed records with another reflectivity, $clipped clipped only by rounding, $other other fields changed"
  [ "$other" -eq 0 ] || fail "$other records differ from the baseline outside reflectivity and clipped"
  [ "$changed" -gt 0 ] || fail "no record differs from the baseline"
  [ "$clipped" -gt 0 ] || fail "no record is clipped only by rounding"
fi
echo "COMPARE PASS: $cycles cycles, $records records, equal traces"
