#!/usr/bin/env bash
# Scan shift simulation of the top with its partitions' netlists
#   scan_shift_top.sh TOP_ODB PARTITION_ODB OUT_DIR [CHAIN_TO_BREAK]
set -u -o pipefail

fail() {
  echo "SCAN SHIFT FAILED: $*"
  exit 1
}

[ $# -ge 3 ] || fail "usage: scan_shift_top.sh TOP_ODB PARTITION_ODB OUT_DIR [CHAIN_TO_BREAK]"
top_odb=$1
partition_odb=$2
out_dir=$3
break_chain=${4:-}
models=${PDK_ROOT:?PDK_ROOT is not set}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
pll_model=ip/ouzel_pll/ouzel_pll_model.sv
limit=${SCAN_TIME_LIMIT:-2400}

for tool in openroad iverilog vvp; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
for file in "$top_odb" "$partition_odb" flow/ouzel_hmr/settings.tcl flow/head_raster/settings.tcl \
    "$pll_model" "$models/primitives.v" "$models/sky130_fd_sc_hd.v"; do
  [ -r "$file" ] || fail "$file is missing"
done
rm -rf "$out_dir"
mkdir -p "$out_dir"
start=$(date +%s)

# partition netlist and chain lengths
if ! env STEP=partition ODB="$partition_odb" SETTINGS=flow/head_raster/settings.tcl OUT_DIR="$out_dir" \
    timeout $limit openroad -no_init -exit -threads 1 scripts/scan_shift_top.tcl > "$out_dir/partition.log" 2>&1; then
  tail -n 5 "$out_dir/partition.log"
  fail "the partition's netlist and chains could not be written"
fi
grep -q '^netlist ' "$out_dir/partition.log" || fail "openroad stopped before the partition's netlist was written"
grep -E '^partition chain' "$out_dir/partition.log"

# top netlist, chains through the partitions and port map
if ! env STEP=top ODB="$top_odb" SETTINGS=flow/ouzel_hmr/settings.tcl OUT_DIR="$out_dir" \
    PARTITION_CHAINS="$out_dir/partition_chains.txt" ${break_chain:+BREAK_CHAIN=$break_chain} \
    timeout $limit openroad -no_init -exit -threads 1 scripts/scan_shift_top.tcl > "$out_dir/top.log" 2>&1; then
  tail -n 5 "$out_dir/top.log"
  fail "the top's netlist and chains could not be written"
fi
grep -q '^netlist ' "$out_dir/top.log" || fail "openroad stopped before the top's netlist was written"
grep -E '^(chain|broken link)' "$out_dir/top.log"

# The kit's models are read functional, with a unit delay on every flop and
# latch output, as for the partition alone.
if ! iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY='#1' -I "$out_dir" -s scan_shift_top_tb -o "$out_dir/bench.vvp" \
    "$models/primitives.v" "$models/sky130_fd_sc_hd.v" "$pll_model" "$out_dir/partition.v" "$out_dir/top.v" \
    scripts/scan_shift_top_tb.sv > "$out_dir/compile.log" 2>&1; then
  grep -m 10 -i error "$out_dir/compile.log"
  fail "the bench did not compile"
fi

timeout $limit vvp -n "$out_dir/bench.vvp" > "$out_dir/sim.log" 2>&1
status=$?
grep -E '^(chain|SCAN)' "$out_dir/sim.log"
[ $status -eq 124 ] && fail "simulation ran past $limit s"
[ $status -eq 0 ] || fail "simulation exited with status $status"
grep -q '^SCAN SHIFT PASSED' "$out_dir/sim.log" || { grep -q '^SCAN SHIFT FAILED' "$out_dir/sim.log" || fail "no verdict in the simulation log"; exit 1; }
echo "scan shift: $(( $(date +%s) - start )) s"
