#!/usr/bin/env bash
# ============================================================================
# own_checks.sh: judge the own checks' verdicts against the pending list
# ============================================================================

# Each argument is NAME=TARGET. The target prints one line per item:
#   VERDICT ITEM PASS|FAIL FIGURE
# A failed item passes here only while NAME:ITEM stands in the pending list.

set -uo pipefail

pending=${PENDING:-signoff/pending}
makefile=${OWN_CHECKS_MAKEFILE:-Makefile}
work=${OWN_CHECKS_DIR:-${BUILD_ROOT:-build}/checks/own}
status=0
summary=()
names=()
failed_keys=()
passed_keys=()

mkdir -p "$work"

fail() {
  summary+=("$(printf '%-8s %s' FAIL "$1")")
  status=1
}

if [[ ! -r $pending ]]; then
  fail "pending: $pending is missing"
fi

# ----------------------------------------------------------------------------
# Each check's verdicts
# ----------------------------------------------------------------------------

for entry in "$@"; do
  name=${entry%%=*}
  target=${entry#*=}
  names+=("$name")
  log=$work/$name.log

  make --no-print-directory -f "$makefile" $target 2>&1 | tee "$log"
  result=${PIPESTATUS[0]}

  judged=0
  failures=0
  declare -A seen=()
  while read -r tag item state figure; do
    key=$name:$item
    if [[ -z $item || ( $state != PASS && $state != FAIL ) ]]; then
      fail "$name: verdict line not understood: $tag $item $state $figure"
      continue
    fi
    if [[ -n ${seen[$item]:-} ]]; then
      fail "$key: judged twice"
      continue
    fi
    seen[$item]=1
    judged=$(( judged + 1 ))
    if [[ $state == PASS ]]; then
      summary+=("$(printf '%-8s %s: %s' PASS "$key" "$figure")")
      passed_keys+=("$key")
      continue
    fi
    failures=$(( failures + 1 ))
    failed_keys+=("$key")
    # A check that could not run or read its input fails whatever the list says
    if [[ $item != run_* && $item != input* ]] && awk -v key="$key" '$1 == key { found = 1 } END { exit !found }' "$pending" 2>/dev/null; then
      summary+=("$(printf '%-8s %s: %s' PENDING "$key" "$figure")")
    else
      fail "$key: $figure"
    fi
  done < <(grep -E '^VERDICT( |$)' "$log")
  unset seen

  if [[ $judged -eq 0 ]]; then
    fail "$name: make $target judged nothing (exit $result)"
  elif [[ $result -ne 0 && $failures -eq 0 ]]; then
    fail "$name: make $target exits $result with every item passed"
  fi
done

# ----------------------------------------------------------------------------
# Pending rows of the checks run
# ----------------------------------------------------------------------------

# A row must name one item, and something must fail under it
if [[ -r $pending ]]; then
  while read -r key _; do
    check=${key%%:*}
    [[ " ${names[*]} " == *" $check "* ]] || continue
    if [[ $key != *:?* ]]; then
      fail "$key: a pending row of an own check must name its item (NAME:ITEM)"
    elif [[ " ${passed_keys[*]} " == *" $key "* ]]; then
      fail "$key: pending, but the item passes; remove the row"
    elif [[ " ${failed_keys[*]} " != *" $key "* ]]; then
      fail "$key: pending, but no run judged the item"
    fi
  done < <(grep -vE '^[[:space:]]*(#|$)' "$pending")
fi

printf '%s\n' "${summary[@]}"
exit $status
