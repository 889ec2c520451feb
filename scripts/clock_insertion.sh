#!/usr/bin/env bash
# Core clock insertion delay and skew of the flat design at the slow corner
#   clock_insertion.sh OUT_DIR [LIMITS]
# The inputs are those of flat_timing.sh. INJECT_LATE_NS delays one
# partition flop's clock by that much, for the check's own test.
set -u -o pipefail

fail() {
  echo "CLOCK INSERTION FAILED: $*"
  exit 1
}

[ $# -ge 1 ] || fail "usage: clock_insertion.sh OUT_DIR [LIMITS]"
out_dir=$1
limits=${2:-$(dirname "$0")/clock_insertion.limits}
script_dir=$(dirname "$0")
corner=ss_100C_1v60
mode=func
limit=${FLAT_TIME_LIMIT:-3600}
development=${DEVELOPMENT:-0}
cell_lib=${PDK_ROOT:?PDK_ROOT is not set}/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib

command -v sta > /dev/null || fail "sta is not installed"
for name in TOP_NETLIST PARTITION_NETLIST TOP_SPEF PARTITION_SPEF SDC SRAM_LIB PLL_LIB; do
  [ -n "${!name:-}" ] || fail "$name is not set"
done
inputs=("$limits" "$TOP_NETLIST" "$PARTITION_NETLIST" "$SRAM_LIB" "${PLL_LIB//CORNER/$corner}" "${SDC//MODE/$mode}" "$cell_lib")
[ "$development" = 1 ] || inputs+=("${TOP_SPEF//CORNER/$corner}" "${PARTITION_SPEF//CORNER/$corner}")
for path in "${inputs[@]}"; do
  [ -r "$path" ] || fail "$path is missing"
done
rm -rf "$out_dir"
mkdir -p "$out_dir"
start=$(date +%s)

"$script_dir/flat_timing.sh" --prepare "$out_dir" $corner | sed 's/^FLAT TIMING FAILED/CLOCK INSERTION FAILED/' \
  || fail "the partition's run-time copies could not be written"
module=${PARTITION_MODULE:-head_raster}
top_spef=$out_dir/top.$corner.spef
partition_spef=$out_dir/$module.$corner.spef
if [ "$development" = 1 ] && [ ! -r "$top_spef" -o ! -r "$partition_spef" ]; then
  echo "development run: no parasitics"
  top_spef=""
  partition_spef=""
fi

env PARTITION_NETLIST="$out_dir/$module.v" PARTITION_MODULE=$module \
  PARTITION_INSTANCES="${PARTITION_INSTANCES:-u_head0 u_head1 u_head2 u_head3}" \
  CELL_LIB="$cell_lib" PLL_LIB="${PLL_LIB//CORNER/$corner}" SDC="${SDC//MODE/$mode}" \
  TOP_SPEF="$top_spef" PARTITION_SPEF="$partition_spef" MODE=$mode CORNER=$corner ROLE=slow \
  OUT_DIR="$out_dir" LIMITS="$limits" DEVELOPMENT=$development \
  timeout $limit sta -no_init -exit -threads 1 "$script_dir/clock_insertion.tcl" > "$out_dir/session.log" 2>&1
status=$?
rm -f "$partition_spef" "$top_spef"

# The session's own warnings, as in flat timing.
expected='^Warning (198: .* module sky130_fd_sc_hd__(tapvpwrvgnd_1|fill_[0-9]+|decap_[0-9]+) not found|469: .* derating factor greater than 2\.0|1010: No common period was found between clocks)'
grep -v -E '^(OpenSTA|License|This |under |Warning|$)' "$out_dir/session.log" | grep -v -E '^(FLAT TIMING FAILED|CLOCK INSERTION (PASSED|FAILED))'
unexpected=$(grep -E '^(Warning|Error)' "$out_dir/session.log" | grep -v -E "$expected")
verdict=$(grep -E '^(FLAT TIMING FAILED|CLOCK INSERTION (PASSED|FAILED))' "$out_dir/session.log" | tail -n 1)
echo "clock insertion: $(( $(date +%s) - start )) s, log $out_dir/session.log"
[ $status -eq 124 ] && fail "the session ran past $limit s"
if [ -n "$unexpected" ]; then
  echo "$unexpected" | head -n 5
  fail "$(echo "$unexpected" | wc -l) unexpected warnings"
fi
[ -n "$verdict" ] || fail "no verdict, session exit status $status"
case "$verdict" in
  "CLOCK INSERTION PASSED"*)
    [ $status -eq 0 ] || fail "verdict passed but exit status $status"
    if [ "$development" = 1 ]; then
      echo "$verdict"
      fail "development run, nothing is signed off"
    fi
    echo "$verdict"
    exit 0 ;;
  "FLAT TIMING FAILED"*) fail "${verdict#FLAT TIMING FAILED: }" ;;
  *) echo "$verdict"; exit 1 ;;
esac
