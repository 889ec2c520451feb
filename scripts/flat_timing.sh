#!/usr/bin/env bash
# Flat timing of the top with its partitions, each mode at each corner
#   flat_timing.sh OUT_DIR
#   flat_timing.sh --prepare OUT_DIR CORNER    the partition's run-time copies only
# In the input paths, CORNER and MODE stand for each corner and mode.
# DEVELOPMENT=1 lets the parasitics be missing, for netlists written from
# placed databases. Such a run never passes.
set -u -o pipefail

fail() {
  echo "FLAT TIMING FAILED: $*"
  exit 1
}

prepare_only=0
if [ "${1:-}" = "--prepare" ]; then
  prepare_only=1
  shift
  [ $# -eq 2 ] || fail "usage: flat_timing.sh --prepare OUT_DIR CORNER"
  prepare_corner=$2
else
  [ $# -eq 1 ] || fail "usage: flat_timing.sh OUT_DIR"
fi
out_dir=$1
script_dir=$(dirname "$0")
limit=${FLAT_TIME_LIMIT:-3600}
development=${DEVELOPMENT:-0}
partition_module=${PARTITION_MODULE:-head_raster}
export PARTITION_MODULE=$partition_module
export PARTITION_INSTANCES=${PARTITION_INSTANCES:-u_head0 u_head1 u_head2 u_head3}
modes=${MODES:-func shift}
corners=${CORNERS:-ss_100C_1v60 ff_n40C_1v95}
cell_libs=${PDK_ROOT:?PDK_ROOT is not set}/sky130A/libs.ref/sky130_fd_sc_hd/lib

for tool in sta python3; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
for name in TOP_NETLIST PARTITION_NETLIST TOP_SPEF PARTITION_SPEF SDC SRAM_LIB PLL_LIB; do
  [ -n "${!name:-}" ] || fail "$name is not set"
done

# Inputs of one session, or the list of those missing.
inputs() {
  local mode=$1 corner=$2 path
  for path in "$TOP_NETLIST" "$PARTITION_NETLIST" "$SRAM_LIB" "${PLL_LIB//CORNER/$corner}" \
      "${SDC//MODE/$mode}" "$cell_libs/sky130_fd_sc_hd__$corner.lib"; do
    [ -r "$path" ] || echo "$path"
  done
  if [ "$development" != 1 ]; then
    for path in "${TOP_SPEF//CORNER/$corner}" "${PARTITION_SPEF//CORNER/$corner}"; do
      [ -r "$path" ] || echo "$path"
    done
  fi
}

# The partition's netlist and parasitics with bus ports, as the top connects them.
prepare_netlist() {
  mkdir -p "$out_dir"
  python3 "$script_dir/flat_timing.py" netlist "$PARTITION_NETLIST" "$partition_module" \
    "$out_dir/$partition_module.v" || fail "the partition's netlist could not be converted"
}

prepare_spef() {
  local corner=$1 partition=${PARTITION_SPEF//CORNER/$1} top=${TOP_SPEF//CORNER/$1}
  if [ "$development" = 1 ] && [ ! -r "$partition" -o ! -r "$top" ]; then
    return
  fi
  python3 "$script_dir/flat_timing.py" spef "$partition" "$out_dir/$partition_module.v.buses" \
    "$out_dir/$partition_module.$corner.spef" || fail "the partition's parasitics could not be converted"
  python3 "$script_dir/flat_timing.py" pins "$top" "$out_dir/$partition_module.v.buses" \
    "$out_dir/top.$corner.spef" || fail "the top's parasitics could not be converted"
}

if [ $prepare_only = 1 ]; then
  prepare_netlist
  prepare_spef "$prepare_corner"
  exit 0
fi

rm -rf "$out_dir"
mkdir -p "$out_dir"
start=$(date +%s)
missing=0
for corner in $corners; do
  for mode in $modes; do
    for path in $(inputs $mode $corner); do
      echo "MISS $mode $corner: $path is missing"
      missing=1
    done
  done
done
[ $missing = 0 ] || fail "inputs are missing"
[ "$development" = 1 ] && echo "development run: parasitics are read only where they exist"

prepare_netlist

session() {
  local mode=$1 corner=$2 role
  case $corner in
    ss_*) role=slow ;;
    ff_*) role=fast ;;
    *) role=typical ;;
  esac
  local spef_top=$out_dir/top.$corner.spef spef_partition=$out_dir/$partition_module.$corner.spef
  if [ "$development" = 1 ] && [ ! -r "$spef_top" -o ! -r "$spef_partition" ]; then
    spef_top=""
    spef_partition=""
  fi
  mkdir -p "$out_dir/$mode/$corner"
  env TOP_NETLIST="$TOP_NETLIST" PARTITION_NETLIST="$out_dir/$partition_module.v" \
    CELL_LIB="$cell_libs/sky130_fd_sc_hd__$corner.lib" SRAM_LIB="$SRAM_LIB" PLL_LIB="${PLL_LIB//CORNER/$corner}" \
    TOP_SPEF="$spef_top" PARTITION_SPEF="$spef_partition" SDC="${SDC//MODE/$mode}" \
    MODE=$mode CORNER=$corner ROLE=$role OUT_DIR="$out_dir/$mode/$corner" DEVELOPMENT=$development \
    timeout $limit sta -no_init -exit -threads 1 "$script_dir/flat_timing.tcl" > "$out_dir/$mode/$corner/session.log" 2>&1
  echo $? > "$out_dir/$mode/$corner/status"
}

