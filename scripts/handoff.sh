#!/usr/bin/env bash
# ============================================================================
# handoff.sh: hand-off views of both levels, read back
# ============================================================================

set -uo pipefail

build=${BUILD_ROOT:-build}
root=${HANDOFF_ROOT:-build/handoff}
work=${HANDOFF_WORK:-$root/work}
sta=${STA:-sta -no_init -threads ${THREADS:-2}}
openroad=${OPENROAD:-openroad -no_init -threads ${THREADS:-2}}
modes="func shift"
corners="SS TT FF"

export THREADS=${THREADS:-2}
head=$(git rev-parse --short HEAD)
[ -n "$(git status --porcelain -- scripts/handoff* mk/handoff.mk constraints flow)" ] && head="$head-dirty"

status=0
mkdir -p "$work"

# A failed step stops nothing, so that every read-back is seen
run_step() {
  local log=$1
  shift
  "$@" > "$log" 2>&1
  local result=$?
  grep -E '^(PASS|FAIL|NOTE|SLACK|BOUNDARY) ' "$log" | sed "s|^|$(basename "$log" .log): |" >> "$readback"
  # A session passes when it exits cleanly, printed a figure and failed nothing
  if [ $result -ne 0 ] || grep -q '^FAIL ' "$log" || ! grep -qE '^(PASS|SLACK) ' "$log"; then
    echo "FAIL $(basename "$log" .log): exit $result, see $log"
    status=1
  else
    echo "PASS $(basename "$log" .log)"
  fi
}

# One manifest line: file, bytes, sha256, commit, command
record() {
  local file=$1 commit=$2 command=$3
  printf '%-24s %11s  %s  %-14s %s\n' "$(basename "$file")" "$(stat -c %s "$file")" \
    "$(sha256sum "$file" | cut -d' ' -f1)" "$commit" "$command" >> "$manifest"
}

for level in tsi_port tsi_top; do
  source_dir=$build/$level
  out=$root/$level
  commit_variable=COMMIT_$level
  commit=${!commit_variable:-$head}
  mkdir -p "$out"
  manifest=$out/MANIFEST
  readback=$out/READBACK
  : > "$readback"

  # --------------------------------------------------------------------------
  # Views that the flow writes, each in a session of its own
  # --------------------------------------------------------------------------

  declare -A made_by=(
    [final.gds]="make gds LEVEL=$level (scripts/gds_merge.py)"
    [final.v]="make finish LEVEL=$level (flow/finish.tcl, write_verilog)"
    [final.spef]="make finish LEVEL=$level (flow/finish.tcl, extract_parasitics)"
  )
  declare -A target=([final.gds]=$level.gds [final.v]=$level.v [final.spef]=$level.spef)
  if [ $level = tsi_port ]; then
    made_by[$level.lef]="make views LEVEL=$level (flow/views.tcl, CORNER=LEF)"
    target[$level.lef]=$level.lef
    for corner in $corners; do
      made_by[${level}_$corner.lib]="make views LEVEL=$level (flow/views.tcl, CORNER=$corner)"
      target[${level}_$corner.lib]=${level}_$corner.lib
    done
  fi

  missing=0
  for file in "${!target[@]}"; do
    if [ ! -s "$source_dir/$file" ]; then
      echo "FAIL input: $source_dir/$file is missing"
      missing=1
    fi
  done
  if [ $missing -ne 0 ]; then
    status=1
    unset made_by target
    continue
  fi
  # An unchanged view is left in place, so that a report reading it meanwhile
  # never sees it half written
  for file in "${!target[@]}"; do
    cmp -s "$source_dir/$file" "$out/${target[$file]}" || cp "$source_dir/$file" "$out/${target[$file]}"
  done

  # --------------------------------------------------------------------------
  # Constraints of each mode, read back with the netlist and parasitics
  # --------------------------------------------------------------------------

  # The source SDC measures its reference registers on the layout, so each
  # mode's SDC is written out with them named, then read back alone
  for mode in $modes; do
    run_step "$work/$level.$mode.source.log" env LEVEL=$level BUILD_ROOT="$build" BUILD_DIR="$work" \
      MODE=$mode NETLIST="$source_dir/final.v" SPEF="$source_dir/final.spef" \
      SDC=constraints/$level.$mode.sdc SDC_OUT="$out/$level.$mode.sdc" FLOW_REPORTS="$source_dir" \
      $sta -exit scripts/handoff_timing.tcl
    if [ -s "$out/$level.$mode.sdc" ]; then
      run_step "$work/$level.$mode.readback.log" env LEVEL=$level BUILD_ROOT="$root" BUILD_DIR="$work" \
        MODE=$mode NETLIST="$out/$level.v" SPEF="$out/$level.spef" SDC="$out/$level.$mode.sdc" \
        REFERENCE="$work/$level.$mode.source.log" FLOW_REPORTS="$source_dir" \
        $sta -exit scripts/handoff_timing.tcl
    else
      echo "FAIL $level.$mode: no SDC written"
      status=1
    fi
  done

  # --------------------------------------------------------------------------
  # Layout, the partition's corner order, and its LEF as the top reads it
  # --------------------------------------------------------------------------

  if [ $level = tsi_port ]; then
    run_step "$work/$level.gds.log" python3 scripts/handoff_gds.py $level "$out/$level.gds" "$source_dir/final.def"
    run_step "$work/$level.liberty.log" python3 scripts/handoff_liberty.py \
      "$out/${level}_SS.lib" "$out/${level}_TT.lib" "$out/${level}_FF.lib"
  else
    run_step "$work/$level.gds.log" python3 scripts/handoff_gds.py $level "$out/$level.gds" "$source_dir/final.def" \
      "$build/tsi_port/final.def"
    run_step "$work/$level.lef.log" env LEVEL=$level BUILD_ROOT="$root" BUILD_DIR="$work" \
      PARTITION_DEF="$build/tsi_port/final.def" PARTITION_NETLIST="$root/tsi_port/tsi_port.v" \
      TOP_NETLIST="$out/$level.v" $openroad -exit scripts/handoff_lef.tcl
  fi

  # --------------------------------------------------------------------------
  # Manifest
  # --------------------------------------------------------------------------

  {
    echo "# $level hand-off, written $(date -u +%Y-%m-%dT%H:%MZ) at commit $head"
    echo "# database $source_dir/final.odb of commit $commit"
    stale=$(git log --format=%h --since="@$(stat -c %Y "$source_dir/final.odb")" -- flow rtl constraints scripts/gds_merge.py | tr '\n' ' ')
    [ -n "$stale" ] && echo "# commits since the database that touch its sources: $stale"
    echo "# the kit's extraction rules hold one model, so one SPEF serves SS, TT and FF"
    printf '# %-22s %11s  %-64s  %-14s %s\n' file bytes sha256 commit command
  } > "$manifest"
  for file in $(printf '%s\n' "${!target[@]}" | sort); do
    record "$out/${target[$file]}" "$commit" "${made_by[$file]}"
  done
  for mode in $modes; do
    [ -s "$out/$level.$mode.sdc" ] && record "$out/$level.$mode.sdc" "$head" \
      "make handoff (scripts/handoff_timing.tcl, write_sdc from constraints/$level.$mode.sdc)"
  done
  record "$readback" "$head" "make handoff (read-back verdicts)"
  unset made_by target
done

exit $status
