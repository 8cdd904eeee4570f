#!/usr/bin/env bash
# The burst measured in place of the idle window must fail the idle power check.
root=$(cd "$(dirname "$0")/../.." && pwd)
if POWER_IDLE_WINDOW=burst POWER_DIR=${POWER_DIR:-$root/build/own-checks/idle_power_fault} "$root/tests/idle_power/run.sh"; then
  echo "FAULT MISSED: the idle power check passed with the burst as its idle window"
  exit 1
fi
echo "FAULT FOUND: the idle power check failed with the burst as its idle window"
