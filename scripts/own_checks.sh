#!/usr/bin/env bash
# ============================================================================
# own_checks.sh: run the project's own checks against the pending list
# ============================================================================

# Each argument is NAME=TARGET. A failing check passes here only while its
# name stands in signoff/pending with a reason.

set -uo pipefail

pending=signoff/pending
status=0
summary=()

for entry in "$@"; do
  name=${entry%%=*}
  target=${entry#*=}
  if make --no-print-directory $target; then
    summary+=("PASS     $name")
  elif grep -q "^$name[[:space:]]" "$pending"; then
    summary+=("PENDING  $name")
  else
    summary+=("FAIL     $name")
    status=1
  fi
done

printf '%s\n' "${summary[@]}"
exit $status
