#!/bin/sh
# read-back checks of the handoff views, one line each in HANDOFF/checks.txt
cd "$(dirname "$0")/.."
handoff=${1:?usage: tests/handoff_check.sh HANDOFF_DIR [CHECK...]}
shift
: "${PLATFORM_DIR:?}" "${BANK_LIB_DIR:?}" "${FLOW_DIR:?}" "${DIE_WIDTH:?}" "${DIE_HEIGHT:?}"
export DESIGN_TOP=${DESIGN_TOP:-prairie_tbc} HANDOFF=$handoff
design=$DESIGN_TOP
logs=$handoff/work/checks
mkdir -p "$logs"
openroad="timeout 900 openroad -no_init -no_splash -threads 4 -exit"
sta="timeout 900 sta -no_init -no_splash -exit"
failed=0
: > "$logs/summary.txt"

# A check fails on a FAIL line, on a nonzero exit (a crash or time-out among them) and on a warning
# after its "reading" line that the second argument does not allow.
check() {
  name=$1
  allowed=$2
  shift 2
  log=$logs/$name.log
  if "$@" > "$log" 2>&1; then status=PASS; else status=FAIL; fi
  grep -q '^FAIL' "$log" && status=FAIL
  unexpected=$(sed -n '/^reading /,$p' "$log" | grep -i '^warning' | grep -v -E "$allowed" | head -3)
  if [ -n "$unexpected" ]; then
    status=FAIL
    echo "$unexpected" | sed 's/^/FAIL unexpected /' >> "$log"
  fi
  detail=$(grep -E '^(FAIL|[a-z]+( [a-z]+)?: )' "$log" | paste -s -d ';' - | sed 's/;/; /g')
  [ -n "$detail" ] || detail=$(tail -1 "$log")
  [ "$status" = PASS ] || failed=1
  printf '%-16s %s  %s\n' "$name" "$status" "$detail" | tee -a "$logs/summary.txt"
}

tcl_check() {
  check_name=$1
  view=$2
  tool=$3
  shift 3
  env "$@" CHECK=$check_name VIEW="$view" $tool tests/handoff_check.tcl
}

# The typical corner's extraction is made again from the final database, and its copies scaled for
# slow and fast must equal the flow's own files.
spef_check() {
  corner=$1
  tcl_check spef "$handoff/${design}_$corner.spef" "$sta" CORNER=$corner || return 1
  unit=$(grep -m1 '^\*C_UNIT' "$handoff/${design}_$corner.spef")
  echo "spef $corner: $unit"
  case $corner:$unit in
    "slow:*C_UNIT 1.12 PF"|"typical:*C_UNIT 1 PF"|"fast:*C_UNIT 0.88 PF") ;;
    *) echo "FAIL capacitance unit of the $corner file: $unit" ;;
  esac
  if [ "$corner" = typical ]; then
    flow=$(dirname "$(readlink -f "$handoff/work/final.odb")")
    for scaled in slow fast; do
      grep -v '^\*DATE' "$handoff/work/${design}_$scaled.spef" > "$logs/own_$scaled.spef"
      grep -v '^\*DATE' "$flow/${design}_$scaled.spef" > "$logs/flow_$scaled.spef"
      if cmp -s "$logs/own_$scaled.spef" "$logs/flow_$scaled.spef"; then
        echo "spef typical: the extraction scaled for $scaled equals $flow/${design}_$scaled.spef"
      else
        echo "FAIL the extraction scaled for $scaled differs from $flow/${design}_$scaled.spef"
      fi
      rm -f "$logs/own_$scaled.spef" "$logs/flow_$scaled.spef"
    done
  fi
}

# the written constraints against the source ones, each read with the flow's strict name matching
sdc_check() {
  mode=$1
  tcl_check sdc "$handoff/${design}_$mode.sdc" "$sta" CORNER=slow STAGE_DIR=$logs/ || return 1
  tcl_check sdc "constraints/$mode.sdc" "$sta" CORNER=slow STAGE_DIR=$logs/ > "$logs/sdc_${mode}_source.log" 2>&1 || {
    echo "FAIL constraints/$mode.sdc does not read on the netlist"
    return 1
  }
  if cmp -s "$handoff/work/${design}_$mode.sdc.clocks" "$handoff/work/$mode.sdc.clocks"; then
    echo "sdc $mode: $(wc -l < "$handoff/work/$mode.sdc.clocks") clocks as constraints/$mode.sdc defines them"
  else
    echo "FAIL the clocks differ from those of constraints/$mode.sdc"
  fi
}

run() {
  case $1 in
    gds) check gds '^$' timeout 900 klayout -b -r tests/handoff_gds.py -rd input="$handoff/$design.gds" -rd design="$design" \
      -rd width="$DIE_WIDTH" -rd height="$DIE_HEIGHT" ;;
    lef) check lef '^$' tcl_check lef "$handoff/$design.lef" "$openroad" ;;
    liberty)
      # The timing model relates two arcs of rd_clk to rd_clk itself, an output (STA-1212).
      for corner in slow typical fast; do
        check "liberty_$corner" '^Warning 1212: .* timing group from output port' \
          tcl_check liberty "$handoff/${design}_$corner.lib" "$sta" CORNER=$corner
      done ;;
    netlist)
      check netlist '^$' tcl_check netlist "$handoff/$design.v" "$openroad" SUPPLIES=0
      check netlist_pg '^$' tcl_check netlist "$handoff/${design}_pg.v" "$openroad" SUPPLIES=1 ;;
    spef)
      for corner in slow typical fast; do
        check "spef_$corner" '^$' spef_check $corner
      done ;;
    sdc)
      for mode in func shift; do
        check "sdc_$mode" '^$' sdc_check $mode
      done ;;
    pins|chains|ir|sims|manifest) check "$1" '^$' python3 tests/handoff_check.py "$1" "$handoff" ;;
    *) echo "no check $1"; failed=1 ;;
  esac
}

for name in ${*:-gds lef liberty netlist spef sdc pins chains ir sims manifest}; do
  run "$name"
done
[ $# -gt 0 ] || cp "$logs/summary.txt" "$handoff/checks.txt"
if [ $failed = 0 ]; then
  echo "handoff checks: passed"
else
  echo "handoff checks: $(grep -c ' FAIL ' "$logs/summary.txt") failed"
fi
exit $failed
