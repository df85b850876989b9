#!/usr/bin/env bash
# link resets: a reset of one domain reaches the other domain's link flops only on its clock edges
set -u
build="${LINK_RESET_BUILD:-build/checks/link_reset}"

fail() {
  echo "FAIL link_reset: $*"
  exit 1
}

for tool in iverilog vvp; do
  command -v "$tool" > /dev/null || fail "tool $tool not found"
done

sources=$(SIM_OVERRIDE="${LINK_RESET_OVERRIDE:-}" scripts/sim_sources.sh link_reset) || { echo "$sources"; exit 1; }
test -f scripts/linkrst/link_reset_tb.sv || fail "scripts/linkrst/link_reset_tb.sv not found"

mkdir -p "$build"
if ! iverilog -g2012 -DFUNCTIONAL -s link_reset_tb -o "$build/link_reset.vvp" $sources scripts/linkrst/link_reset_tb.sv \
     > "$build/compile.log" 2>&1; then
  grep -v "sorry: constant selects" "$build/compile.log" | head -20
  fail "iverilog could not build the simulation, see $build/compile.log"
fi

timeout 900 vvp -n "$build/link_reset.vvp" > "$build/run.log" 2>&1
status=$?
grep -E "^(FAIL|link_reset:)" "$build/run.log"
test $status -eq 0 || fail "vvp ended with status $status, see $build/run.log"
grep -q "^FAIL" "$build/run.log" && exit 1
grep -q "^LINK RESET PASS$" "$build/run.log" || fail "no verdict in $build/run.log"
echo "PASS link_reset: every link reset started by the other domain fell on a clock edge"
