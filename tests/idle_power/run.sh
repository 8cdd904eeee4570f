#!/usr/bin/env bash
set -uo pipefail

# Idle standard-cell power against that of the sustained burst, both as the specification's section
# Power defines them, from two simulated windows of the final netlist. The limit is 15%.
root=$(cd "$(dirname "$0")/../.." && pwd)
database=${POWER_DB:-$root/build/rcal/final.odb}
parasitics=${POWER_SPEF:-$root/build/rcal/final.spef}
out=${POWER_DIR:-$root/build/own-checks/idle_power}
limit=${POWER_LIMIT:-0.15}
# the window simulated for the idle figure; fault cases measure the burst there instead, or open the
# idle window a few cycles after the last beat
idle_window=${POWER_IDLE_WINDOW:-idle}
idle_after=${POWER_IDLE_AFTER:-200}

fail() {
  echo "POWER FAIL: $*"
  exit 1
}

command -v iverilog > /dev/null || fail "iverilog is not installed"
command -v openroad > /dev/null || fail "openroad is not installed"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
[ -n "${PLATFORM_DIR:-}" ] || fail "PLATFORM_DIR is not set"
source "$root/tests/kit_models.sh"
[ -s "$database" ] || fail "database $database is missing or empty"
[ -s "$parasitics" ] || fail "parasitics $parasitics are missing or empty"
export LIB_TYPICAL=$PLATFORM_DIR/lib/sg13g2_stdcell_typ_1p20V_25C.lib
export MACRO_LIB_TYPICAL=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${SRAM}_typ_1p20V_25C.lib

mkdir -p "$out"
kit_models "$out" || fail "the cell models cannot be used"

# the final netlist without fill
cat > "$out/netlist.tcl" <<TCL
read_lef $TECH_LEF
read_lef $CELL_LEF
read_lef $MACRO_LEFS
read_db $database
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $out/netlist.v
TCL
openroad -no_splash -exit "$out/netlist.tcl" > "$out/netlist.log" 2>&1 || { tail -5 "$out/netlist.log"; fail "no netlist written"; }

iverilog -g2012 -DFUNCTIONAL -s rcal_power_tb -o "$out/power.vvp" \
  "$root/tests/idle_power/rcal_power_tb.sv" "$out/netlist.v" "${models[@]}" > "$out/compile.log" 2>&1 \
  || { grep -v 'ifnone with an edge-sensitive path' "$out/compile.log" | tail -20; fail "compilation failed"; }

declare -A power
for window in burst idle; do
  simulated=$window
  [ "$window" = idle ] && simulated=$idle_window
  vvp -n "$out/power.vvp" +window=$simulated +idle_after=$idle_after +vcd="$out/$window.vcd" > "$out/$window.log" 2>&1
  grep -E '^POWER' "$out/$window.log"
  grep -q "^POWER WINDOW $simulated" "$out/$window.log" || { tail -5 "$out/$window.log"; fail "the $window window did not complete"; }
  FINAL_DB=$database FINAL_SPEF=$parasitics POWER_VCD=$out/$window.vcd \
    openroad -no_splash -exit "$root/tests/idle_power/power.tcl" > "$out/${window}_power.log" 2>&1
  line=$(grep -E '^POWER (WINDOW|FAIL)' "$out/${window}_power.log" | tail -1)
  [ -n "$line" ] || { tail -10 "$out/${window}_power.log"; fail "no power figure for the $window window"; }
  echo "$window: $line"
  [[ $line == "POWER WINDOW"* ]] || exit 1
  power[$window]=$(echo "$line" | awk '{print $4}')
done

ratio=$(awk -v idle="${power[idle]}" -v burst="${power[burst]}" 'BEGIN { printf "%.4f", idle / burst }')
if awk -v ratio="$ratio" -v limit="$limit" 'BEGIN { exit !(ratio <= limit) }'; then
  echo "POWER PASS: idle standard-cell power ${power[idle]} mW is $ratio of the burst's ${power[burst]} mW (at most $limit)"
else
  echo "POWER FAIL: idle standard-cell power ${power[idle]} mW is $ratio of the burst's ${power[burst]} mW (at most $limit)"
  exit 1
fi
