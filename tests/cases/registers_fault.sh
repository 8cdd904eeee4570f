#!/usr/bin/env bash
# A table bank that drops a shadow write in a cycle with a lookup on the bank must fail the bench's
# test=registers, which writes every bank while lookups hit it. The unchanged copy must pass first,
# so that a bench that cannot build or run is not taken for a catch.
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
design=${FAULT_DESIGN:-design_revc.json}
out=${FAULT_DIR:-$root/build/own-checks/registers_fault}
kit=${PDK_ROOT:-}/ihp-sg13g2/libs.ref

fail() {
  echo "FAULT CASE FAIL: $*"
  exit 1
}

command -v verilator > /dev/null || fail "verilator is not installed"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
files=$(cd "$root" && python3 -c "import json, sys; d = json.load(open(sys.argv[1])); print(' '.join(d['files'] + d['bench']['files']))" "$design") \
  || fail "$design cannot be read"
for file in $files; do
  [ -s "$root/$file" ] || fail "$file is missing"
done
rm -rf "$out"
mkdir -p "$out/fault"

# the fault: a write yields to a lookup as a table read does
bank=$(echo $files | tr ' ' '\n' | grep 'rcal_table_bank.sv$') || fail "no rcal_table_bank.sv in $design"
sed 's/^  assign table_enable = table_select & (table_write | !lookup_enable);$/  assign table_enable = table_select \& !lookup_enable;/' \
  "$root/$bank" > "$out/fault/rcal_table_bank.sv"
cmp -s "$root/$bank" "$out/fault/rcal_table_bank.sv" && fail "the table enable of $bank was not found"

bench() {
  local name=$1
  shift
  (cd "$root" && verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module rcal_tb \
    --output-split-cfuncs 1000 --output-groups 4 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
    +define+FUNCTIONAL "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v" "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
    "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" "$@" --Mdir "$out/$name" -o bench) > "$out/$name.build.log" 2>&1 \
    || { tail -20 "$out/$name.build.log"; fail "the $name bench did not build"; }
  "$out/$name/bench" +test=registers > "$out/$name.log" 2>&1

  # the bench stops at its first failed check
  if grep -q 'Assertion failed in rcal_tb.fail' "$out/$name.log"; then
    echo "BENCH FAIL"
  else
    grep -E '^BENCH (PASS|FAIL)' "$out/$name.log" | tail -1
  fi
}

verdict=$(bench design $files)
[ "$verdict" = "BENCH PASS" ] || { tail -10 "$out/design.log"; fail "the unchanged design gave '${verdict:-no verdict}'"; }
verdict=$(bench fault $(echo $files | tr ' ' '\n' | sed "s|^$bank\$|$out/fault/rcal_table_bank.sv|"))
case "$verdict" in
  "BENCH FAIL")
    grep -m 1 'Assertion failed in rcal_tb.fail: .* reads [0-9a-f]*, expected' "$out/fault.log" \
      || { tail -10 "$out/fault.log"; fail "the faulty design failed on something other than a table word read back"; }
    echo "FAULT FOUND: test=registers failed with writes dropped under lookups"
    ;;
  "BENCH PASS")
    echo "FAULT MISSED: test=registers passed with writes dropped under lookups"
    exit 1
    ;;
  *)
    tail -10 "$out/fault.log"
    fail "the faulty design gave no verdict"
    ;;
esac
