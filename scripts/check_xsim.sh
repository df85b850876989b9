#!/usr/bin/env bash
# four-state simulation: no control output is unknown after both resets
set -u
build="${XSIM_BUILD:-build/checks/xsim}"

fail() {
  echo "FAIL xsim: $*"
  exit 1
}

for tool in iverilog vvp; do
  command -v "$tool" > /dev/null || fail "tool $tool not found"
done

# design files and models, with any of XSIM_OVERRIDE standing in for the file of its name
sources=$(SIM_OVERRIDE="${XSIM_OVERRIDE:-}" scripts/sim_sources.sh xsim) || { echo "$sources"; exit 1; }
test -f scripts/xsim/xsim_tb.sv || fail "scripts/xsim/xsim_tb.sv not found"

# compile and run
mkdir -p "$build"
if ! iverilog -g2012 -DFUNCTIONAL -s xsim_tb -o "$build/xsim.vvp" $sources scripts/xsim/xsim_tb.sv > "$build/compile.log" 2>&1; then
  grep -v "sorry: constant selects" "$build/compile.log" | head -20
  fail "iverilog could not build the simulation, see $build/compile.log"
fi

timeout 900 vvp -n "$build/xsim.vvp" > "$build/run.log" 2>&1
status=$?
grep -E "^(FAIL|xsim:)" "$build/run.log"
test $status -eq 0 || fail "vvp ended with status $status, see $build/run.log"
grep -q "^FAIL" "$build/run.log" && exit 1
grep -q "^XSIM PASS$" "$build/run.log" || fail "no verdict in $build/run.log"
echo "PASS xsim: no control output unknown after reset"