# Two sessions at a time, the modes of one corner together.
for corner in $corners; do
  prepare_spef $corner
  for mode in $modes; do
    session $mode $corner &
  done
  wait
  rm -f "$out_dir/$partition_module.$corner.spef" "$out_dir/top.$corner.spef"
done

# Warnings that every session gives: cells without timing (taps, fill), the
# SDC's SRAM derate above 2, and clocks without a common period, which are
# asynchronous and have no path between them but bounded ones.
expected='^Warning (198: .* module sky130_fd_sc_hd__(tapvpwrvgnd_1|fill_[0-9]+|decap_[0-9]+) not found|469: .* derating factor greater than 2\.0|1010: No common period was found between clocks)'

failed=0
rows=()
for corner in $corners; do
  for mode in $modes; do
    log=$out_dir/$mode/$corner/session.log
    status=$(cat "$out_dir/$mode/$corner/status")
    grep -E '^(linked|parasitics|annotation|note|worst|MISS)' "$log" | sed "s/^/$mode $corner: /"
    grep -E '^(FLAT TIMING FAILED|Error)' "$log" | sed "s/^/$mode $corner: /"
    unexpected=$(grep -E '^(Warning|Error)' "$log" | grep -v -E "$expected")
    if [ -n "$unexpected" ]; then
      echo "MISS $mode $corner: $(echo "$unexpected" | wc -l) unexpected warnings, first: $(echo "$unexpected" | head -n 1)"
    fi
    figures=$(grep '^FIGURES ' "$log")
    verdict=$(grep '^VERDICT ' "$log")
    number='-?[0-9]+\.[0-9]+|INF|-INF'
    if [ $status -eq 124 ]; then
      rows+=("$mode $corner - - - - - - ERROR(time-out)")
      failed=1
    elif [ $status -ne 0 ] || [ -z "$verdict" ]; then
      rows+=("$mode $corner - - - - - - ERROR(status-$status)")
      failed=1
    elif ! echo "$figures" | grep -q -E "^FIGURES $mode $corner setup_wns ($number) setup_tns ($number) setup_violations [0-9]+ hold_wns ($number) hold_tns ($number) hold_violations [0-9]+$"; then
      echo "MISS $mode $corner: figures line not understood: $figures"
      rows+=("$mode $corner - - - - - - ERROR(figures)")
      failed=1
    else
      read -r _ _ _ _ setup_wns _ setup_tns _ setup_violations _ hold_wns _ hold_tns _ hold_violations <<< "$figures"
      result=$(echo "$verdict" | cut -d ' ' -f 4)
      [ -n "$unexpected" ] && result=FAIL
      [ "$result" = PASS ] || failed=1
      rows+=("$mode $corner $setup_wns $setup_tns $setup_violations $hold_wns $hold_tns $hold_violations $result")
    fi
  done
done

echo
printf "%-6s %-14s %9s %11s %6s %9s %11s %6s  %s\n" mode corner "setup WNS" "setup TNS" count "hold WNS" "hold TNS" count verdict
for row in "${rows[@]}"; do
  printf "%-6s %-14s %9s %11s %6s %9s %11s %6s  %s\n" $row
done
echo "paths in $out_dir/MODE/CORNER/{setup,hold}.paths.txt"
echo "flat timing: $(( $(date +%s) - start )) s"
if [ $failed = 0 ]; then
  if [ "$development" = 1 ]; then
    echo "FLAT TIMING FAILED: development run, nothing is signed off"
    exit 1
  fi
  echo "FLAT TIMING PASSED: ${#rows[@]} mode and corner sessions"
  exit 0
fi
echo "FLAT TIMING FAILED: $(printf '%s\n' "${rows[@]}" | grep -v -c ' PASS$') of ${#rows[@]} sessions"
exit 1
