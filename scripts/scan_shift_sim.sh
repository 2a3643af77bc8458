#!/usr/bin/env bash
# ============================================================================
# scan_shift_sim.sh: scan shift simulation of the stitched netlist
# ============================================================================

set -euo pipefail

level=${1:-${LEVEL:-tsi_port}}
build_root=${BUILD_ROOT:-build}
stage=${SCAN_STAGE:-place}
threads=${THREADS:-4}
case_file=${CASE:-}
work=$build_root/$level/scan_sim_$stage${case_file:+_case}
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
declare -A databases=(
  [tsi_port]=${PORT_DB:-$build_root/tsi_port/$stage.odb}
  [tsi_top]=${TOP_DB:-$build_root/tsi_top/$stage.odb}
)

mkdir -p "$work"

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

levels=tsi_port
if [[ $level == tsi_top ]]; then
  levels="tsi_port tsi_top"
fi
for input_level in $levels; do
  for input in "${databases[$input_level]}" "$build_root/$input_level/scan_chains.txt"; do
    if [[ ! -r $input ]]; then
      echo "FAIL input: $input is missing"
      echo "VERDICT input_$level FAIL $input is missing"
      echo "0 passed, 1 failed"
      exit 1
    fi
  done
done
echo "SCAN $level databases: $(for input_level in $levels; do printf '%s ' "${databases[$input_level]}"; done)"

# ----------------------------------------------------------------------------
# Netlists from the stitched databases
# ----------------------------------------------------------------------------

cat > "$work/netlist.tcl" <<'EOF'
read_db $env(DATABASE)
if {$env(CASE) ne ""} {
  source $env(CASE)
}
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set signals [lsearch -all -inline -not -regexp [lmap mterm [$master getMTerms] {$mterm getSigType}] {POWER|GROUND}]
  if {[llength $signals] == 0} {
    lappend physical [$master getName]
  }
}
write_verilog -remove_cells [lsort -unique $physical] $env(NETLIST)
EOF

netlists=()
for netlist_level in $levels; do
  netlist_case=""
  if [[ $netlist_level == "$level" ]]; then
    netlist_case=$case_file
  fi
  DATABASE=${databases[$netlist_level]} NETLIST=$work/$netlist_level.v CASE=$netlist_case \
    openroad -no_init -threads "$threads" -exit "$work/netlist.tcl" > "$work/netlist_$netlist_level.log" 2>&1
  grep '^CASE ' "$work/netlist_$netlist_level.log" || true
  netlists+=("$work/$netlist_level.v")
done

# ----------------------------------------------------------------------------
# Cell models from the Liberty functions
# ----------------------------------------------------------------------------

# The clock gate has no function in Liberty; its own model comes from tb/cells.
if [[ ! -s $work/cells.v ]]; then
  reads=""
  for vt in LVT RVT SLVT; do
    for group in AO INVBUF OA SIMPLE; do
      reads+="read_liberty -ignore_miss_func $(ls "$lib_dir"/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz | head -1); "
    done
    reads+="read_liberty -ignore_miss_func $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib; "
  done
  yosys -q -p "$reads write_verilog -noattr $work/cells.v" > "$work/cells.log" 2>&1
fi

# ----------------------------------------------------------------------------
# Chain lengths from the stitch reports
# ----------------------------------------------------------------------------

chain_lengths() {
  awk '/^chain +length/ { table = 1; next } table && NF == 0 { exit } table { print $2 }' "$1"
}

mapfile -t lengths < <(chain_lengths "$build_root/$level/scan_chains.txt")
if [[ $level == tsi_top ]]; then
  mapfile -t port_lengths < <(chain_lengths "$build_root/tsi_port/scan_chains.txt")
  ports=$(grep -c '^ *tsi_port ' "$work/tsi_top.v")
  for chain in 0 1 2 3; do
    lengths[chain]=$(( lengths[chain] + ports * port_lengths[chain] ))
  done
fi
if [[ ${#lengths[@]} -ne 4 ]]; then
  echo "VERDICT input_$level FAIL ${#lengths[@]} chain lengths read from the stitch reports, 4 expected"
  echo "0 passed, 1 failed"
  exit 1
fi
echo "SCAN $level chains ${lengths[*]}"

# ----------------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------------

start=$SECONDS
verilator --binary --timing -j "$threads" --build-jobs "$threads" \
  -Wno-fatal -Wno-lint -Wno-style -Wno-PINMISSING \
  --top-module scan_shift_tb -DSCAN_TOP="$level" \
  -GLENGTH0="${lengths[0]}" -GLENGTH1="${lengths[1]}" -GLENGTH2="${lengths[2]}" -GLENGTH3="${lengths[3]}" \
  --Mdir "$work/obj" -o scan_shift_tb \
  "$work/cells.v" tb/cells/ICGx1_ASAP7_75t_R.sv rtl/macros/*.sv "${netlists[@]}" tests/scan/scan_shift_tb.sv \
  > "$work/build.log" 2>&1
echo "SCAN build $(( SECONDS - start )) s"

start=$SECONDS
"$work/obj/scan_shift_tb" | tee "$work/scan_sim.log"
echo "SCAN run $(( SECONDS - start )) s"

# ----------------------------------------------------------------------------
# Verdict of each chain
# ----------------------------------------------------------------------------

passed=0
failed=0
for chain in 0 1 2 3; do
  line=$(grep -m1 "^SCAN chain $chain length " "$work/scan_sim.log" || true)
  if [[ -z $line ]]; then
    echo "VERDICT scan_chain${chain}_$level FAIL no result in $work/scan_sim.log"
    failed=$(( failed + 1 ))
  elif [[ $line =~ :\ ([0-9]+)\ bits\ checked,\ 0\ wrong$ && ${lengths[chain]} -gt 0 ]]; then
    echo "VERDICT scan_chain${chain}_$level PASS ${line#SCAN chain $chain }"
    passed=$(( passed + 1 ))
  else
    echo "VERDICT scan_chain${chain}_$level FAIL ${line#SCAN chain $chain }"
    failed=$(( failed + 1 ))
  fi
done
echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]] && grep -q '^SCAN PASS' "$work/scan_sim.log"
