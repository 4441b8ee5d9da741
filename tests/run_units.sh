#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

build=build/units
seeds=(1 2 3 4 5)
mkdir -p "$build"

# COMMAND PATH
# The plain synchronizer is replaced by a model that lets each bit resolve one edge late.
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4 \
  --top-module command_path_tb --Mdir "$build/command_path" -o command_path_tb \
  tests/units/synchronizer_random.sv \
  rtl/reset_synchronizer.sv \
  rtl/async_fifo.sv \
  rtl/command_interface.sv \
  tests/units/command_path_tb.sv \
  > "$build/command_path.build.log" 2>&1
if [ $? -ne 0 ]; then
  echo "command_path: build failed, see $build/command_path.build.log"
  exit 1
fi

failures=0
for seed in "${seeds[@]}"; do
  log="$build/command_path.seed$seed.log"
  "$build/command_path/command_path_tb" +seed="$seed" +verilator+seed+"$seed" > "$log" 2>&1
  if grep -qx "UNIT PASS command_path seed $seed" "$log" && ! grep -q "UNIT FAIL" "$log"; then
    echo "command_path seed $seed: pass"
  else
    echo "command_path seed $seed: FAIL, see $log"
    failures=$((failures + 1))
  fi
done

if [ "$failures" -ne 0 ]; then
  echo "$failures unit runs failed"
  exit 1
fi
echo "all unit runs passed"
