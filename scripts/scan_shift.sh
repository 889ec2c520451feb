#!/usr/bin/env bash
# Scan shift simulation of a partition, or with --top of the top with its partitions' netlists
set -u -o pipefail

fail() {
  echo "SCAN SHIFT FAILED: $*"
  exit 1
}

models=${PDK_ROOT:?PDK_ROOT is not set}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
pll_model=ip/ouzel_pll/ouzel_pll_model.sv
if [ "${1:-}" = --top ]; then
  shift
  [ $# -ge 3 ] || fail "usage: scan_shift_top.sh TOP_ODB PARTITION_ODB OUT_DIR [CHAIN_TO_BREAK]"
  odb=$1
  settings=flow/ouzel_hmr/settings.tcl
  partition_odb=$2
  partition_settings=flow/head_raster/settings.tcl
  out_dir=$3
  inputs=("$odb" "$settings" "$partition_odb" "$partition_settings" "$pll_model")
  limit=${SCAN_TIME_LIMIT:-2400}
  extra=256
else
  [ $# -ge 3 ] || fail "usage: scan_shift.sh ODB SETTINGS OUT_DIR [CHAIN_TO_BREAK]"
  odb=$1
  settings=$2
  partition_odb=
  out_dir=$3
  inputs=("$odb" "$settings")
  limit=${SCAN_TIME_LIMIT:-1200}
  extra=512
fi
break_chain=${4:-}

for tool in openroad iverilog vvp; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
for file in "${inputs[@]}" "$models/primitives.v" "$models/sky130_fd_sc_hd.v"; do
  [ -r "$file" ] || fail "$file is missing"
done
rm -rf "$out_dir"
mkdir -p "$out_dir"
start=$(date +%s)

# partition netlist and chain lengths for the top
partition_chains=
partition_netlists=()
if [ -n "$partition_odb" ]; then
  if ! env ODB="$partition_odb" SETTINGS="$partition_settings" OUT_DIR="$out_dir/partition" \
      timeout $limit openroad -no_init -exit -threads 1 scripts/scan_shift.tcl > "$out_dir/partition.log" 2>&1; then
    tail -n 5 "$out_dir/partition.log"
    fail "the partition's netlist and chains could not be written"
  fi
  grep -q '^netlist ' "$out_dir/partition.log" || fail "openroad stopped before the partition's netlist was written"
  grep -E '^chain' "$out_dir/partition.log" | sed 's/^/partition /'
  partition_chains=$out_dir/partition/chains.txt
  partition_netlists=("$pll_model" "$out_dir/partition/netlist.v")
fi

# netlist, chain lengths and port map
if ! env ODB="$odb" SETTINGS="$settings" OUT_DIR="$out_dir" ${partition_chains:+PARTITION_CHAINS=$partition_chains} \
    ${break_chain:+BREAK_CHAIN=$break_chain} \
    timeout $limit openroad -no_init -exit -threads 1 scripts/scan_shift.tcl > "$out_dir/netlist.log" 2>&1; then
  tail -n 5 "$out_dir/netlist.log"
  fail "netlist and chains could not be written"
fi
grep -q '^netlist ' "$out_dir/netlist.log" || fail "openroad stopped before the netlist was written"
grep -E '^(chain|broken link)' "$out_dir/netlist.log"

# The kit's models are read functional, with a unit delay on every flop and
# latch output: without it a flop behind a clock gate samples its scan data
# after its predecessor has already changed.
if ! iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY='#1' -DSCAN_EXTRA=$extra -I "$out_dir" -s scan_shift_tb \
    -o "$out_dir/bench.vvp" "$models/primitives.v" "$models/sky130_fd_sc_hd.v" "${partition_netlists[@]}" \
    "$out_dir/netlist.v" scripts/scan_shift_tb.sv > "$out_dir/compile.log" 2>&1; then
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
