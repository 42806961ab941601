#!/bin/sh
set -e
cd "$(dirname "$0")/../.."

database=${1:?usage: tests/bist_sim/run.sh DATABASE OUT_DIR [VERILATOR_OPTION...]}
out=${2:?usage: tests/bist_sim/run.sh DATABASE OUT_DIR [VERILATOR_OPTION...]}
shift 2
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$out"

if [ ! -f "$database" ]; then
  echo "FAIL memory BIST simulation needs $database"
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

# the clock gate's statetable gives no model, so the shift simulation's own stands in
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL "$@" \
  --top-module bist_tb --x-initial unique --x-assign unique -j 4 -I"$out" --Mdir "$out/obj" -o bist_tb \
  "$out/cells.v" tests/shift_sim/sg13g2_slgcp_1.v \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$out/netlist.v" tests/bist_sim/bist_tb.sv > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; exit 1; }

started=$(date +%s)
"$out/obj/bist_tb" +verilator+seed+7 > "$out/bist.log" 2>&1 || true
echo "simulation run time: $(( $(date +%s) - started )) s" >> "$out/bist.log"
grep -v '^- ' "$out/bist.log"
grep -q '^memory BIST: passed' "$out/bist.log"
