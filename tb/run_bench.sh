#!/bin/sh
# builds the testbench and runs the named runs side by side (all of them by default)
set -e
cd "$(dirname "$0")/.."

out=build/bench
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$out"

# pad models, for as long as the cell models in tests/sim have none
pads=
if ! grep -q "module sg13g2_IOPadIn" tests/sim/kit_cells.sv; then
  pads=$out/pads.sv
  {
    echo 'module sg13g2_IOPadIn (input pad, output p2c); assign p2c = pad; endmodule'
    echo 'module sg13g2_IOPadOut16mA (input c2p, output pad); assign pad = c2p; endmodule'
    for cell in Vdd Vss IOVdd IOVss; do echo "module sg13g2_IOPad$cell (); endmodule"; done
  } > "$pads"
fi

verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MODDUP -Wno-TIMESCALEMOD -DFUNCTIONAL --top-module prairie_tbc_tb -Itb -Itests -Irtl \
  --x-initial unique --x-assign unique -j 8 \
  --Mdir "$out/obj" -o bench \
  tests/sim/kit_cells.sv $pads \
  "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  rtl/*.sv tb/prairie_tbc_tb.sv > "$out/build.log" 2>&1 || { tail -30 "$out/build.log"; exit 1; }

tests="$*"
[ -n "$tests" ] || tests="workload saturate unwrap modes regmap resets mbist overflow testmode moments phase rearm"

for test in $tests; do
  "$out/obj/bench" +verilator+seed+1 +test=$test +period_ns=8.696 > "$out/$test.log" 2>&1 &
done
wait

status=0
for test in $tests; do
  log="$out/$test.log"
  verdict=$(grep -v -e '^- ' -e '^FIGURE ' -e '^SIGNOFF ' -e '^$' "$log" | tail -1)
  cpu=$(sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/\1/p' "$log")
  if [ "$verdict" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' -e '%Fatal' "$log"; then
    result=pass
  else
    result=FAIL
    status=1
  fi
  printf '%-10s %-5s %6s s  %s\n' "$test" "$result" "${cpu:-?}" "$(grep -m1 -e 'BENCH FAIL' -e '%Error' "$log" || true)"
  grep '^FIGURE ' "$log" || true
done
exit $status
