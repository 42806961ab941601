#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
simulator=${1:-${SIM:-icarus}}
case $simulator in
  icarus | verilator) ;;
  *)
    echo "unknown simulator $simulator, use icarus or verilator"
    exit 2
    ;;
esac
work=$root/build/rtl_datapath/$simulator
rtl=$root/rtl
bench=$root/tests/unit
mkdir -p "$work"

failures=0

report() {
  local name=$1
  local status=$2
  local log=$3
  if [ "$status" -eq 0 ] && grep -q '^PASS' "$log" && ! grep -q '^FAIL' "$log"; then
    grep '^PASS' "$log"
  else
    echo "FAIL $name (log: $log)"
    grep -m 5 'FAIL\|Error\|error' "$log"
    failures=$((failures + 1))
  fi
}

# lint
lint() {
  local name=$1
  shift
  local log=$work/lint_$name.log
  if verilator --lint-only -Wall "$@" >"$log" 2>&1; then
    echo "PASS lint $name"
  else
    echo "FAIL lint $name (log: $log)"
    grep -m 5 '%' "$log"
    failures=$((failures + 1))
  fi
}

lint tbc_synchronizer "$rtl/tbc_synchronizer.sv"
lint tbc_reset_sync "$rtl/tbc_reset_sync.sv"
lint tbc_input_fifo --top-module tbc_input_fifo "$rtl/tbc_input_fifo.sv" "$rtl/tbc_synchronizer.sv"
lint tbc_iq_correct "$rtl/tbc_iq_correct.sv"
lint tbc_moments "$rtl/tbc_moments.sv"
lint tbc_unwrap "$rtl/tbc_unwrap.sv"
for iterations in 12 13 14 15 16 17 18; do
  lint "tbc_cordic_$iterations" -GITERATIONS=$iterations "$rtl/tbc_cordic.sv"
done

# testbenches
run() {
  local name=$1
  local top=$2
  local parameter=$3
  shift 3
  local directory=$work/$name
  local log=$directory/run.log
  local status
  mkdir -p "$directory"
  if [ "$simulator" = verilator ]; then
    local override=()
    if [ -n "$parameter" ]; then
      override=("-G$parameter")
    fi
    verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module "$top" "${override[@]}" \
      --Mdir "$directory/obj" -o sim -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
      "$bench/$top.sv" "$@" >"$directory/build.log" 2>&1
    status=$?
    if [ "$status" -eq 0 ]; then
      "$directory/obj/sim" >"$log" 2>&1
      status=$?
    else
      cp "$directory/build.log" "$log"
    fi
  else
    local override=()
    if [ -n "$parameter" ]; then
      override=("-P$top.$parameter")
    fi
    iverilog -g2012 -s "$top" "${override[@]}" -o "$directory/sim.vvp" "$bench/$top.sv" "$@" >"$log" 2>&1
    status=$?
    if [ "$status" -eq 0 ]; then
      vvp -n "$directory/sim.vvp" >"$log" 2>&1
      status=$?
    fi
  fi
  report "$name" "$status" "$log"
}

run synchronizer tbc_synchronizer_tb "" "$rtl/tbc_synchronizer.sv"
run reset_sync tbc_reset_sync_tb "" "$rtl/tbc_reset_sync.sv"
run input_fifo tbc_input_fifo_tb "" "$rtl/tbc_input_fifo.sv" "$rtl/tbc_synchronizer.sv"
run iq_correct tbc_iq_correct_tb "" "$rtl/tbc_iq_correct.sv"
run moments tbc_moments_tb "" "$rtl/tbc_moments.sv"
for iterations in 12 13 16 18; do
  run "cordic_$iterations" tbc_cordic_tb "ITERATIONS=$iterations" "$rtl/tbc_cordic.sv"
done
run unwrap tbc_unwrap_tb "" "$rtl/tbc_unwrap.sv"

if [ "$failures" -ne 0 ]; then
  echo "$failures check(s) failed"
  exit 1
fi
echo "all datapath checks passed"
