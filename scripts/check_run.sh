#!/usr/bin/env bash
# ============================================================================
# check_run.sh: one run of an own check, with its verdict lines
# ============================================================================

# Usage: check_run.sh LOG COMMAND... The run's VERDICT lines are printed. A
# run that ends without its closing count, or whose count or exit status
# disagrees with its verdict lines, adds a failed item run_LOGNAME.

set -uo pipefail

log=$1
shift
run=run_$(basename "$log" .log)

mkdir -p "$(dirname "$log")"
"$@" > "$log" 2>&1
result=$?

grep -E '^VERDICT( |$)' "$log"
verdicts=$(grep -cE '^VERDICT( |$)' "$log")
failures=$(grep -cE '^VERDICT +[^ ]+ +FAIL( |$)' "$log")
count=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -1)

problem=""
if [[ -z $count ]]; then
  reason=$(grep -m1 -E '^(FAIL input|Error|ERROR)' "$log" || tail -1 "$log")
  problem="exit $result before the closing count: $reason"
elif (( ${count%% *} + $(awk '{ print $3 }' <<< "$count") != verdicts )); then
  problem="count '$count' against $verdicts verdict lines"
elif [[ $result -ne 0 && $failures -eq 0 ]]; then
  problem="exit $result with no failed item"
elif [[ $result -eq 0 && $failures -ne 0 ]]; then
  problem="exit 0 with $failures failed items"
fi

if [[ -n $problem ]]; then
  echo "VERDICT $run FAIL $problem ($log)"
  exit 1
fi
exit $result
