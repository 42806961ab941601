#!/bin/sh
# steps of make signoff and their summary
cd "$(dirname "$0")/.."
logs=${SUMMARY_LOGS:-build/signoff_logs}
summary=${SUMMARY:-build/signoff_summary.txt}

# a step keeps its log and exit status, and never stops the ones after it
if [ "$1" = run ]; then
  name=$2
  shift 2
  mkdir -p "$logs"
  rm -f "$logs/$name.status"
  { "$@"; echo $? > "$logs/$name.status"; } 2>&1 | tee "$logs/$name.log"
  exit 0
fi
[ "$1" = write ] || { echo "usage: $0 run NAME COMMAND... | write"; exit 2; }

failed=0
: > "$summary"

line() {
  printf '%-16s %-5s %s\n' "$1" "$2" "$3" >> "$summary"
  [ "$2" = OPEN ] || [ "$2" = PASS ] || failed=1
}

# lines of a log that match a pattern, joined on one line
lines() {
  grep -E "$2" "$logs/$1.log" 2>/dev/null | tr -s ' ' | awk '{ sub(/^ *(FAIL|fail|error) /, ""); printf "%s%s", (NR > 1 ? ", " : ""), $0 }'
}

# sign-off runs, judged by their last SIGNOFF line
verdict() {
  grep '^SIGNOFF ' "$logs/$1.log" 2>/dev/null | tail -1
}

signoff_step() {
  found=$(verdict "$1")
  case $found in
    "SIGNOFF PASS "*) line "$1" PASS "${found#SIGNOFF PASS }" ;;
    "SIGNOFF OPEN "*) line "$1" OPEN "${found#SIGNOFF OPEN }" ;;
    "") line "$1" FAIL "no SIGNOFF line in $logs/$1.log" ;;
    *) line "$1" FAIL "${found#SIGNOFF }" ;;
  esac
}

# The shift case is run with --only, so a clean run ends PARTIAL, and its open items show as OPEN lines.
shift_step() {
  name=$1
  found=$(verdict "$name")
  figures=$(grep '^figures:' "$logs/$name.log" 2>/dev/null | tail -1 | grep -o -E '(ir_drop_pct|ir_drop_mv|power_mw)=[^ ]+' | paste -s -d ' ' -)
  case $found in
    "SIGNOFF PARTIAL "*)
      if grep -q -E '^OPEN +(power|ir) ' "$logs/$name.log"; then
        line "$name" OPEN "$(lines "$name" '^ +(fail|error) ')"
      elif echo "$figures" | grep -q ir_drop_pct; then
        line "$name" PASS "$figures"
      else
        line "$name" FAIL "no ir_drop_pct figure in $logs/$name.log"
      fi ;;
    "") line "$name" FAIL "no SIGNOFF line in $logs/$name.log" ;;
    *)
      reason=$(lines "$name" '^ +(fail|error) ')
      line "$name" FAIL "${reason:-${found#SIGNOFF }}" ;;
  esac
}

# own checks, judged by exit status, and open where signoff/pending lists their key
own_step() {
  name=$1
  status=$(cat "$logs/$name.status" 2>/dev/null)
  if [ -z "$status" ]; then
    line "$name" FAIL "did not run"
    return
  fi
  listed=$(grep "^$name[[:space:]]" signoff/pending 2>/dev/null)
  if [ "$status" = 0 ]; then
    if [ -n "$listed" ]; then
      line "$name" FAIL "passes but is still listed in signoff/pending"
    else
      line "$name" PASS "$(if [ -n "$2" ]; then lines "$name" "$2"; else echo "exit 0"; fi)"
    fi
    return
  fi
  reason=$(lines "$name" '^FAIL ')
  [ -n "$reason" ] || reason="exit $status: $(grep -v '^make' "$logs/$name.log" | tail -1)"
  if [ -n "$listed" ]; then
    line "$name" OPEN "$reason"
  else
    line "$name" FAIL "$reason"
  fi
}

own_step build
signoff_step signoff
shift_step ir_shift
own_step shift_sim '^shift simulation:'
own_step scan_enable_sim '^gate-level run '
own_step reset_sim '^reset simulation:'
own_step measure '^(utilization|chains):|^insertion '
own_step floorplan_check '^chains:|^floorplan check'
own_step clock_check '^insertion '
own_step handoff '^handoff checks:'
own_step eco1_build
signoff_step eco1_signoff
shift_step eco1_ir_shift
own_step eco1_shift_sim '^shift simulation:'
own_step eco1_reset_sim '^reset simulation:'
own_step eco1_bist_sim '^memory BIST:'
own_step eco1_scan_enable_sim '^gate-level run '
own_step eco1_measure '^(utilization|chains):|^insertion '
own_step eco1_floorplan_check '^chains:|^floorplan check'
own_step eco1_handoff '^handoff checks:'

cat "$summary"
exit $failed
