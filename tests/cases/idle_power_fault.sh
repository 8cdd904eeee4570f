#!/usr/bin/env bash
# The burst measured in place of the idle window, and an idle window opened while the last records
# still leave, must each fail the idle power check.
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${POWER_DIR:-$root/build/own-checks/idle_power_fault}
mkdir -p "$out"

if POWER_IDLE_WINDOW=burst POWER_DIR=$out/burst "$root/tests/idle_power/run.sh"; then
  echo "FAULT MISSED: the idle power check passed with the burst as its idle window"
  exit 1
fi
echo "FAULT FOUND: the idle power check failed with the burst as its idle window"

POWER_IDLE_AFTER=5 POWER_DIR=$out/early "$root/tests/idle_power/run.sh" > "$out/early.log" 2>&1
status=$?
cat "$out/early.log"
if [ $status -eq 0 ] || ! grep -q 'branch clock edges in the idle window' "$out/early.log"; then
  echo "FAULT MISSED: the idle power check did not fail on records and branch clock edges in an early idle window"
  exit 1
fi
echo "FAULT FOUND: the idle power check failed with its idle window opened 5 cycles after the last beat"
