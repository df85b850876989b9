#!/usr/bin/env bash
# ramp selection for the transform: the count of complete ramps since the last selected one
# decides while the engine is already free
set -u
build="${SPECTRUM_SELECT_BUILD:-build/checks/spectrum_select}"

fail() {
  echo "FAIL spectrum_select: $*"
  exit 1
}

for tool in iverilog vvp timeout; do
  command -v "$tool" > /dev/null || fail "tool $tool not found"
done

sources=$(SIM_OVERRIDE="${SPECTRUM_SELECT_OVERRIDE:-}" scripts/sim_sources.sh spectrum_select) || { echo "$sources"; exit 1; }
test -f scripts/select/spectrum_select_tb.sv || fail "scripts/select/spectrum_select_tb.sv not found"

mkdir -p "$build"
if ! iverilog -g2012 -DFUNCTIONAL -s spectrum_select_tb -o "$build/spectrum_select.vvp" $sources \
     scripts/select/spectrum_select_tb.sv > "$build/compile.log" 2>&1; then
  grep -v "sorry: constant selects" "$build/compile.log" | head -20
  fail "iverilog could not build the simulation, see $build/compile.log"
fi

timeout 600 vvp -n "$build/spectrum_select.vvp" > "$build/run.log" 2>&1
status=$?
grep -E "^(FAIL|spectrum_select:)" "$build/run.log"
test $status -eq 0 || fail "vvp ended with status $status, see $build/run.log"
grep -q "^FAIL" "$build/run.log" && exit 1
grep -q "^SPECTRUM SELECT PASS$" "$build/run.log" || fail "no verdict in $build/run.log"
echo "PASS spectrum_select: every ramp's selected bit followed the count of complete ramps and the engine's state"
