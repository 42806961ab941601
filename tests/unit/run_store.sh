#!/usr/bin/env bash
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out="$root/build/rtl_store"
sram="${PDK_ROOT:?PDK_ROOT must point at the PDK}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
mkdir -p "$out"

rtl=(
  "$root/rtl/tbc_clock_gate.sv"
  "$root/rtl/tbc_sram_bank.sv"
  "$root/rtl/tbc_store.sv"
  "$root/rtl/tbc_mbist.sv"
  "$root/rtl/tbc_readout.sv"
)
models=(
  "$root/tests/sim/kit_cells.sv"
  "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
)

status=0
passed=0
failed=0
for bench in tbc_readout_tb tbc_store_tb; do
  log="$out/$bench.log"
  rm -f "$log"
  if ! iverilog -g2012 -DFUNCTIONAL -s "$bench" -o "$out/$bench.vvp" \
      "${rtl[@]}" "${models[@]}" "$root/tests/unit/$bench.sv"; then
    echo "$bench: compile failed"
    status=1
    failed=$((failed + 1))
    continue
  fi
  vvp -n "$out/$bench.vvp" | tee "$log"
  summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -n 1)
  if [ -z "$summary" ]; then
    echo "$bench: no summary"
    status=1
    failed=$((failed + 1))
    continue
  fi
  bench_passed=${summary%% passed*}
  bench_failed=${summary##*, }
  bench_failed=${bench_failed%% failed}
  passed=$((passed + bench_passed))
  failed=$((failed + bench_failed))
  if [ "$bench_failed" -ne 0 ] || grep -q '^ERROR' "$log"; then
    status=1
  fi
done

echo "store: $passed passed, $failed failed"
exit "$status"
