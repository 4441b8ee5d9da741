#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

build=${UNIT_BUILD:-build/units}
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

# INTERNAL CHECKS
# The top-level bench drives the design, and a bound checker looks inside it.
sram_views=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mapfile -t rtl < <(python3 -c 'import json; print(*json.load(open("design.json"))["files"], sep="\n")')
internal_sources=(
  "$sram_views/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
  "$sram_views/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  tests/checks/sg13g2_slgcp_1.v
  "${rtl[@]}"
  tb/vdi_tb.sv
  tests/units/vdi_internal_checks.sv
)
internal_built=1
for file in "${internal_sources[@]}"; do
  if [ ! -f "$file" ]; then
    echo "internal: missing $file"
    internal_built=0
  fi
done
if [ "$internal_built" -eq 1 ]; then
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -j 4 \
    --top-module vdi_tb --Mdir "$build/internal" -o vdi_internal_tb -Itb \
    "${internal_sources[@]}" \
    > "$build/internal.build.log" 2>&1 || internal_built=0
  [ "$internal_built" -eq 1 ] || echo "internal: build failed, see $build/internal.build.log"
fi
if [ "$internal_built" -ne 1 ]; then
  failures=$((failures + 1))
else
  for test in hits framing resets; do
    log="$build/internal.$test.log"
    "$build/internal/vdi_internal_tb" +test="$test" +period_ns=8.333 > "$log" 2>&1
    if grep -qx "BENCH PASS" "$log" && grep -qx "INTERNAL PASS" "$log" \
       && ! grep -q "INTERNAL FAIL\|BENCH FAIL" "$log"; then
      echo "internal $test: pass"
    else
      echo "internal $test: FAIL, see $log"
      failures=$((failures + 1))
    fi
  done
fi

if [ "$failures" -ne 0 ]; then
  echo "$failures unit runs failed"
  exit 1
fi
echo "all unit runs passed"
