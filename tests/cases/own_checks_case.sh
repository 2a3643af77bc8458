#!/usr/bin/env bash
# ============================================================================
# own_checks_case.sh: own_checks.sh on stand-in checks and missing inputs
# ============================================================================

set -uo pipefail

work=${BUILD_ROOT:-build}/checks/own_case
rm -rf "$work"
mkdir -p "$work"
export CASE_DIR=$work
wrong=0

# Usage: expect CASE STATUS PATTERN PENDING_ROWS ARGUMENT...
# The case passes when own_checks.sh exits with STATUS and prints PATTERN.
expect() {
  local name=$1 status=$2 pattern=$3 rows=$4
  shift 4
  printf '%b' "$rows" > "$work/$name.pending"
  PENDING=$work/$name.pending OWN_CHECKS_DIR=$work/$name scripts/own_checks.sh "$@" > "$work/$name.log" 2>&1
  local result=$?
  local line
  line=$(grep -m1 -E "$pattern" "$work/$name.log")
  if [[ $result -eq $status && -n $line ]]; then
    echo "CASE $name PASS: exit $result, $line"
  else
    echo "CASE $name FAIL: exit $result (expected $status), no line '$pattern' in $work/$name.log"
    wrong=$(( wrong + 1 ))
  fi
}

# Usage: also CASE PATTERN, a further line of the same run
also() {
  local line
  line=$(grep -m1 -E "$2" "$work/$1.log")
  if [[ -n $line ]]; then
    echo "CASE $1 PASS: $line"
  else
    echo "CASE $1 FAIL: no line '$2' in $work/$1.log"
    wrong=$(( wrong + 1 ))
  fi
}

# ----------------------------------------------------------------------------
# Stand-in checks
# ----------------------------------------------------------------------------

export OWN_CHECKS_MAKEFILE=tests/cases/own_checks.mk
row='fake:setup_func_SS  WNS -37.1 ps\n'

expect pending_item    0 '^PENDING +fake:setup_func_SS: WNS -37.1 ps' "$row" fake=setup-fails
expect item_not_listed 1 '^FAIL +fake:hold_func_SS: WNS -2.0 ps'      "$row" fake=both-fail
expect unknown_state   1 '^FAIL +fake: verdict line not understood'   "$row" fake=unknown-state
expect no_verdict      1 '^FAIL +fake: make silent-exit judged nothing \(exit 2\)' "$row" fake=silent-exit
expect stopped_early   1 '^FAIL +fake:run_early-stop: exit 1 before the closing count: Error' "$row" fake=early-stop
expect item_passes     1 '^FAIL +fake:hold_func_SS: pending, but the item passes' \
  "${row}fake:hold_func_SS  WNS -2.0 ps\n" fake=setup-fails
expect whole_check     1 '^FAIL +fake: a pending row of an own check must name its item' \
  "${row}fake  every item\n" fake=setup-fails

# ----------------------------------------------------------------------------
# Real checks without their sign-off folders, against the real pending list
# ----------------------------------------------------------------------------

unset OWN_CHECKS_MAKEFILE
export FLAT_TOP_OUT=$work/none/tsi_top FLAT_PORT_OUT=$work/none/tsi_port CHECKS_DIR=$work/checks
rows=$(grep -E '^(flat_timing|clock_tree):' signoff/pending)
expect missing_inputs  1 '^FAIL +flat_timing:run_flat_timing_func_SS: exit 1 before the closing count: FAIL input' \
  "$rows\n" flat_timing=flat-timing clock_tree=clock-tree
also   missing_inputs    '^FAIL +clock_tree:run_clock_tree_SS: exit 1 before the closing count: FAIL input'
also   missing_inputs    '^FAIL +clock_tree:core_clk_skew_SS: pending, but no run judged the item'

if [[ $wrong -ne 0 ]]; then
  echo "CASE $wrong cases wrong"
  exit 1
fi
echo "CASE every case as expected"
