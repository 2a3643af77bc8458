#!/usr/bin/env bash
# ============================================================================
# scan_select.sh: scan flops load SI while scan_en is held
# ============================================================================

set -euo pipefail

level=${1:-${LEVEL:-tsi_port}}
build_root=${BUILD_ROOT:-build}
netlist=${NETLIST:-$build_root/$level/final.v}
port_netlist=${PORT_NETLIST:-$build_root/tsi_port/final.v}
work=${WORK:-$build_root/checks/scan_select_$level}
timeout=${SAT_TIMEOUT:-1800}
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
export TMPDIR=${TMPDIR:-/tmp}

rm -rf "$work"
mkdir -p "$work"

passed=0
failed=0

verdict() {
  if [[ $2 -eq 0 ]]; then
    echo "PASS $1: $3"
    echo "VERDICT $1 PASS $3"
    passed=$(( passed + 1 ))
  else
    echo "FAIL $1: $3"
    echo "VERDICT $1 FAIL $3"
    failed=$(( failed + 1 ))
  fi
}

finish() {
  echo "$passed passed, $failed failed"
  if [[ $failed -eq 0 && $passed -gt 0 ]]; then
    exit 0
  fi
  exit 1
}

# A proof passes only on the solver's own success line
proved() {
  [[ $1 -eq 0 ]] && grep -q 'SAT proof finished - no model found: SUCCESS!' "$2"
}

inputs=("$netlist")
if [[ $level == tsi_top ]]; then
  inputs+=("$port_netlist")
fi
for input in "${inputs[@]}"; do
  if [[ ! -r $input ]]; then
    verdict input_$level 1 "$input is missing"
    finish
  fi
done

seq_libs=()
for vt in LVT RVT SLVT; do
  seq_libs+=("$lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib")
done

# ----------------------------------------------------------------------------
# Next state of every scan flop of the kit
# ----------------------------------------------------------------------------

# The output of a kit scan flop after the clock edge is its ff group's
# next_state, and with SE at 1 it must be the inverse of SI (the flops
# drive QN) for any D and SI.
awk '
  function emit() {
    if (cell !~ /^SDFH/) {
      return
    }
    if (state == "" || next_state == "" || output_function != state) {
      print cell ": no next_state that drives an output" > "/dev/stderr"
      exit 1
    }
    expression = next_state
    gsub(/\*/, "\\&", expression)
    gsub(/\+/, "|", expression)
    gsub(/D/, "data", expression)
    gsub(/SI/, "scan", expression)
    gsub(/SE/, "1'\''b1", expression)
    rest = expression
    gsub(/data|scan|1.b1/, "", rest)
    if (rest ~ /[A-Za-z]/) {
      print cell ": unexpected name in next_state " next_state > "/dev/stderr"
      exit 1
    }
    print "  // " cell ": " next_state
    print "  always @* assert ((" expression ") == !scan);"
  }
  BEGIN {
    print "module scan_flop_next_state (data, scan);"
    print "  input data;"
    print "  input scan;"
  }
  /^  cell \(/ {
    emit()
    cell = $0
    sub(/.*cell \(/, "", cell)
    sub(/\).*/, "", cell)
    state = ""; next_state = ""; output_function = ""
    next
  }
  cell !~ /^SDFH/ { next }
  /^      function :/ {
    output_function = $0
    sub(/^[^"]*"/, "", output_function)
    sub(/".*/, "", output_function)
    next
  }
  /^    ff \(/ {
    state = $0
    sub(/.*ff \(/, "", state)
    sub(/,.*/, "", state)
    next
  }
  /^      next_state :/ {
    next_state = $0
    sub(/^[^"]*"/, "", next_state)
    sub(/".*/, "", next_state)
    next
  }
  END {
    emit()
    print "endmodule"
  }
' "${seq_libs[@]}" > "$work/next_state.v"

masters=$(grep -c 'always @\* assert' "$work/next_state.v" || true)
status=0
yosys -l "$work/next_state.log" -p "
  read_verilog -formal $work/next_state.v
  proc
  chformal -lower
  sat -prove-asserts -timeout $timeout -verify" > /dev/null 2>&1 || status=$?
proved $status "$work/next_state.log" && status=0 || status=1
if [[ $masters -eq 0 ]]; then
  status=1
fi
verdict next_state_$level $status "next state of $masters scan flop masters of the kit's Liberty against SI, with SE at 1"

# ----------------------------------------------------------------------------
# Scan enable at every scan flop
# ----------------------------------------------------------------------------

# Each scan flop becomes a model without state that asserts its SE pin. At
# the top each partition instance asserts its scan_en pin, and the
# partition's own proof covers what lies behind it.
sed -n 's/^  \/\/ \(SDFH[A-Za-z0-9_]*\):.*/\1/p' "$work/next_state.v" | while read -r master; do
  printf 'module %s (QN, CLK, D, SE, SI);\n  output QN;\n  input CLK, D, SE, SI;\n  always @* assert (SE);\nendmodule\n\n' "$master"
done > "$work/scan_flops.v"

partition_read=""
if [[ $level == tsi_top ]]; then
  awk '
    /^module tsi_port / { header = 1 }
    header && /^ *(wire|[A-Za-z0-9_]+_ASAP7_75t_|fakeregfile)/ { exit }
    header { print }
  ' "$port_netlist" > "$work/partition.v"
  printf '  always @* assert (scan_en);\nendmodule\n' >> "$work/partition.v"
  partition_read="read_verilog -formal $work/partition.v"
fi

reads=""
for vt in LVT RVT SLVT; do
  for group in AO INVBUF OA SIMPLE; do
    reads+="read_liberty -ignore_miss_func $(ls "$lib_dir"/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz | head -1)
"
  done
done

flops=$(grep -cE '^ *SDFH[A-Za-z0-9_]* ' "$netlist" || true)
partitions=$(grep -cE '^ *tsi_port ' "$netlist" || true)
expected=$(( flops + partitions ))

# Other sequential cells and the register files stay black boxes, so their
# outputs are free and the proof holds in every state.
cat > "$work/proof.ys" <<EOF
read_liberty -lib ${seq_libs[*]}
read_verilog -formal -overwrite $work/scan_flops.v
$reads
read_liberty -lib $lib_dir/fakeregfile_64x64.lib $lib_dir/fakeregfile_128x64.lib
$partition_read
read_verilog $netlist
hierarchy -check -top $level
proc
flatten
chformal -lower
opt_clean
tee -o $work/asserts.txt select -count t:\$assert
select -set cone t:\$assert %ci*
sat -prove-asserts -set scan_en 1 -ignore_unknown_cells -timeout $timeout -verify @cone
EOF

start=$SECONDS
status=0
yosys -l "$work/proof.log" -s "$work/proof.ys" > /dev/null 2>&1 || status=$?
proved $status "$work/proof.log" && status=0 || status=1
asserted=$(grep -oE '^[0-9]+ objects' "$work/asserts.txt" | grep -oE '^[0-9]+' || echo 0)
if [[ $flops -eq 0 || $asserted -ne $expected ]]; then
  status=1
fi
detail="$flops scan flops and $partitions partition pins of $netlist, $asserted of $expected SE asserted"
detail+=" with scan_en at 1, $(( SECONDS - start )) s"
if [[ $status -ne 0 ]]; then
  detail+=": $(grep -m1 -E 'ERROR|timed out' "$work/proof.log" || echo "no success line in $work/proof.log")"
fi
verdict scan_select_$level $status "$detail"

finish
