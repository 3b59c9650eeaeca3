#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# split_sim.sh: reset split simulation of the AHB handshake
# ----------------------------------------------------------------------------

set -euo pipefail

usage() {
  echo "usage: scripts/split_sim.sh" >&2
  echo "       build folder from SPLIT_SIM_DIR (default build/split_sim)," >&2
  echo "       run time-out from SPLIT_SIM_TIMEOUT (default 40 s)" >&2
  exit 2
}

fail() {
  echo "split_sim: FAIL $*"
  exit 1
}

[ $# -eq 0 ] || usage
repo=$(cd "$(dirname "$0")/.." && pwd)
cd "$repo"
out_dir=${SPLIT_SIM_DIR:-build/split_sim}
sim_timeout=${SPLIT_SIM_TIMEOUT:-40}
build_timeout=300
top=core_reset_split_tb
bench=$repo/tb/$top.sv
export TMPDIR=/tmp
start=$SECONDS

# ----------------------------------------------------------------------------
# Tools and files
# ----------------------------------------------------------------------------

for tool in verilator make python3 timeout; do
  command -v $tool > /dev/null || fail "$tool not found"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
[[ $sim_timeout =~ ^[1-9][0-9]*$ ]] || fail "SPLIT_SIM_TIMEOUT must be a whole number of seconds above zero"

cell_dir=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram_dir=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cell_models="$cell_dir/sg13g2_stdcell.v $cell_dir/sg13g2_udp.v"
sram_models="$sram_dir/RM_IHPSG13_1P_512x64_c2_bm_bist.v
             $sram_dir/RM_IHPSG13_2P_256x32_c2_bm_bist.v
             $sram_dir/RM_IHPSG13_1P_core_behavioral_bm_bist.v
             $sram_dir/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"

[ -s design.json ] || fail "design.json is missing or empty"
rtl_files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') ||
  fail "no file list in design.json"
[ -n "$rtl_files" ] || fail "the file list in design.json is empty"
for file in $rtl_files "$bench" $cell_models $sram_models; do
  [ -s "$file" ] || fail "$file is missing or empty"
done

mkdir -p "$out_dir"
out_dir=$(cd "$out_dir" && pwd)
rm -rf "$out_dir/obj"
rm -f "$out_dir/build.log" "$out_dir/run.log" "$out_dir/waivers.vlt"

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

# The kit models carry timing checks and a width mismatch that do not concern
# this bench, and the bench's delays are computed at run time.
cat > "$out_dir/waivers.vlt" <<EOF
\`verilator_config
lint_off -rule SPECIFYIGN -file "$cell_dir/*"
lint_off -rule SPECIFYIGN -file "$sram_dir/*"
lint_off -rule WIDTHTRUNC -file "$sram_dir/*"
lint_off -rule ZERODLY -file "$bench"
EOF

library_options=""
for file in $cell_models; do
  library_options="$library_options -v $file"
done

status=0
timeout $build_timeout verilator --binary --timing -j 4 --top-module $top \
  --timescale 1ns/1ps +define+FUNCTIONAL --Mdir "$out_dir/obj" -o $top \
  "$out_dir/waivers.vlt" $rtl_files "$bench" $library_options $sram_models \
  > "$out_dir/build.log" 2>&1 || status=$?
if [ $status -ne 0 ]; then
  grep -e '%Error' -e '%Warning' "$out_dir/build.log" | head -20 || true
  [ $status -eq 124 ] && fail "build timed out after $build_timeout s, see $out_dir/build.log"
  fail "build failed with status $status, see $out_dir/build.log"
fi
[ -x "$out_dir/obj/$top" ] || fail "no simulation binary in $out_dir/obj"

# ----------------------------------------------------------------------------
# Run and results
# ----------------------------------------------------------------------------

log=$out_dir/run.log
run_start=$EPOCHREALTIME
status=0
timeout $sim_timeout "$out_dir/obj/$top" > "$log" 2>&1 || status=$?
run_end=$EPOCHREALTIME
run_time=$(python3 -c 'import sys; print("%.2f" % (float(sys.argv[2]) - float(sys.argv[1])))' "$run_start" "$run_end")
grep -e '^PASS ' -e '^FAIL ' -e '^NOTE ' -e '^SUMMARY ' -e '^BENCH ' "$log" || true
echo "split_sim: simulation ran $run_time s, build and run $((SECONDS - start)) s"

[ $status -eq 124 ] && fail "simulation timed out after $sim_timeout s, see $log"
[ $status -eq 0 ] || fail "simulation exited with status $status, see $log"
grep -q '^SUMMARY [0-9]* checks' "$log" || fail "the simulation did not reach its end, see $log"
checks=$(grep -c -e '^PASS ' -e '^FAIL ' "$log" || true)
failures=$(grep -c '^FAIL ' "$log" || true)
[ "$checks" -gt 0 ] || fail "no check ran, see $log"
[ "$failures" -eq 0 ] || fail "$failures of $checks checks failed, see $log"
grep -q '^BENCH PASS$' "$log" || fail "the bench did not report a pass, see $log"
echo "split_sim: $checks checks passed"
echo "split_sim: PASS"
