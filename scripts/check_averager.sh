#!/usr/bin/env bash
# unit check of the cross-ramp averager against the testbench's reference model
set -u
build="${AVERAGER_BUILD:-build/checks/averager}"
seed="${AVERAGER_SEED:-1}"
sram_dir="${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"

fail() {
  echo "FAIL averager: $*"
  exit 1
}

for tool in iverilog vvp timeout; do
  command -v "$tool" > /dev/null || fail "tool $tool not found"
done
test -n "${PDK_ROOT:-}" || fail "PDK_ROOT is not set"

# unit files, with any of AVERAGER_OVERRIDE standing in for the file of its name
files="rtl/rla_averager.sv rtl/rla_sram_512x64.sv rtl/rla_clock_gate.sv"
for override in ${AVERAGER_OVERRIDE:-}; do
  test -f "$override" || fail "override $override not found"
  name=$(basename "$override")
  echo "$files" | tr ' ' '\n' | grep -q "/$name\$" || fail "override $override replaces no unit file"
  files=$(echo "$files" | tr ' ' '\n' | sed "s|^.*/$name\$|$override|" | tr '\n' ' ')
  echo "averager: $override stands in for $name"
done

sources=()
for file in $files; do
  test -f "$file" || fail "unit file $file not found (run from the project root)"
  sources+=("$file")
done
for macro in RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_core_behavioral_bm_bist; do
  test -f "$sram_dir/$macro.v" || fail "kit model $sram_dir/$macro.v not found"
  sources+=("$sram_dir/$macro.v")
done
for file in scripts/xsim/sg13g2_slgcp_1.v tests/averager/averager_tb.sv; do
  test -f "$file" || fail "$file not found"
  sources+=("$file")
done

# compile and run
mkdir -p "$build"
if ! iverilog -g2012 -DFUNCTIONAL -s averager_tb -o "$build/averager.vvp" "${sources[@]}" > "$build/compile.log" 2>&1; then
  grep -v "sorry: constant selects" "$build/compile.log" | head -20
  fail "iverilog could not build the simulation, see $build/compile.log"
fi

timeout 300 vvp -n "$build/averager.vvp" "+seed=$seed" > "$build/run.log" 2>&1
status=$?
grep -E "^(FAIL|PASS|averager:)" "$build/run.log"
test $status -eq 0 || fail "vvp ended with status $status, see $build/run.log"
grep -q "^FAIL" "$build/run.log" && exit 1
grep -q "^PASS averager: " "$build/run.log" || fail "no verdict in $build/run.log"
exit 0
