#!/bin/sh
set -e
cd "$(dirname "$0")/../.."

database=${1:?usage: tests/shift_sim/run.sh DATABASE}
chains=$(dirname "$database")/chains.txt
out=build/checks/shift_sim
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$out"

if [ ! -f "$database" ] || [ ! -f "$chains" ]; then
  echo "FAIL shift simulation needs $database and $chains"
  exit 1
fi

# netlist from the database, cells from the kit's liberty
DATABASE=$database OUT_DIR=$out openroad -no_init -no_splash -threads 4 -exit tests/shift_sim/netlist.tcl \
  > "$out/netlist.log" 2>&1 || { tail -5 "$out/netlist.log"; exit 1; }
tail -1 "$out/netlist.log"
yosys -q -l "$out/cells.log" -p "
  read_liberty -ignore_miss_func $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
  read_liberty -ignore_miss_func $kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
  write_verilog -noattr $out/cells.v"

# the clock gate's statetable gives no model, so its own stands in
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
  --top-module shift_tb --x-initial unique --x-assign unique -j 4 -I"$out" --Mdir "$out/obj" -o shift_tb \
  "$out/cells.v" tests/shift_sim/sg13g2_slgcp_1.v \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$out/netlist.v" tests/shift_sim/shift_tb.sv > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; exit 1; }

lengths=$(awk 'NR > 1 && $1 ~ /^[0-9]+$/ { printf " +length%d=%d", $1, $3 }' "$chains")
"$out/obj/shift_tb" +verilator+seed+7 $lengths > "$out/shift.log" 2>&1 || true
grep -v '^- ' "$out/shift.log"
grep -q '^shift simulation: passed' "$out/shift.log"
