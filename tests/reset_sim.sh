#!/bin/sh
set -e
cd "$(dirname "$0")/.."

rtl=${1:-rtl}
out=build/checks/reset_sim
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$out"

# pad models
{
  echo 'module sg13g2_IOPadIn (input pad, output p2c); assign p2c = pad; endmodule'
  echo 'module sg13g2_IOPadOut16mA (input c2p, output pad); assign pad = c2p; endmodule'
  for cell in Vdd Vss IOVdd IOVss; do echo "module sg13g2_IOPad$cell (); endmodule"; done
} > "$out/pads.sv"

iverilog -g2012 -DFUNCTIONAL -s reset_tb -o "$out/reset_tb.vvp" \
  tests/sim/kit_cells.sv "$out/pads.sv" \
  "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$rtl"/*.sv tests/reset_tb.sv > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; exit 1; }
vvp -n "$out/reset_tb.vvp" > "$out/reset.log" 2>&1 || true
grep -v -e '^VCD' -e 'finish called' "$out/reset.log"
grep -q '^reset simulation: passed' "$out/reset.log"
