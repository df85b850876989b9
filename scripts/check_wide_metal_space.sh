#!/usr/bin/env bash
# wide-metal space (M1.f and Mn.f) on Metal1 to Metal5 of the final layout; see scripts/wide_metal_space.drc
set -u
build="${WIDE_BUILD:-build/checks/wide_metal_space}"
gds="${WIDE_GDS:-${FLOW_BUILD:-build/flow}/6_final.gds}"
top="${WIDE_TOP:-cleobury_rla}"
time_limit="${WIDE_TIMEOUT:-30m}"
threads="${WIDE_THREADS:-2}"
klayout="${KLAYOUT:-klayout}"
deck="$(cd "$(dirname "$0")" && pwd)/wide_metal_space.drc"

fail() {
  echo "FAIL wide_metal_space: $*"
  exit 1
}

[ -f "$deck" ] || fail "$deck not found"
[ -f "$gds" ] || fail "$gds not found"
command -v "$klayout" > /dev/null || fail "$klayout not found"
command -v timeout > /dev/null || fail "timeout not found"
mkdir -p "$build" || fail "cannot make $build"
build=$(cd "$build" && pwd)
gds=$(cd "$(dirname "$gds")" && pwd)/$(basename "$gds")

log="$build/klayout.log"
report="$build/wide_metal_space.lyrdb"
rm -f "$log" "$report"
echo "wide_metal_space: $gds, top cell $top, $threads threads, time limit $time_limit"
start=$(date +%s)
timeout --kill-after=60 "$time_limit" "$klayout" -b -r "$deck" -rd input="$gds" -rd topcell="$top" \
  -rd report="$report" -rd threads="$threads" > "$log" 2>&1
status=$?
echo "wide_metal_space: klayout ended with status $status after $(( $(date +%s) - start )) s, log $log"
if [ $status -eq 124 ] || [ $status -eq 137 ]; then
  fail "klayout ran past $time_limit"
fi
if [ $status -ne 0 ]; then
  tail -5 "$log"
  fail "klayout ended with status $status"
fi
grep -qx "wide-metal space done" "$log" || fail "klayout log ends before the last metal"
[ -f "$report" ] || fail "no report $report"

result=0
for n in 1 2 3 4 5; do
  line=$(grep -E "^M$n\.f [0-9]+$" "$log")
  [ "$(printf '%s\n' "$line" | grep -c .)" -eq 1 ] || fail "no single count line for M$n.f in $log"
  count=${line#M$n.f }
  if [ "$count" -eq 0 ]; then
    echo "PASS wide_metal_space: M$n.f no gap under 0.6 um beside a line wider than 10 um"
  else
    grep -E "^at [-0-9.]+ [-0-9.]+ on M$n$" "$log" | sed "s/^/  /"
    echo "FAIL wide_metal_space: M$n.f $count gaps under 0.6 um beside a line wider than 10 um, report $report"
    result=1
  fi
done
exit $result
