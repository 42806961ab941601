#!/bin/sh
set -e
usage="usage: tests/gate_sim/run.sh DATABASE OUT_DIR TEST"
database=${1:?$usage}
out=${2:?$usage}
test=${3:?$usage}
case $database in /*) ;; *) database=$PWD/$database ;; esac
case $out in /*) ;; *) out=$PWD/$out ;; esac
cd "$(dirname "$0")/../.."
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$out"

failed() {
  echo "gate-level run $test: FAILED ($1)"
  exit 1
}

if [ ! -f "$database" ]; then
  echo "FAIL gate-level run $test needs $database"
  exit 1
fi

# netlist from the database, cells and pads from the kit's liberty
DATABASE=$database OUT_DIR=$out openroad -no_init -no_splash -threads 4 -exit tests/shift_sim/netlist.tcl \
  > "$out/netlist.log" 2>&1 || { tail -5 "$out/netlist.log"; failed "netlist, see $out/netlist.log"; }
tail -1 "$out/netlist.log"
yosys -q -l "$out/cells.log" -p "
  read_liberty -ignore_miss_func $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
  read_liberty -ignore_miss_func $kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
  write_verilog -noattr $out/cells.v" || failed "cell models, see $out/cells.log"

# the bench of this tree on the netlist; the clock gate's statetable gives no model, so the shift simulation's own stands in
started=$(date +%s)
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
  --top-module prairie_tbc_tb -Itb -Itests --x-initial unique --x-assign unique -j 4 --Mdir "$out/obj" -o bench \
  "$out/cells.v" tests/shift_sim/sg13g2_slgcp_1.v \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$out/netlist.v" tb/prairie_tbc_tb.sv > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; failed "build, see $out/build.log"; }
echo "build time: $(( $(date +%s) - started )) s"

started=$(date +%s)
log=$out/$test.log
status=0
"$out/obj/bench" +verilator+seed+1 +test=$test +period_ns=8.696 > "$log" 2>&1 || status=$?
echo "simulation run time: $(( $(date +%s) - started )) s" >> "$log"
grep -v '^- ' "$log" || true

# the last line of the run decides, and any failure or simulator error anywhere in it fails
verdict=$(grep -v -e '^- ' -e '^FIGURE ' -e '^simulation run time: ' -e '^$' "$log" | tail -1)
first=$(grep -m1 -e 'BENCH FAIL' -e '%Error' -e '%Fatal' "$log" || true)
if [ "$status" != 0 ]; then
  failed "exit $status: ${first:-$verdict}"
elif [ -n "$first" ]; then
  failed "$first"
elif [ "$verdict" != "BENCH PASS" ]; then
  failed "last line: ${verdict:-none}"
fi
echo "gate-level run $test: passed"
