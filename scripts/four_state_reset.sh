#!/usr/bin/env bash
# ============================================================================
# four_state_reset.sh: Icarus check for unknown outputs after reset
# ============================================================================

set -euo pipefail

build_root=${BUILD_ROOT:-build}
case_file=${CASE:-}
work=$build_root/checks/four_state${case_file:+_case}
rtl_dir=rtl

rm -rf "$work"
mkdir -p "$work"

# ----------------------------------------------------------------------------
# RTL copy with the case patch
# ----------------------------------------------------------------------------

if [[ -n $case_file ]]; then
  cp -r rtl "$work/rtl"
  patch -d "$work" -p1 --no-backup-if-mismatch < "$case_file"
  rtl_dir=$work/rtl
fi

# ----------------------------------------------------------------------------
# Elaborated RTL netlist
# ----------------------------------------------------------------------------

# Icarus 13 rejects packed array parameters (egress_framer, scrambler) and
# named struct assignment patterns (mapper), so the RTL goes through Yosys
# first. After proc every if becomes a mux, which passes an X select on
# where the RTL would take the else branch: the check is the stricter one.
sources=("$rtl_dir"/tsi_pkg.sv "$rtl_dir"/common/*.sv "$rtl_dir"/macros/*.sv tb/cells/*.sv \
  "$rtl_dir"/port/*.sv "$rtl_dir"/top/*.sv)
blackboxes="--blackboxed-module fakeregfile_64x64 --blackboxed-module fakeregfile_128x64"
blackboxes+=" --blackboxed-module ICGx1_ASAP7_75t_R"

start=$SECONDS
yosys -q -l "$work/yosys.log" -p "
  read_slang --top tsi_top --ignore-assertions $blackboxes ${sources[*]}
  hierarchy -top tsi_top
  proc
  memory_collect
  bwmuxmap
  opt_clean
  write_verilog -noattr $work/tsi_top.v" > /dev/null
echo "FOUR-STATE netlist $(( SECONDS - start )) s"

# ----------------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------------

start=$SECONDS
iverilog -g2012 -s four_state_tb -o "$work/four_state_tb.vvp" \
  tests/four_state/four_state_tb.sv "$work/tsi_top.v" "$rtl_dir"/macros/*.sv tb/cells/*.sv \
  > "$work/build.log" 2>&1
echo "FOUR-STATE build $(( SECONDS - start )) s"

start=$SECONDS
vvp -n "$work/four_state_tb.vvp" | tee "$work/four_state.log"
echo "FOUR-STATE run $(( SECONDS - start )) s"

figure=$(grep -m1 '^FOUR-STATE samples' "$work/four_state.log" | sed 's/^FOUR-STATE //')
if grep -q '^FOUR-STATE PASS' "$work/four_state.log"; then
  echo "VERDICT four_state PASS $figure"
  echo "1 passed, 0 failed"
else
  echo "VERDICT four_state FAIL ${figure:-no sample count}"
  echo "0 passed, 1 failed"
  exit 1
fi
