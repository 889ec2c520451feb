#!/usr/bin/env bash
# White-box reset crossing bench of the top RTL
#   crossing_sim.sh OUT_DIR [RTL_DIR]
set -u -o pipefail

fail() {
  echo "CROSSING SIM FAILED: $*"
  exit 1
}

[ $# -ge 1 ] || fail "usage: crossing_sim.sh OUT_DIR [RTL_DIR]"
out_dir=$1
rtl_dir=${2:-rtl}
kit_sram=${PDK_ROOT:?PDK_ROOT is not set}/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
pll_model=ip/ouzel_pll/ouzel_pll_model.sv
clock_gate_model=scripts/xsim_sdlclkp.sv
bench_files="tb/ouzel_tb_pkg.sv tb/apb_master.sv tb/row_sink.sv tb/crossing_tb.sv"
tests="coresplit apbtear"
limit=${CROSSING_TIME_LIMIT:-600}

for tool in verilator python3; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
for file in designs/ouzel_hmr.json "$kit_sram" "$pll_model" "$clock_gate_model" "$rtl_dir/ouzel_pll.sv" $bench_files; do
  [ -r "$file" ] || fail "$file is missing"
done
rm -rf "$out_dir"
mkdir -p "$out_dir"
start=$(date +%s)

# RTL list of the top, without the PLL stub
rtl_files=$(python3 -c 'import json, sys
files = json.load(open("designs/ouzel_hmr.json"))["files"]
print(" ".join(sys.argv[1] + f[3:] for f in files if f.startswith("rtl/") and f != "rtl/ouzel_pll.sv"))' "$rtl_dir") \
  || fail "designs/ouzel_hmr.json could not be read"
for file in $rtl_files; do
  [ -r "$file" ] || fail "$file is missing"
done

# The same run-time copy of the kit's SRAM model as the four-state
# simulation's, with mem declared before its first use and no report of
# each access.
sram=$out_dir/sky130_sram_2kbyte_1rw1r_32x512_8.v
sed -e '/^reg \[DATA_WIDTH-1:0\] *mem \[0:RAM_DEPTH-1\];/d' \
    -e 's/^  reg  csb0_reg;/  reg [DATA_WIDTH-1:0] mem [0:RAM_DEPTH-1];\n&/' \
    -e 's/^  parameter VERBOSE = 1 ;/  parameter VERBOSE = 0 ;/' "$kit_sram" > "$sram"
[ "$(grep -c 'mem \[0:RAM_DEPTH-1\];' "$sram")" = 1 ] && grep -q 'parameter VERBOSE = 0 ;' "$sram" \
  && [ "$(grep -n 'mem \[0:RAM_DEPTH-1\];' "$sram" | cut -d: -f1)" -lt "$(grep -n -m 1 'always' "$sram" | cut -d: -f1)" ] \
  || fail "the SRAM model copy could not be patched"

# Verilator, as sign-off builds the top-level bench, since the runs force a
# flop inside the design and time its reset crossings to the picosecond.
timeout $limit verilator --binary --timing -j 4 --threads 1 -Wno-fatal -Wno-lint -Wno-style \
  --timescale 1ns/1ps --top-module crossing_tb -Mdir "$out_dir/obj" \
  $bench_files $rtl_files "$pll_model" "$clock_gate_model" "$sram" > "$out_dir/build.log" 2>&1
status=$?
[ $status -eq 124 ] && fail "the bench build ran past $limit s"
if [ $status -ne 0 ]; then
  grep -m 10 -i error "$out_dir/build.log"
  fail "the bench did not build"
fi
[ -x "$out_dir/obj/Vcrossing_tb" ] || fail "no bench executable written"

# Each run has a bring-up of its own, so a hang in one leaves the other.
failed=""
for test in $tests; do
  log=$out_dir/$test.log
  timeout $limit "$out_dir/obj/Vcrossing_tb" +test=$test > "$log" 2>&1
  status=$?
  grep -v '^- \|finish called' "$log"
  if [ $status -eq 124 ]; then
    echo "CROSSING SIM MISS $test: ran past $limit s"
  elif [ $status -ne 0 ]; then
    echo "CROSSING SIM MISS $test: exited with status $status"
  elif grep -q '^CROSSING FAIL' "$log"; then
    echo "CROSSING SIM MISS $test: the bench reported a failure"
  elif ! grep -q '^CROSSING PASS' "$log"; then
    echo "CROSSING SIM MISS $test: no verdict in the log"
  else
    continue
  fi
  failed="$failed $test"
done
echo "crossing simulation: $(( $(date +%s) - start )) s"
[ -z "$failed" ] || fail "runs$failed"
echo "CROSSING SIM PASSED: $tests"
